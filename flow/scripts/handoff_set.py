#!/usr/bin/env python3
"""Files of the hand-off set and their manifest.

  handoff_set.py inputs FILE...
  handoff_set.py free-layers LEF LAYER...
  handoff_set.py --record SOURCES copy SOURCE TARGET NOTE
  handoff_set.py --record SOURCES generated TARGET SOURCE NOTE
  handoff_set.py --record SOURCES slices LEVEL CONFIG RESULTS TARGET
  handoff_set.py --record SOURCES manifest ROOT RUN
"""
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import textwrap

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")


def fail(text):
    sys.exit(f"handoff: {text}")


def usable(name):
    return os.path.isfile(name) and os.path.getsize(name) > 0


def inputs(names):
    missing = [name for name in names if not os.path.isfile(name)]
    empty = [name for name in names if os.path.isfile(name) and os.path.getsize(name) == 0]
    if missing or empty:
        fail("; ".join(part for part in (
            "missing input " + ", ".join(missing) if missing else "",
            "empty input " + ", ".join(empty) if empty else "") if part))
    print(f"handoff: {len(names)} inputs present")


def free_layers(lef, layers):
    wanted = {layer.upper() for layer in layers}
    found = []
    owner = None
    with open(lef) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN" and len(words) > 1:
                owner = f"pin {words[1]}"
            elif words[0] == "OBS":
                owner = "obstruction"
            elif words[0] == "END" and len(words) > 1 and owner == f"pin {words[1]}":
                owner = None
            elif words[0] == "MACRO":
                owner = None
            elif words[0] == "LAYER" and owner and len(words) > 1 and words[1].upper() in wanted:
                found.append(f"{owner} on {words[1]} (line {number})")
    if found:
        fail(f"{lef} has {len(found)} shapes on {', '.join(sorted(wanted))}: {'; '.join(found[:5])}")
    print(f"handoff: {lef} has no pin or obstruction on {', '.join(sorted(wanted))}")


def add_record(record, target, source, note):
    with open(record, "a") as handle:
        handle.write(f"{os.path.abspath(target)}\t{source}\t{note}\n")


def copy(record, source, target, note):
    if not usable(source):
        fail(f"missing or empty input {source}")
    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    shutil.copyfile(source, target)
    add_record(record, target, source, note)


def generated(record, target, source, note):
    if not usable(target):
        fail(f"{target} was not written")
    add_record(record, target, source, note)


def config_values(config):
    values = {}
    with open(config) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def hook_stage(variable):
    """The flow stage whose script runs the hook, the database it loads and the one it writes."""
    step = re.sub(r"_TCL$", "", variable)
    when, _, name = step.partition("_")
    scripts = os.path.join(FLOW_HOME, "scripts")
    for script in sorted(os.listdir(scripts)):
        if not script.endswith(".tcl"):
            continue
        with open(os.path.join(scripts, script)) as handle:
            text = handle.read()
        if not re.search(rf"source_step_tcl\s+{when}\s+{name}\b", text):
            continue
        loaded = re.search(r"load_design\s+(\S+\.odb)", text)
        written = re.search(r"orfs_write_db\s+\S*/(\S+)\.odb", text)
        return script, loaded.group(1) if loaded else "?", written.group(1) if written else "?"
    fail(f"no flow script runs {variable}")


