#!/usr/bin/env python3
"""Merge the hold round's per-corner plans (flow/scripts/hold_ends.tcl) into one.

Usage: hold_plan_merge.py SLOW.tsv FAST.tsv OUT.tsv

Each input line is an endpoint pin and its flat hold slack in ps, tab-separated. An
endpoint listed at both corners keeps its worse (smaller) slack, since the round gives
it delay by what it lacks. The output is sorted by slack, worst first, then by pin. A
line that is not understood stops the merge.
"""
import sys


def read(name):
    plan = {}
    with open(name) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 2:
                    raise ValueError
                slack = float(fields[1])
            except ValueError:
                sys.exit(f"hold_plan_merge: {name}:{number}: line not understood")
            if fields[0] in plan:
                sys.exit(f"hold_plan_merge: {name}:{number}: {fields[0]} listed twice")
            plan[fields[0]] = slack
    return plan


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().splitlines()[2])
    slow = read(sys.argv[1])
    fast = read(sys.argv[2])
    merged = dict(fast)
    for pin, slack in slow.items():
        merged[pin] = min(slack, merged.get(pin, slack))
    both = len(set(slow) & set(fast))
    with open(sys.argv[3], "w") as out:
        for pin, slack in sorted(merged.items(), key=lambda item: (item[1], item[0])):
            out.write(f"{pin}\t{slack:.2f}\n")
    print(f"hold_plan_merge: {len(merged)} endpoints ({len(slow)} at SS, {len(fast)} at FF, {both} at both)")


if __name__ == "__main__":
    main()
