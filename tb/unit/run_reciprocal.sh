#!/usr/bin/env bash
# ============================================================================
# run_reciprocal.sh: reciprocal vectors, fraction sweep and unit tests
# ============================================================================
# Usage: tb/unit/run_reciprocal.sh [--full] [--rtl DIR] [--work DIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
work=$root/build/unit_recip/sim
stride=64
while [ $# -gt 0 ]; do
  case "$1" in
    --full) stride=1; shift ;;
    --rtl)  rtl=$(cd "$2" && pwd); shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) echo "run_reciprocal: unknown argument $1"; exit 2 ;;
  esac
done
mkdir -p "$work"

# Vectors
python3 "$root/tests/unit/gen_reciprocal_vectors.py"

# Clock gate cell
# The kit model reads its inputs through the delayed nets of its timing
# checks, which Verilator leaves undriven, so the behavioural model stands in.
icg_model=$root/sim/ICGx1_ASAP7_75t_R.sv

# Build both benches
# At -O2 the full sweep runs in about two thirds of the time at the default -Os.
for bench in lu_reciprocal_tb lu_reciprocal_sweep_tb; do
  verilator --binary --timing --timescale 1ns/1ps -j 4 --MAKEFLAGS OPT_FAST=-O2 \
    --top-module "$bench" -Mdir "$work/$bench" \
    "$icg_model" \
    "$rtl/lu_clock_gate.sv" \
    "$rtl/lu_reciprocal_digit.sv" \
    "$rtl/lu_reciprocal.sv" \
    "$root/tb/unit/$bench.sv"
done

# Vectors, then every 64th fraction of the sweep, or every fraction with --full
"$work/lu_reciprocal_tb/Vlu_reciprocal_tb" +vectors="$root/tests/cases/reciprocal_vectors.hex"
"$work/lu_reciprocal_sweep_tb/Vlu_reciprocal_sweep_tb" +stride="$stride"
