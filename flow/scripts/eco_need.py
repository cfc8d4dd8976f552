#!/usr/bin/env python3
"""Whether the top's ECO stage needs a further round after the one before.

Reads the plans that a round of the final kind is made from, taken from flat timing of
the layout before it (the tiles as netlists with their parasitics, at SS and FF):

  skew plan   (flow/scripts/port_skew_plan.py)  the register pairs through the tile ports
  hold plan   (flow/scripts/hold_plan_merge.py) the top endpoints under the hold target
  checks      (flow/scripts/hold_ends.tcl, CHECKS_OUT) worst setup slack, slew pins and
              hold misses inside the tiles, one file for each corner

and writes DECISION: "run" when the layout misses a limit that the project's own
checks or sign-off hold it to, with a line for each miss, else "skip". The limits:
no register pair through a tile port more than 30 ps late (the own clock check), no
hold slack under 0 ps at a top endpoint or inside a tile, no setup slack under 0 ps, and
no pin over its slew limit. The round's own
margins (5 ps of hold, 25 ps for the pairs, 10 ps of setup) are aims of a round that
runs, not reasons to run one. The window of the registers on the top's port paths,
which the round's closing step also watches, is not read here; sign-off judges it.

Any file that is missing, empty where it must not be, or holds a line that is not
understood stops the script with an error, so that no round is skipped on a reading
that was not made.

usage: eco_need.py SKEW_PLAN HOLD_PLAN CHECKS_SLOW CHECKS_FAST DECISION
"""
import sys

PAIR_LIMIT_PS = 30.0


def fail(message):
    sys.stderr.write("eco_need: %s\n" % message)
    sys.exit(2)


def lines_of(path):
    try:
        with open(path) as handle:
            return [line.rstrip("\n") for line in handle if line.strip()]
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        fail("%s:%d: %r is not a number" % (path, line_number, text))


def skew_misses(path):
    misses = []
    tiles = 0
    for index, line in enumerate(lines_of(path), 1):
        fields = line.split("\t")
        if fields[0] == "tile" and len(fields) == 4:
            tiles += 1
            name, values = fields[1], fields[2:4]
        elif fields[0] in ("in", "out") and len(fields) == 5:
            name, values = "%s %s (%s)" % (fields[0], fields[1], fields[2]), fields[3:5]
        else:
            fail("%s:%d: line not understood" % (path, index))
        for corner, value in zip(("SS", "FF"), values):
            if value == "-":
                continue
            skew = number(value, path, index)
            if skew > PAIR_LIMIT_PS:
                misses.append((skew, "%s at %s %.1f ps" % (name, corner, skew)))
    if tiles == 0:
        fail("%s names no tile" % path)
    misses.sort(reverse=True)
    return [text for _, text in misses]


def hold_misses(path):
    misses = []
    for index, line in enumerate(lines_of(path), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            fail("%s:%d: line not understood" % (path, index))
        slack = number(fields[1], path, index)
        if slack < 0:
            misses.append("%s %.2f ps" % (fields[0], slack))
    return misses


def check_misses(path, corner):
    misses = []
    seen = set()
    for index, line in enumerate(lines_of(path), 1):
        fields = line.split("\t")
        if fields[0] == "setup" and len(fields) == 2:
            slack = number(fields[1], path, index)
            if slack < 0:
                misses.append("setup at %s %.2f ps" % (corner, slack))
        elif fields[0] == "slew" and len(fields) == 3:
            count = number(fields[1], path, index)
            slack = number(fields[2], path, index)
            if count > 0 or slack < 0:
                misses.append("%d slew pins over their limit at %s (worst slack %.2f ps)" % (count, corner, slack))
        elif fields[0] == "inside" and len(fields) == 3:
            count = number(fields[1], path, index)
            slack = number(fields[2], path, index)
            if count > 0 or slack < 0:
                misses.append("%d hold misses inside the tiles at %s (worst %.2f ps)" % (count, corner, slack))
        else:
            fail("%s:%d: line not understood" % (path, index))
        seen.add(fields[0])
    if seen != {"setup", "slew", "inside"}:
        fail("%s lacks %s" % (path, ", ".join(sorted({"setup", "slew", "inside"} - seen))))
    return misses


def main(argv):
    if len(argv) != 6:
        fail("usage: eco_need.py SKEW_PLAN HOLD_PLAN CHECKS_SLOW CHECKS_FAST DECISION")
    skew_plan, hold_plan, checks_slow, checks_fast, decision = argv[1:]
    groups = [
        ("register pairs through the tile ports over %.0f ps" % PAIR_LIMIT_PS, skew_misses(skew_plan)),
        ("top endpoints under 0 ps of flat hold slack", hold_misses(hold_plan)),
        ("flat setup and slew", check_misses(checks_slow, "SS") + check_misses(checks_fast, "FF")),
    ]
    report = []
    for label, misses in groups:
        report.append("eco_need: %d %s%s" % (len(misses), label, "".join("\n  " + miss for miss in misses[:10])))
        if len(misses) > 10:
            report.append("  ... %d more" % (len(misses) - 10))
    verdict = "run" if any(misses for _, misses in groups) else "skip"
    text = "\n".join([verdict] + report) + "\n"
    with open(decision, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main(sys.argv)
