#!/usr/bin/env bash
# ============================================================================
# run_case.sh: one case of tests/cases on the RTL, outside the bench runs
# ============================================================================
# Usage: tb/run_case.sh CASE [--work DIR] [PLUSARGS...]
set -uo pipefail
cd "$(dirname "$0")/.."

[ $# -ge 1 ] || { echo "run_case: no case given"; exit 2; }
name=$1
shift
work=build/cases/$name
if [ "${1:-}" = "--work" ]; then
  work=$2
  shift 2
fi
[ -f "tests/cases/$name.in" ] || { echo "run_case: no file tests/cases/$name.in"; exit 1; }

# Files from design.json
if ! files=$(python3 -c '
import json
design = json.load(open("design.json"))
print(design["bench"]["top"])
print(design["clocks"][0]["period_ns"])
print(" ".join(design["files"] + design["bench"]["files"]))'); then
  echo "run_case: cannot read design.json"
  exit 1
fi
top=$(sed -n 1p <<< "$files")
period=$(sed -n 2p <<< "$files")
sources=$(sed -n 3p <<< "$files")

# Build
mkdir -p "$work"
# shellcheck disable=SC2086
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --top-module "$top" -Mdir "$work/obj" -Itb \
     sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv $sources \
     > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "run_case: build failed, see $work/build.log"
  exit 1
fi

# Run
"$work/obj/V$top" "+test=$name" "$@" "+period_ns=$period" > "$work/run.log" 2>&1
grep -E "above its bound|BENCH FAIL|Error|error" "$work/run.log" | head -20
# Verilator adds its own lines, starting with "- ", after the bench's last
last=$(grep -v '^- ' "$work/run.log" | tail -n 1)
echo "run_case: $name: $last"
[ "$last" = "BENCH PASS" ]
