#!/usr/bin/env bash
# ============================================================================
# run_broadcast_check.sh: every bench run with the broadcast register checker
# ============================================================================
# Usage: tb/run_broadcast_check.sh [--rtl DIR] [--work DIR] [--jobs N]
#
# Builds aoraki_lu_tb with tb/lu_broadcast_check.sv bound into every lane and
# runs each run that design.json lists, with the clock period it states. A run
# passes when it ends in BENCH PASS, printed no BENCH FAIL or simulator error,
# and the checker was bound. The target fails if any run fails.
#
#   --rtl DIR    take the RTL files from DIR instead of rtl/ (same names)
#   --work DIR   build and log folder (default build/broadcast_check)
#   --jobs N     compile jobs (default 1)
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
work=build/broadcast_check
jobs=1
run_seconds=120
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl)  rtl=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) echo "run_broadcast_check: unknown argument $1"; exit 2 ;;
  esac
done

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
  echo "run_broadcast_check: cannot read design.json"
  exit 1
fi

rtl_files=$(awk '$1 == "file" {print $2}' <<< "$design")
bench_files=$(awk '$1 == "bench" {print $2}' <<< "$design")
period=$(awk '$1 == "period" {print $2}' <<< "$design")
top=$(awk '$1 == "top" {print $2}' <<< "$design")
mapfile -t runs < <(awk '$1 == "run" {$1 = ""; sub(/^ /, ""); print}' <<< "$design")
for file in $rtl_files; do
  [ -f "$file" ] || { echo "run_broadcast_check: no RTL file $file"; exit 1; }
done
[ "${#runs[@]}" -gt 0 ] || { echo "run_broadcast_check: design.json lists no run"; exit 1; }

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
     $rtl_files tb/lu_broadcast_check.sv $bench_files \
     > "$work/build.log" 2>&1; then
  tail -40 "$work/build.log"
  echo "run_broadcast_check: build failed, see $work/build.log"
  exit 1
fi
echo "build: $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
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
  bound=$(grep -c '^broadcast check: lane [0-9]* bound' "$log")
  latest=$(grep -o 'loaded [0-9]* cycles after a pass command' "$log" | awk '{print $2}' | sort -n | tail -n 1)
  fewest=$(grep -o 'unchanged for [0-9]* cycles after a copy' "$log" | awk '{print $3}' | sort -n | head -n 1)
  verdict=pass
  reason=""
  if [ "$status" -ne 0 ]; then
    verdict=fail; reason="exit status $status"
  elif grep -q 'BENCH FAIL' "$log"; then
    verdict=fail; reason=$(grep -m1 'BENCH FAIL' "$log")
  elif grep -q '%Error' "$log"; then
    verdict=fail; reason=$(grep -m1 '%Error' "$log")
  elif [ "$last" != "BENCH PASS" ]; then
    verdict=fail; reason="last line is not BENCH PASS: $last"
  elif [ "$bound" -eq 0 ]; then
    verdict=fail; reason="the checker was not bound to any lane"
  fi
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
    echo "run $name: pass, $((SECONDS - start)) s, $bound lanes checked," \
         "copy at most ${latest:-none} cycles after a pass command," \
         "register unchanged at least ${fewest:-none} cycles after a copy"
  else
    failed=$((failed + 1))
    grep -m3 'broadcast register' "$log"
    echo "run $name: FAIL, $((SECONDS - start)) s: $reason (log $log)"
  fi
done

echo "broadcast: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
