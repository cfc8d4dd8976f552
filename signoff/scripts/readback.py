#!/usr/bin/env python3
"""Read-back of the hand-off views, the steps outside the OpenROAD and STA sessions"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

# Clock ports are left out of the port timing, because the model carries their
# insertion delay inside every arc.
CLOCKS = ("clk", "ring_clk")

# port groups of fec_top for the timing table, in the order of the RTL
GROUPS = (
    ("in_valid in_start in_data", ("in_valid", "in_start", "in_data")),
    ("bus_in", ("bus_in",)),
    ("bus_out", ("bus_out",)),
    ("out_valid out_start out_data out_count out_uncorr",
     ("out_valid", "out_start", "out_data", "out_count", "out_uncorr")),
    ("retry_req", ("retry_req",)),
    ("ring_in_valid ring_in_data", ("ring_in_valid", "ring_in_data")),
    ("ring_out_valid ring_out_data", ("ring_out_valid", "ring_out_data")),
    ("rst_n ring_rst_n", ("rst_n", "ring_rst_n")),
    ("scan_en test_mode", ("scan_en", "test_mode")),
    ("scan_in", ("scan_in",)),
    ("scan_out", ("scan_out",)),
)


def base_name(bit):
    return bit.split("[", 1)[0]


# RTL port list

def rtl(args):
    design = json.loads(Path(args.design).read_text())
    top = design["top"]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    listing = out / "rtl_portlist.txt"
    for name in (listing, out / "rtl_ports.tsv", out / f"{top}_wrapper.v"):
        name.unlink(missing_ok=True)

    # The clock gate and SRAM cells are read from the kit as black boxes, so that
    # slang can elaborate the whole design.
    kit = Path(args.kit)
    script = "; ".join(
        [f"read_liberty -lib {kit / name}" for name in ("asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib", "fakeram_256x64.lib")]
        + [f"read_slang --top {top} " + " ".join(design["files"]),
           f"tee -q -o {listing} portlist {top}"])
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not listing.exists():
        sys.stdout.write(result.stdout + result.stderr)
        print(f"FAIL rtl          yosys could not list the ports of {top}")
        return 1

    ports = []
    for line in listing.read_text().splitlines():
        match = re.fullmatch(r"(input|output|inout) \[(\d+):(\d+)\] (\S+)", line.strip())
        if match:
            direction, msb, lsb, name = match.groups()
            ports.append((name, direction, int(msb), int(lsb)))
    if not ports:
        print(f"FAIL rtl          no ports read from {listing}")
        return 1

    # A one-bit port is taken as a scalar pin, as the netlist writes it.
    with open(out / "rtl_ports.tsv", "w") as table:
        for name, direction, msb, lsb in ports:
            if msb == lsb == 0:
                table.write(f"{name}\t{direction}\n")
            else:
                table.write(f"{name}\t{direction}\t{msb}\t{lsb}\n")

    wrapper = [f"module {top}_wrapper ("]
    wrapper.append(",\n".join(f"  {name}" for name, *_ in ports))
    wrapper.append(");")
    for name, direction, msb, lsb in ports:
        width = "" if msb == lsb == 0 else f" [{msb}:{lsb}]"
        wrapper.append(f"  {direction}{width} {name};")
    wrapper.append("")
    wrapper.append(f"  {top} u_block (")
    wrapper.append(",\n".join(f"    .{name}({name})" for name, *_ in ports))
    wrapper.append("  );")
    wrapper.append("endmodule")
    (out / f"{top}_wrapper.v").write_text("\n".join(wrapper) + "\n")

    bits = sum(abs(msb - lsb) + 1 for _, _, msb, lsb in ports)
    print(f"PASS rtl          {top}: {len(ports)} ports, {bits} bits, from {args.design}")
    return 0


# faulty copy of the views

def cut(args):
    """Copies a LEF and a Liberty file without one pin."""
    pin = args.pin
    lef = Path(args.lef).read_text().splitlines(keepends=True)
    kept = []
    inside = False
    removed = 0
    for line in lef:
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
            removed += 1
        if not inside:
            kept.append(line)
        elif words[:2] == ["END", pin]:
            inside = False
    Path(args.lef_out).write_text("".join(kept))

    liberty = Path(args.liberty).read_text().splitlines(keepends=True)
    kept = []
    inside = False
    depth = 0
    for line in liberty:
        if not inside and re.match(rf'\s*pin\s*\(\s*"?{re.escape(pin)}"?\s*\)', line):
            inside = True
            removed += 1
        if inside:
            depth += line.count("{") - line.count("}")
            inside = depth > 0
            continue
        kept.append(line)
    Path(args.liberty_out).write_text("".join(kept))

    if removed != 2:
        print(f"readback fault: {pin} found {removed} times in {args.lef} and {args.liberty}, not once in each")
        return 1
    print(f"readback fault: {pin} removed from {args.lef_out} and {args.liberty_out}")
    return 0


# port timing table

NOTES = """\
Both sessions time the ports with the same constraints: clk at 889 ps and ring_clk at
4000 ps, propagated and asynchronous to each other, an input and output delay of 0 ps
against each clock at every port, a load of 5 fF, and no hold check from rst_n and
ring_rst_n. The Liberty session reads the block's Liberty view alone. The flat session
reads the block's netlist, the eight tile netlists and their parasitics. Derates are
set in neither, because write_timing_model leaves them out of the model's arcs.

