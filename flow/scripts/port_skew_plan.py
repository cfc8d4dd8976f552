#!/usr/bin/env python3
"""Plan of the clock skew round from the register pairs through the tile ports.

Reads the pairs that flow/scripts/port_pairs.tcl wrote at the slow and the fast corner
and writes, for flow/scripts/fec_top_skew.tcl, a line for each tile copy and each top
register with a pair:

  tile COPY IN_SS IN_FF            the worst skew of a pair into the copy at each corner
  out  PIN COPY SKEW_SS SKEW_FF    the worst skew of the pairs from the copy into the
                                   top register whose clock pin is PIN
  in   PIN COPY SKEW_SS SKEW_FF    the same for a top register that launches into the copy

Skews are in ps, the launch register's late clock arrival less the capture register's.
A register without a pair at one corner takes the value "-" there. Usage:
  port_skew_plan.py SLOW_PAIRS FAST_PAIRS OUT
"""
import sys


def read(name):
    pairs = {}
    with open(name) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in ("in", "out"):
                sys.exit(f"port_skew_plan: {name}:{number}: line not understood: {line!r}")
            direction, pin, copy, skew = fields
            key = (direction, pin, copy)
            pairs[key] = max(pairs.get(key, float("-inf")), float(skew))
    if not pairs:
        sys.exit(f"port_skew_plan: {name} has no pair")
    return pairs


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    slow, fast = read(sys.argv[1]), read(sys.argv[2])
    copies = sorted({key[2] for key in list(slow) + list(fast)})
    lines = []
    for copy in copies:
        worst = []
        for pairs in (slow, fast):
            values = [skew for (direction, _, other), skew in pairs.items() if direction == "in" and other == copy]
            if not values:
                sys.exit(f"port_skew_plan: no pair into {copy}")
            worst.append(max(values))
        lines.append(f"tile\t{copy}\t{worst[0]:.2f}\t{worst[1]:.2f}")
    for key in sorted(set(slow) | set(fast)):
        values = [f"{pairs[key]:.2f}" if key in pairs else "-" for pairs in (slow, fast)]
        lines.append("\t".join(list(key) + values))
    with open(sys.argv[3], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"port_skew_plan: {len(copies)} copies, {len(lines) - len(copies)} top registers with a pair")


if __name__ == "__main__":
    main()
