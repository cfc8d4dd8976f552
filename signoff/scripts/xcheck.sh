#!/usr/bin/env bash
# Four-state simulation of fec_top in Icarus: no control output unknown after reset
#
# Usage: signoff/scripts/xcheck.sh [RTL_DIR [WORK_DIR]], from the project's root.
# RTL_DIR replaces rtl/ in the design file's list (default rtl), WORK_DIR holds the
# build and log (default build/xcheck). Exit status 0 only on XCHECK PASS.

set -u

rtl_dir=${1:-rtl}
work_dir=${2:-build/xcheck}
mkdir -p "$work_dir"
log="$work_dir/xcheck.log"

if ! command -v iverilog >/dev/null || ! command -v vvp >/dev/null; then
  echo "XCHECK FAIL: iverilog or vvp is not on PATH"
  exit 1
fi

# sources, in the order of the design file
if ! files=$(python3 -c '
import json, sys
files = json.load(open("designs/fec_top.json"))["files"]
print(" ".join(sys.argv[1] + f[3:] if f.startswith("rtl/") else f for f in files))
' "$rtl_dir"); then
  echo "XCHECK FAIL: designs/fec_top.json could not be read"
  exit 1
fi

# Icarus rejects concurrent assertions, so only the immediate ones are compiled in.
# shellcheck disable=SC2086
if ! iverilog -g2012 -gsupported-assertions -o "$work_dir/xcheck.vvp" -s fec_xcheck_tb \
     $files tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv tb/fec_xcheck_tb.sv \
     >"$log" 2>&1; then
  cat "$log"
  echo "XCHECK FAIL: compilation failed"
  exit 1
fi

timeout 600 vvp -n "$work_dir/xcheck.vvp" >>"$log" 2>&1
status=$?
grep '^XCHECK' "$log"
if [ $status -ne 0 ]; then
  echo "XCHECK FAIL: vvp ended with status $status"
  exit 1
fi
if grep -q '^ERROR' "$log"; then
  grep '^ERROR' "$log" | head -5
  echo "XCHECK FAIL: an assertion in the RTL fired"
  exit 1
fi
if ! grep -q '^XCHECK PASS' "$log" || grep -q '^XCHECK FAIL' "$log"; then
  exit 1
fi
exit 0
