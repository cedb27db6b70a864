#!/usr/bin/env bash
# ============================================================================
# run_bound_checks.sh: every bench run with the bound checkers
# ============================================================================
# Usage: tb/run_bound_checks.sh [--rtl DIR] [--work DIR] [--jobs N]
#                               [--checker FILE ...] [--run PLUSARGS ...]
#
# Builds aoraki_lu_tb once with checkers bound into the RTL and runs each
# run that design.json lists, and each run given with --run, with the clock
# period that design.json states. A run passes when it ends in BENCH PASS,
# printed no BENCH FAIL or simulator error, and every checker announced its
# binding. The target fails if any run fails.
#
#   --rtl DIR        take the RTL files from DIR instead of rtl/ (same names)
#   --work DIR       build and log folder (default build/bound_checks)
#   --jobs N         compile jobs (default 1)
#   --checker FILE   bind this checker; once or more, in place of the three
#                    bound checkers below. A checker tb/lu_NAME_check.sv
#                    prints "NAME check: ... bound" or "NAME check: bound
#                    in PATH", with the name's underscores as spaces.
#   --run PLUSARGS   a further run, such as "+test=shapes_pivot_ties"
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
work=build/bound_checks
jobs=1
run_seconds=120
checkers=()
extra_runs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl)     rtl=$2; shift 2 ;;
    --work)    work=$2; shift 2 ;;
    --jobs)    jobs=$2; shift 2 ;;
    --checker) checkers+=("$2"); shift 2 ;;
    --run)     extra_runs+=("$2"); shift 2 ;;
    *) echo "run_bound_checks: unknown argument $1"; exit 2 ;;
  esac
done

# Each checker prints "NAME check: ... bound" once per instance
if [ "${#checkers[@]}" -eq 0 ]; then
  checkers=(tb/lu_broadcast_check.sv tb/lu_lane_check.sv tb/lu_sequencer_check.sv)
fi

# ----------------------------------------------------------------------------
# Files and runs from design.json
# ----------------------------------------------------------------------------
if ! design=$(python3 - "$rtl" <<'EOF'
import json
import os
import sys

rtl = sys.argv[1]
with open("design.json", encoding="ascii") as stream:
    design = json.load(stream)
for path in design["files"]:
    print("file", os.path.join(rtl, os.path.relpath(path, "rtl")))
print("period", design["clocks"][0]["period_ns"])
print("top", design["bench"]["top"])
for path in design["bench"]["files"]:
    print("bench", path)
for plusargs in design["bench"]["plusargs"]:
    print("run", plusargs)
EOF
); then
  echo "run_bound_checks: cannot read design.json"
  exit 1
fi

rtl_files=$(awk '$1 == "file" {print $2}' <<< "$design")
bench_files=$(awk '$1 == "bench" {print $2}' <<< "$design")
period=$(awk '$1 == "period" {print $2}' <<< "$design")
top=$(awk '$1 == "top" {print $2}' <<< "$design")
mapfile -t runs < <(awk '$1 == "run" {$1 = ""; sub(/^ /, ""); print}' <<< "$design")
[ "${#runs[@]}" -gt 0 ] || { echo "run_bound_checks: design.json lists no run"; exit 1; }
runs+=("${extra_runs[@]}")
for file in $rtl_files "${checkers[@]}"; do
  [ -f "$file" ] || { echo "run_bound_checks: no file $file"; exit 1; }
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The clock gate and the RAMs use the project's behavioural models.
mkdir -p "$work"
start=$SECONDS
# shellcheck disable=SC2086
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --build-jobs "$jobs" --top-module "$top" -Mdir "$work/obj" -Itb \
     sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv \
     $rtl_files "${checkers[@]}" $bench_files \
     > "$work/build.log" 2>&1; then
  tail -40 "$work/build.log"
  echo "run_bound_checks: build failed, see $work/build.log"
  exit 1
fi
echo "build: $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# extreme LOG PATTERN FIELD min|max: the extreme of a number in the lines
extreme() {
  grep -o -- "$2" "$1" | awk -v field="$3" '{print $field}' | sort -n |
    if [ "$4" = min ]; then head -n 1; else tail -n 1; fi
}

failed=0
passed=0
for plusargs in "${runs[@]}"; do
  name=$(tr -d '+' <<< "$plusargs" | tr ' ' ',')
  log="$work/run.$name.log"
  start=$SECONDS
  # shellcheck disable=SC2086
  timeout "$run_seconds" "$work/obj/V$top" $plusargs +period_ns="$period" > "$log" 2>&1
  status=$?

  # Verilator adds its own lines, starting with "- ", after the bench's last
  last=$(grep -v '^- ' "$log" | tail -n 1)
  bound=""
  unbound=""
  for checker in "${checkers[@]}"; do
    label=${checker#tb/lu_}
    label=${label%_check.sv}
    label=${label//_/ }
    count=$(grep -c -E "^$label check: (.* )?bound( in .*)?$" "$log")
    bound="$bound, $label $count"
    [ "$count" -gt 0 ] || unbound="$unbound ${label// /_}"
  done
  turnaround=$(extreme "$log" 'turnaround of [0-9]* cycles, the longest' 3 max)
  boundaries=$(grep -o '[0-9]* pass boundaries without an idle cycle' "$log" | awk '{sum += $1} END {print sum + 0}')
  latest=$(extreme "$log" 'loaded [0-9]* cycles after a pass command' 2 max)
  fewest=$(extreme "$log" 'unchanged for [0-9]* cycles after a copy' 3 min)

  verdict=pass
  reason=""
  if grep -q -E 'BENCH FAIL|%Error' "$log"; then
    verdict=fail; reason=$(grep -m1 -E 'BENCH FAIL|%Error' "$log")
  elif [ "$status" -ne 0 ]; then
    verdict=fail; reason="exit status $status"
  elif [ "$last" != "BENCH PASS" ]; then
    verdict=fail; reason="last line is not BENCH PASS: $last"
  elif [ -n "$unbound" ]; then
    verdict=fail; reason="not bound:$unbound"
  fi
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
    # The schedule figures come from the sequencer and broadcast checkers
    figures=""
    if [[ " ${checkers[*]} " == *" tb/lu_sequencer_check.sv "* ]]; then
      figures="; turnaround at most ${turnaround:-none} cycles;"
      figures="$figures $boundaries pass boundaries of 256-row panels without an idle cycle"
    fi
    if [[ " ${checkers[*]} " == *" tb/lu_broadcast_check.sv "* ]]; then
      figures="$figures; copy at most ${latest:-none} cycles after a pass command;"
      figures="$figures register unchanged at least ${fewest:-none} cycles after a copy"
    fi
    echo "run $name: pass, $((SECONDS - start)) s, checkers bound${bound#,}$figures"
  else
    failed=$((failed + 1))
    echo "run $name: FAIL, $((SECONDS - start)) s: $reason (log $log)"
  fi
done

echo "checkers: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