def slices(record, level, config, results, target):
    values = config_values(config)
    hooks = [(name, value) for name, value in values.items() if value.endswith(f"{level}_slices.tcl")]
    if len(hooks) != 1:
        fail(f"{config} should call {level}_slices.tcl from exactly one hook, found {len(hooks)}")
    variable, script = hooks[0]
    stage_script, loaded, written = hook_stage(variable)

    scripts = [script]
    with open(script) as handle:
        text = handle.read()
    scripts += re.findall(r"^\s*source\s+(\S+)", text, re.M)
    names = set()
    for name in scripts:
        if not usable(name):
            fail(f"missing or empty input {name}")
        with open(name) as handle:
            names.update(re.findall(r"::env\((\w+)\)", handle.read()))
        note = f"{variable} of {config}" if name == script else f"sourced by {os.path.basename(script)}"
        copy(record, name, os.path.join(target, os.path.basename(name)), note)
    sites = os.path.join(results, "slice_sites.tsv")
    copy(record, sites, os.path.join(target, "slice_sites.tsv"),
         f"written by {os.path.basename(script)} in stage {written}")

    title = re.sub(r"^#\s*", "", text.splitlines()[0])
    rows = []
    for name in sorted(names):
        if name == "RESULTS_DIR":
            rows.append((name, results, "the flow (results folder of the level)"))
        elif name in values:
            rows.append((name, values[name], config))
        else:
            fail(f"{script} reads {name}, which {config} does not set")
    width = [max(len(row[column]) for row in rows + [("Variable", "Value", "Set by")]) for column in range(3)]
    table = [f"{'Variable':<{width[0]}}  {'Value':<{width[1]}}  Set by"]
    table.append(f"{'-' * width[0]}  {'-' * width[1]}  {'-' * width[2]}")
    table += [f"{row[0]:<{width[0]}}  {row[1]:<{width[1]}}  {row[2]}" for row in rows]
    sourced = ", ".join(scripts[1:])
    paragraphs = [
        f"{os.path.basename(script)} places the {title}, each register on a scripted site."
        + (f" It sources {sourced} by that path, relative to the folder the flow runs in." if sourced else ""),
        f"The flow runs it as {variable} ({config}) in stage {written} ({stage_script}), on the "
        f"database loaded from {loaded}, before that stage's placement. Each register is put on the "
        "free site nearest its target, in the row's orientation, and set FIRM. Everything else the "
        "script needs comes from that database (core area, rows, placed blocks and pins).",
        "The script reads these settings from the environment:",
        "\n".join(table),
        f"It writes the sites it chose to slice_sites.tsv in RESULTS_DIR (instance, then x and y of "
        f"the lower left corner in um). The copy in this folder is the one from {results}. An ECO "
        "that places these registers again must keep them on those sites.",
    ]
    heading = f"{level} slice placement"
    readme = "\n\n".join([heading + "\n" + "=" * len(heading)] + [
        paragraph if paragraph.startswith(("Variable", "-")) else textwrap.fill(paragraph, 92)
        for paragraph in paragraphs]) + "\n"
    name = os.path.join(target, "README.txt")
    with open(name, "w") as handle:
        handle.write(readme)
    generated(record, name, config, f"from {variable} and {stage_script}")


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + ("-dirty" if status.strip() else "")


def manifest(record, root, run):
    sources = {}
    with open(record) as handle:
        for line in handle:
            target, source, note = line.rstrip("\n").split("\t")
            sources[target] = (source, note)
    name = os.path.join(root, "MANIFEST.tsv")
    rows = []
    for folder, _, files in sorted(os.walk(root)):
        for file in sorted(files):
            path = os.path.join(folder, file)
            if os.path.abspath(path) == os.path.abspath(name):
                continue
            if os.path.abspath(path) not in sources:
                fail(f"{path} has no recorded source")
            digest = hashlib.sha256()
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
            rows.append((os.path.relpath(path, root), str(os.path.getsize(path)), digest.hexdigest(),
                         *sources[os.path.abspath(path)]))
    head = commit()
    with open(name, "w") as handle:
        handle.write("file\tbytes\tsha256\tcommit\trun\tsource\tnote\n")
        for file, size, digest, source, note in rows:
            handle.write(f"{file}\t{size}\t{digest}\t{head}\t{run}\t{source}\t{note}\n")
    print(f"handoff: {name}, {len(rows)} files, commit {head}")


def main():
    parser = argparse.ArgumentParser(prog="handoff_set.py")
    parser.add_argument("--record")
    parser.add_argument("action", choices=["inputs", "free-layers", "copy", "generated", "slices", "manifest"])
    parser.add_argument("arguments", nargs="*")
    options = parser.parse_args()
    arguments = options.arguments
    counts = {"copy": 3, "generated": 3, "slices": 4, "manifest": 2}
    if options.action in counts and (len(arguments) != counts[options.action] or not options.record):
        parser.error(f"{options.action} takes --record and {counts[options.action]} arguments")
    if options.action == "inputs":
        inputs(arguments)
    elif options.action == "free-layers":
        free_layers(arguments[0], arguments[1:])
    elif options.action == "copy":
        copy(options.record, *arguments)
    elif options.action == "generated":
        generated(options.record, *arguments)
    elif options.action == "slices":
        slices(options.record, *arguments)
    else:
        manifest(options.record, *arguments)


if __name__ == "__main__":
    main()
