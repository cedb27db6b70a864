#!/usr/bin/env bash
# ============================================================================
# run_fma.sh: FMA vector generation and unit test
# ============================================================================
# Usage: tb/unit/run_fma.sh [vectors|test|all]   (default all)
set -e
cd "$(dirname "$0")/../.."

step=${1:-all}
build=build/unit_fma

# ============================================================================
# Vectors
# ============================================================================
if [ "$step" = vectors ] || [ "$step" = all ]; then
  python3 tests/unit/gen_fma_vectors.py
fi

# ============================================================================
# Unit test
# ============================================================================
if [ "$step" = test ] || [ "$step" = all ]; then
  mkdir -p "$build/sim"

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --build-jobs 4 --top-module lu_fma_tb -Mdir "$build/sim/obj" \
    tb/unit/lu_fma_tb.sv rtl/lu_fma.sv rtl/lu_clock_gate.sv sim/ICGx1_ASAP7_75t_R.sv \
    > "$build/sim/build.log" 2>&1 || { tail -40 "$build/sim/build.log"; exit 1; }

  "$build/sim/obj/Vlu_fma_tb" +verilator+quiet +seed=1 +period_ns=1.25 | tee "$build/sim/run.log"
  if grep -q "BENCH FAIL" "$build/sim/run.log"; then
    exit 1
  fi

  # Verilator adds its own lines, starting with "- ", after the bench's last
  grep -v "^- " "$build/sim/run.log" | tail -n 1 | grep -qx "BENCH PASS"
fi
