#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py: shift simulation of every scan chain
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

from cell_models import MACROS, ROOT, write_models, write_stubs

CHAINS    = 8
PERIOD_NS = 10
EXTRA     = 64        # cycles shifted beyond the longest chain


def fail(message):
    print(f"scan_shift_sim: {message}")
    print("0 passed, 1 failed")
    sys.exit(1)




# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, instance = line.split()
            chains.setdefault(int(chain), []).append((int(position), instance))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} holds chains {sorted(chains)}")
    ordered = []
    for chain in range(CHAINS):
        entries = sorted(chains[chain])
        if [p for p, _ in entries] != list(range(len(entries))):
            fail(f"chain {chain} positions are not 0 to {len(entries) - 1}")
        ordered.append([name for _, name in entries])
    return ordered


def verilog_name(odb_name):
    return "\\" + odb_name.replace("\\", "") + " "


def write_testbench(work, top, ports, chains):
    longest = max(len(chain) for chain in chains)
    cycles = longest + EXTRA
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    lines.append("  reg clk = 1'b0;")
    lines.append("  reg [7:0] scan_in = 8'b0;")
    lines.append("  wire [7:0] scan_out;")
    lines.append(f"  reg history [0:{CHAINS - 1}][0:{cycles}];")
    lines.append(f"  reg [31:0] lfsr [0:{CHAINS - 1}];")
    lines.append(f"  integer compared [0:{CHAINS - 1}];")
    lines.append(f"  integer wrong [0:{CHAINS - 1}];")
    lines.append(f"  integer inverted [0:{CHAINS - 1}];")
    lines.append(f"  integer held_wrong [0:{CHAINS - 1}];")
    lines.append("  integer cycle, chain, expected;")
    lines.append(f"  always #{PERIOD_NS // 2} clk = !clk;")

    connections = []
    for direction, name in ports:
        if name == "clk":
            connections.append(".clk(clk)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name in ("scan_en", "rst_n"):
            connections.append(f".{name}(1'b1)")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {top} dut ({', '.join(connections)});")

    # Flop outputs of each chain in chain order, position 0 first
    for chain, flops in enumerate(chains):
        outputs = ", ".join(f"dut.{verilog_name(name)}.QN" for name in flops)
        lines.append(f"  wire [0:{len(flops) - 1}] held_{chain} = {{{outputs}}};")

    lines.append(f"  integer length [0:{CHAINS - 1}];")
    lines.append("  integer position;")
    lines.append("  initial begin")
    for chain, flops in enumerate(chains):
        lines.append(f"    length[{chain}] = {len(flops)};")
        lines.append(f"    lfsr[{chain}] = 32'h{0x9E3779B9 ^ (chain * 0x01010101):08x};")
        lines.append(f"    compared[{chain}] = 0; wrong[{chain}] = 0; inverted[{chain}] = 0; held_wrong[{chain}] = 0;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      #1;")

    # Flop k holds the bit that entered k edges ago, inverted once a stage
    for chain, flops in enumerate(chains):
        lines.append(f"      if (cycle >= {len(flops)})")
        lines.append(f"        for (position = 0; position < {len(flops)}; position = position + 1)")
        lines.append(f"          if (held_{chain}[position] !== (history[{chain}][cycle - 1 - position] ^ ((position + 1) % 2)))")
        lines.append(f"            held_wrong[{chain}] = held_wrong[{chain}] + 1;")

    lines.append(f"      for (chain = 0; chain < {CHAINS}; chain = chain + 1) begin")
    lines.append("        if (cycle >= length[chain]) begin")
    lines.append("          expected = history[chain][cycle - length[chain]] ^ (length[chain] % 2);")
    lines.append("          compared[chain] = compared[chain] + 1;")
    lines.append("          if (scan_out[chain] !== expected[0]) wrong[chain] = wrong[chain] + 1;")
    lines.append("          if (scan_out[chain] !== !expected[0]) inverted[chain] = inverted[chain] + 1;")
    lines.append("        end")
    lines.append("        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};")
    lines.append("        history[chain][cycle] = lfsr[chain][0];")
    lines.append("        scan_in[chain] = lfsr[chain][0];")
    lines.append("      end")
    lines.append(f"      @(posedge clk);")
    lines.append("    end")

    lines.append(f"    for (chain = 0; chain < {CHAINS}; chain = chain + 1)")
    lines.append('      $display("chain %0d length %0d compared %0d wrong %0d inverted %0d held_wrong %0d",')
    lines.append("               chain, length[chain], compared[chain], wrong[chain], inverted[chain], held_wrong[chain]);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path = os.path.join(work, "scan_shift_tb.v")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return path


def read_top(netlist_text):
    match = re.search(r"^module\s+(\w+)\s*\(", netlist_text, re.MULTILINE)
    if not match:
        fail("no module in the netlist")
    ports = re.findall(r"^\s*(input|output)\s+(?:\[[^\]]+\]\s*)?(\w+)\s*;", netlist_text, re.MULTILINE)
    names = {name for _, name in ports}
    for needed in ("clk", "scan_en", "scan_in", "scan_out"):
        if needed not in names:
            fail(f"netlist has no port {needed}")
    return match.group(1), ports


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(prog="scan_shift_sim.py")
parser.add_argument("netlist", help="scan-stitched netlist from write_verilog")
parser.add_argument("chains", help="chain description (chain position instance)")
parser.add_argument("--work", default=os.path.join(ROOT, "build/scan/shift"))
arguments = parser.parse_args()

for path in (arguments.netlist, arguments.chains, *MACROS):
    if not os.path.isfile(path):
        fail(f"{path} not found")
os.makedirs(arguments.work, exist_ok=True)

with open(arguments.netlist) as stream:
    netlist_text = stream.read()
top, ports = read_top(netlist_text)
chains = read_chains(arguments.chains)
try:
    models = write_models(arguments.work)
    stubs = write_stubs(arguments.work, netlist_text, models)
except RuntimeError as error:
    fail(str(error))
bench = write_testbench(arguments.work, top, ports, chains)

binary = os.path.join(arguments.work, "scan_shift.vvp")
compile_command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench,
                   arguments.netlist, stubs, *MACROS, *models]
build = subprocess.run(compile_command, capture_output=True, text=True)
if build.returncode != 0:
    print(build.stdout + build.stderr)
    fail("iverilog failed")
simulation = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
with open(os.path.join(arguments.work, "scan_shift.log"), "w") as stream:
    stream.write(simulation.stdout + simulation.stderr)

rows = re.findall(r"chain (\d+) length (\d+) compared (\d+) wrong (\d+) inverted (\d+) held_wrong (\d+)",
                  simulation.stdout)
if simulation.returncode != 0 or len(rows) != CHAINS:
    print(simulation.stdout[-2000:] + simulation.stderr[-2000:])
    fail("simulation did not finish")

passed = 0
for chain, length, compared, wrong, inverted, held_wrong in rows:
    verdict = "PASS" if int(compared) > 0 and int(wrong) == 0 and int(held_wrong) == 0 else "FAIL"
    note = ""
    if int(compared) > 0 and int(inverted) == 0 and int(wrong) == int(compared):
        note = ", arrives inverted: odd number of inverters on the path"
    print(f"chain {chain}  length {length:>5}  bits {compared:>5}  wrong at scan_out {wrong:>5}  "
          f"wrong in flops {held_wrong:>5}{note}  {verdict}")
    passed += verdict == "PASS"
print(f"{passed} passed, {CHAINS - passed} failed")
sys.exit(0 if passed == CHAINS else 1)
