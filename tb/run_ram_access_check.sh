#!/usr/bin/env bash
# ============================================================================
# run_ram_access_check.sh: bench runs with the RAM access checker bound
# ============================================================================
# Usage: tb/run_ram_access_check.sh [--work DIR] [--jobs N]
#
# The sign-off bench may not bind into the design, so the checker runs here
# on the RTL, once for every run that design.json lists. A run passes when
# it ends in BENCH PASS with no error and the checker announced its binding.
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/ram_access_check
jobs=1
run_seconds=120
while [ $# -gt 0 ]; do
  case "$1" in
    --work) work=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) echo "run_ram_access_check: unknown argument $1"; exit 2 ;;
  esac
done

checker=tb/lu_ram_access_check.sv
[ -f "$checker" ] || { echo "run_ram_access_check: no file $checker"; exit 1; }

# ----------------------------------------------------------------------------
# Files and runs from design.json
# ----------------------------------------------------------------------------
if ! design=$(python3 - <<'EOF'
import json

with open("design.json", encoding="ascii") as stream:
    design = json.load(stream)
for path in design["files"]:
    print("file", path)
print("period", design["clocks"][0]["period_ns"])
print("top", design["bench"]["top"])
for path in design["bench"]["files"]:
    print("bench", path)
for plusargs in design["bench"]["plusargs"]:
    print("run", plusargs)
EOF
); then
  echo "run_ram_access_check: cannot read design.json"
  exit 1
fi

rtl_files=$(awk '$1 == "file" {print $2}' <<< "$design")
bench_files=$(awk '$1 == "bench" {print $2}' <<< "$design")
period=$(awk '$1 == "period" {print $2}' <<< "$design")
top=$(awk '$1 == "top" {print $2}' <<< "$design")
mapfile -t runs < <(awk '$1 == "run" {$1 = ""; sub(/^ /, ""); print}' <<< "$design")
[ "${#runs[@]}" -gt 0 ] || { echo "run_ram_access_check: design.json lists no run"; exit 1; }

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
mkdir -p "$work"
start=$SECONDS
# shellcheck disable=SC2086
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --build-jobs "$jobs" --top-module "$top" -Mdir "$work/obj" -Itb \
     sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv \
     $rtl_files "$checker" $bench_files > "$work/build.log" 2>&1; then
  tail -40 "$work/build.log"
  echo "run_ram_access_check: build failed, see $work/build.log"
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
  last=$(grep -v '^- ' "$log" | tail -n 1)

  verdict=pass
  reason=""
  if grep -q -E 'BENCH FAIL|%Error' "$log"; then
    verdict=fail; reason=$(grep -m1 -E 'BENCH FAIL|%Error' "$log")
  elif [ "$status" -ne 0 ]; then
    verdict=fail; reason="exit status $status"
  elif [ "$last" != "BENCH PASS" ]; then
    verdict=fail; reason="last line is not BENCH PASS: $last"
  elif ! grep -q '^ram access check: bound' "$log"; then
    verdict=fail; reason="checker not bound"
  fi
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
    echo "run $name: pass, $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "run $name: FAIL, $((SECONDS - start)) s: $reason (log $log)"
  fi
done

echo "ram access check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
