#!/usr/bin/env python3
"""Slack of the delivered SDC against the project's, session by session.

  handoff_compare.py FOLDER LIMIT_PS "CORNER..." SESSION...

SESSION is LEVEL.MODE.CORNERS, its corners joined by "-". FOLDER holds, for each SDC
(project and delivered), the figures that handoff_timing.tcl wrote, the constraints as
the session read them (write_sdc) and check_setup's report. Only sessions with exactly
the corners given are held to the limit and to the same constraints; the others are
printed.
"""
import difflib
import sys


def read(name):
    figures = {}
    try:
        with open(name) as handle:
            for line in handle:
                item, corner, value = line.rstrip("\n").split("\t")
                figures[(item, corner)] = value
    except OSError as error:
        sys.exit(f"handoff-sdc-check: {error}")
    if not figures:
        sys.exit(f"handoff-sdc-check: {name} is empty")
    return figures


def same_text(session, suffix):
    """Lines of the project's file, and how many lines the delivered one changes."""
    texts = []
    for side in ("project", "delivered"):
        try:
            with open(f"{session}.{side}.tsv.{suffix}") as handle:
                texts.append(handle.read().splitlines())
        except OSError as error:
            sys.exit(f"handoff-sdc-check: {error}")
    changed = sum(1 for line in difflib.unified_diff(*texts, lineterm="", n=0)
                  if line[:1] in "+-" and line[:3] not in ("+++", "---"))
    return len(texts[0]), len(texts[1]), changed


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    folder, limit, judged, sessions = sys.argv[1], float(sys.argv[2]), "-".join(sys.argv[3].split()), sys.argv[4:]
    failures = 0
    print(f"{'session':<28} {'item':<18} {'corner':<6} {'project':>10} {'delivered':>10} {'difference':>10}")
    for session in sessions:
        project = read(f"{folder}/{session}.project.tsv")
        delivered = read(f"{folder}/{session}.delivered.tsv")
        held = session.rsplit(".", 1)[-1] == judged
        for key in sorted(set(project) | set(delivered), key=lambda key: (key[1], key[0])):
            item, corner = key
            left, right = project.get(key, "missing"), delivered.get(key, "missing")
            try:
                difference = float(right) - float(left)
                shown = f"{difference:+.3f}"
                bad = abs(difference) > (limit if item.endswith(("_slack", "_tns")) else 0)
            except ValueError:
                shown = "-"
                bad = left != right
            mark = ""
            if bad and held:
                failures += 1
                mark = "  FAIL"
            elif bad:
                mark = "  (not judged)"
            print(f"{session:<28} {item:<18} {corner:<6} {left:>10} {right:>10} {shown:>10}{mark}")
        for suffix, item in (("sdc", "write_sdc_lines"), ("check_setup", "check_setup_text")):
            left, right, changed = same_text(f"{folder}/{session}", suffix)
            mark = ""
            if changed and held:
                failures += 1
                mark = "  FAIL"
            elif changed:
                mark = "  (not judged)"
            print(f"{session:<28} {item:<18} {'all':<6} {left:>10} {right:>10} {f'{changed} changed':>10}{mark}")
    if failures:
        sys.exit(f"handoff-sdc-check: {failures} figures of the delivered SDC differ from the project's "
                 f"(slack by more than {limit} ps, counts, or the constraints as read)")
    print(f"handoff-sdc-check: the delivered SDC gives the project's constraints as read, and its figures within {limit} ps")


if __name__ == "__main__":
    main()
