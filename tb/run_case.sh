#!/usr/bin/env bash
# ============================================================================
# run_case.sh: one case of tests/cases on the RTL, outside the bench runs
# ============================================================================
# Usage: tb/run_case.sh CASE [--work DIR] [--lanes N] [--replace FILE COPY]
#                       [--drops] [PLUSARGS...]
set -uo pipefail
cd "$(dirname "$0")/.."

[ $# -ge 1 ] || { echo "run_case: no case given"; exit 2; }
name=$1
shift
work=build/cases/$name
lanes=""
replace_file=""
replace_copy=""
drops=0
while [ $# -gt 0 ]; do
  case "$1" in
    --work)    work=$2; shift 2 ;;
    --lanes)   lanes=$2; shift 2 ;;
    --replace) replace_file=$2; replace_copy=$3; shift 3 ;;
    --drops)   drops=1; shift ;;
    *) break ;;
  esac
done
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
mkdir -p "$work"

# swap FILE COPY: COPY in place of FILE in the source list, exactly once
swap() {
  local count
  count=$(tr ' ' '\n' <<< "$sources" | grep -c -x -F -- "$1")
  if [ "$count" -ne 1 ]; then
    echo "run_case: $1 is listed $count times in design.json, expected once"
    exit 1
  fi
  sources=$(tr ' ' '\n' <<< "$sources" | awk -v from="$1" -v to="$2" '{print ($0 == from ? to : $0)}' | tr '\n' ' ')
}

# Replaced source
if [ -n "$replace_file" ]; then
  [ -f "$replace_copy" ] || { echo "run_case: no file $replace_copy"; exit 1; }
  swap "$replace_file" "$replace_copy"
fi

# Lane count
# The bench instantiates the top with its default, and Verilator's -G only
# reaches the bench's own parameters, so the top is built from a copy whose
# default is changed. Exactly one line may change.
top_rtl=rtl/aoraki_lu.sv
lanes_pattern='^  parameter int LANES = [0-9]+$'
if [ "$(grep -c -E "$lanes_pattern" "$top_rtl")" -ne 1 ]; then
  echo "run_case: $top_rtl has no single line '  parameter int LANES = N'"
  exit 1
fi
built_lanes=$(grep -E "$lanes_pattern" "$top_rtl" | awk '{print $NF}')
case "${lanes:-$built_lanes}" in
  2|4) ;;
  *) echo "run_case: ${lanes:-$built_lanes} lanes, the engine is built with 2 or 4"; exit 2 ;;
esac
if [ -n "$lanes" ] && [ "$lanes" != "$built_lanes" ]; then
  sed -E "s/$lanes_pattern/  parameter int LANES = $lanes/" "$top_rtl" > "$work/aoraki_lu.sv"
  if [ "$(diff "$top_rtl" "$work/aoraki_lu.sv" | grep -c '^>')" -ne 1 ] ||
     [ "$(grep -c -x "  parameter int LANES = $lanes" "$work/aoraki_lu.sv")" -ne 1 ]; then
    echo "run_case: the copy of $top_rtl differs in more than its LANES line"
    exit 1
  fi
  swap "$top_rtl" "$work/aoraki_lu.sv"
  built_lanes=$lanes
fi

# Drop log
# Bound into the top, it prints one line for each panel dropped in its data,
# with the edge that takes the next beat. A case whose drops are each
# followed by a panel header proves nothing unless that header is taken on
# the next edge, so --drops requires it of every drop.
binds=""
if [ "$drops" = 1 ]; then
  binds=tb/lu_drop_log.sv
fi

# Build
# shellcheck disable=SC2086
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --top-module "$top" -Mdir "$work/obj" -Itb \
     sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv $sources $binds \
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
status=0
[ "$last" = "BENCH PASS" ] || status=1

# Drops against the case
# A panel packet dropped in its data starts with a line that has the
# malformed bit (129) set, in_last (128) clear and kind 02.
if [ "$drops" = 1 ]; then
  expected=$(grep -v '^//' "tests/cases/$name.in" | awk '
    BEGIN {start = 1}
    {
      nibble = index("0123456789abcdef", substr($1, 1, 1)) - 1
      if (start && int(nibble / 2) % 2 == 1 && nibble % 2 == 0 && substr($1, 32, 2) == "02") count++
      start = nibble % 2 == 1
    }
    END {print count + 0}')
  logged=$(grep -c '^drop log: panel dropped' "$work/run.log")
  prompt=$(awk '/^drop log: panel dropped on edge [0-9]+, next beat taken on edge [0-9]+, a panel header$/ &&
                $13 + 0 == $7 + 1 {count++} END {print count + 0}' "$work/run.log")
  bound=$(grep -c "^drop log: bound, $built_lanes lanes$" "$work/run.log")
  echo "run_case: $name: $built_lanes lanes, $expected panels dropped in their data, $logged logged," \
       "$prompt followed by a panel header on the next edge"
  if [ "$bound" -ne 1 ]; then
    echo "run_case: the drop log did not report a build of $built_lanes lanes"
    status=1
  elif [ "$expected" -eq 0 ] || [ "$logged" -ne "$expected" ] || [ "$prompt" -ne "$expected" ]; then
    echo "run_case: not every dropped panel is followed by a panel header on the next edge"
    status=1
  fi
fi
exit $status
