#!/usr/bin/env python3
# ============================================================================
# constant_registers.py: proof that FMA stage-2 register bits are constant
# ============================================================================
# Bits 74:49 of the first stage-2 row of each lane's FMA, level_4[0][74:49]
# (level_4[226:201] as Yosys flattens the array), are 1 for every input and
# state: they are the folded sign-extension constants of the Booth rows.
# rtl/lu_fma.sv therefore wires them to 1 instead of registering them. This
# check proves that the wiring is right: with every flip-flop of lu_fma cut,
# Yosys's SAT solver proves that level_4[HIGH:LOW] equals the given constant
# for every state and input.
#
# Usage: constant_registers.py [--bits 226:201] [--value 1] [--work DIR]
# Exit 0 when proved; 1 when the solver finds a counterexample, or when
# Yosys fails, or when its log lacks the proof's success line.
import argparse
import pathlib
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--bits", default="226:201")
parser.add_argument("--value", default="1", choices=["0", "1"])
parser.add_argument("--work", default="build/checks/constant_registers")
args = parser.parse_args()

high, low = (int(x) for x in args.bits.split(":"))
width = high - low + 1
work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)

# The clock gate cell is a black box; the flip-flops are deleted, so that
# their outputs become free inputs of the proof.
stub = work / "icg_stub.v"
stub.write_text("(* blackbox *) module ICGx1_ASAP7_75t_R(output GCLK, input CLK, input ENA, input SE); endmodule\n")
script = work / "prove.ys"
script.write_text(f"""read_slang --top lu_fma --compat=vcs --ignore-assertions -D SYNTHESIS rtl/lu_fma.sv rtl/lu_clock_gate.sv {stub}
hierarchy -top lu_fma
proc
flatten
opt_clean
delete t:$dff t:$adff t:$sdff t:$dffe t:$aldff
delete t:ICGx1_ASAP7_75t_R
sat -verify -prove level_4[{high}:{low}] {width}'b{args.value * width}
""")
log = work / "prove.log"
result = subprocess.run(["yosys", "-q", "-l", str(log), str(script)],
                        stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
text = log.read_text() if log.exists() else ""
claim = f"level_4 bits {high}:{low} constant {args.value}"
if result.returncode == 0 and "SAT proof finished - no model found: SUCCESS!" in text:
    print(f"constant   {claim}: proved   PASS")
    sys.exit(0)
if "model found: FAIL!" in text:
    print(f"constant   {claim}: counterexample in {log}   FAIL")
else:
    print(f"constant   {claim}: cannot check, yosys exit {result.returncode}, see {log}   FAIL")
sys.exit(1)