The Liberty model does not carry the following, which the level that instantiates the
block must allow for:
- the port budgets of the block's constraints, which count from the mean clock arrival
  at the registers (reference pins), where the model's arcs count from the block's
  clock pins
- the clock uncertainty and the on-chip variation derates
- the multicycle, maximum delay and false path exceptions, apart from the reset ports,
  which have no hold arc
- the clock domain crossings, which are left out of both sessions here
- a minimum clock-to-output delay, since each output has one table, so hold at the
  outputs is timed with the same delay as setup; the output hold differences below
  are therefore listed and not held to the limit, and the level above must keep them
  as margin

The model is written from flat timing of the routed block, the tiles as netlists with
their parasitics, with the flow's constraints (flow/scripts/views_flat.tcl).

The typical corner is checked for its ports only, as the own checks' flat timing runs
at the slow and fast corners.
"""


def read_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        name, direction, setup, hold = line.split("\t")
        slacks[name] = (direction, setup, hold)
    return slacks


def value(text):
    return None if text == "untimed" else float(text)


def port_bits(path):
    bits = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] in CLOCKS:
            continue
        if len(fields) == 2:
            bits.append(fields[0])
        else:
            msb, lsb = int(fields[2]), int(fields[3])
            step = -1 if msb >= lsb else 1
            bits += [f"{fields[0]}[{index}]" for index in range(msb, lsb + step, step)]
    return bits


def output_bits(path):
    outputs = set()
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[1] == "output":
            outputs.update(port_bits_of(fields))
    return outputs


def port_bits_of(fields):
    if len(fields) == 2:
        return [fields[0]]
    msb, lsb = int(fields[2]), int(fields[3])
    step = -1 if msb >= lsb else 1
    return [f"{fields[0]}[{index}]" for index in range(msb, lsb + step, step)]


def report(args):
    folder = Path(args.folder)
    bits = port_bits(folder / "rtl_ports.tsv")
    groups = list(GROUPS)
    grouped = {name for _, names in GROUPS for name in names}
    for name in dict.fromkeys(base_name(bit) for bit in bits):
        if name not in grouped:
            groups.append((name, (name,)))

    outputs = output_bits(folder / "rtl_ports.tsv")
    lines = [f"Port timing of {args.views}, Liberty view against flat timing of the routed block", ""]
    one_sided = []
    apart = []
    for corner in args.corners:
        missing = [name for name in (f"views.{corner}.slack.tsv", f"flat.{corner}.slack.tsv")
                   if not (folder / name).exists()]
        if missing:
            one_sided.append(f"{corner}: {', '.join(missing)} not written, the session did not finish")
            continue
        model = read_slacks(folder / f"views.{corner}.slack.tsv")
        flat = read_slacks(folder / f"flat.{corner}.slack.tsv")

        lines.append(f"{corner} corner, Liberty slack less flat slack in ps (the worst is the largest in size)")
        lines.append("")
        header = (f"{'ports':50} {'check':5} {'bits':>5} {'worst':>7} {'mean':>7}  "
                  f"{'worst at':16} {'Liberty':>8} {'flat':>8}")
        lines.append(header)
        lines.append("-" * len(header))
        for label, names in groups:
            members = [bit for bit in bits if base_name(bit) in names]
            if not members:
                continue
            for check, column in (("setup", 1), ("hold", 2)):
                differences = []
                untimed = 0
                for bit in members:
                    if bit not in model or bit not in flat:
                        side = "Liberty" if bit not in model else "flat"
                        one_sided.append(f"{corner} {bit}: not in the {side} session's slacks")
                        continue
                    liberty_slack = value(model[bit][column])
                    flat_slack = value(flat[bit][column])
                    if liberty_slack is None and flat_slack is None:
                        untimed += 1
                    elif liberty_slack is None or flat_slack is None:
                        side = "Liberty" if liberty_slack is None else "flat"
                        one_sided.append(f"{corner} {check} {bit}: untimed in the {side} session only")
                    else:
                        difference = round(liberty_slack - flat_slack, 1) + 0.0
                        differences.append((difference, bit, liberty_slack, flat_slack))
                        # one clock-to-output table a pin, so output hold is reported only
                        judged = not (check == "hold" and bit in outputs)
                        if judged and abs(difference) > args.limit:
                            apart.append((abs(difference), f"{corner} {check} {bit}: Liberty {liberty_slack:.1f} ps, "
                                                           f"flat {flat_slack:.1f} ps, {difference:+.1f} ps"))
                if not differences:
                    lines.append(f"{label:50} {check:5} {len(members):5} {'untimed in both':>15}")
                    continue
                worst = max(differences, key=lambda item: abs(item[0]))
                mean = round(sum(item[0] for item in differences) / len(differences), 1) + 0.0
                note = f"  {untimed} untimed in both" if untimed else ""
                lines.append(f"{label:50} {check:5} {len(members):5} {worst[0]:+7.1f} {mean:+7.1f}  "
                             f"{worst[1]:16} {worst[2]:8.1f} {worst[3]:8.1f}{note}")
        lines.append("")

    text = "\n".join(lines) + "\n" + NOTES
    (folder / "port_timing.txt").write_text(text)
    print(text)

    failures = one_sided + [line for _, line in sorted(apart, reverse=True)]
    for line in failures[:40]:
        print(f"mismatch timing       {line}")
    if len(failures) > 40:
        print(f"mismatch timing       and {len(failures) - 40} more")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} port_timing  {len(bits)} port bits at {' and '.join(args.corners)}, "
          f"{len(one_sided)} timed on one side only, {len(apart)} more than {args.limit:g} ps apart (output hold listed only), "
          f"table in {folder / 'port_timing.txt'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("rtl", help="port list of the RTL's top module and its wrapper")
    command.add_argument("--design", required=True)
    command.add_argument("--kit", required=True, help="the kit's NLDM Liberty folder")
    command.add_argument("--out", required=True)
    command.set_defaults(run=rtl)

    command = commands.add_parser("cut", help="copy of a LEF and a Liberty file without one pin")
    command.add_argument("--pin", required=True)
    command.add_argument("--lef", required=True)
    command.add_argument("--lef-out", required=True)
    command.add_argument("--liberty", required=True)
    command.add_argument("--liberty-out", required=True)
    command.set_defaults(run=cut)

    command = commands.add_parser("report", help="port timing table, Liberty against flat")
    command.add_argument("--folder", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--views", required=True, help="the views' folder, for the title")
    command.add_argument("--limit", type=float, default=25.0)
    command.set_defaults(run=report)

    args = parser.parse_args()
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
