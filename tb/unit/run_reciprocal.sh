#!/usr/bin/env bash
# ============================================================================
# run_reciprocal.sh: reciprocal vectors and unit test
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/unit_recip/sim
mkdir -p "$work"

# Vectors
python3 "$root/tests/unit/gen_reciprocal_vectors.py"

# Clock gate cell
# The kit model reads its inputs through the delayed nets of its timing
# checks, which Verilator leaves undriven, so the behavioural model stands in.
icg_model=$root/sim/ICGx1_ASAP7_75t_R.sv

# Build and run
verilator --binary --timing --timescale 1ns/1ps -j 4 \
  --top-module lu_reciprocal_tb -Mdir "$work/obj" \
  "$icg_model" \
  "$root/rtl/lu_clock_gate.sv" \
  "$root/rtl/lu_reciprocal_digit.sv" \
  "$root/rtl/lu_reciprocal.sv" \
  "$root/tb/unit/lu_reciprocal_tb.sv"

"$work/obj/Vlu_reciprocal_tb" +vectors="$root/tests/cases/reciprocal_vectors.hex"
