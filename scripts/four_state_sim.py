#!/usr/bin/env python3
# ============================================================================
# four_state_sim.py: control outputs after reset from an all-unknown start
# ============================================================================
#
# Icarus Verilog, four-state, zero delay. Every register of the design and of
# the RAM models starts at X. The bench holds rst_n low for exactly 4 rising
# edges (R0 to R3, doc/interface.rst section 5), then high, with scan_en = 0,
# in_valid = 0, out_ready = 1 and every data input 0. Inputs change at the
# falling edge. The control outputs are sampled 0.1 ns before each rising edge.
#
# Edges checked: E1 to E100, where E0 is the first edge that samples rst_n
# high. The value seen at E1 is the one loaded at E0. Specification 6.3: the
# port registers take rst_n directly (reset from R0), and the units are held
# in reset from R2 until E1, so every register with a reset value holds it
# from R2 on and all control outputs must be known from E1 at the latest.
# in_ready rises at E2 (interface 5), so it must be seen low at E1 and E2 and
# high from E3; that line also confirms the edge numbering of the bench.
#
# Two designs are run on the same bench:
#   netlist  the gate-level netlist with the kit's cell models, written as
#            scripts/scan_shift_sim.py writes them
#   rtl      the RTL of design.json, elaborated by Yosys with the slang
#            front end (as synthesis does) to word-level Verilog, because
#            Icarus cannot elaborate lu_lane.sv directly
# Both use sim/fakeram_256x128.sv and sim/fakeregfile_64x64.sv; the RTL run
# uses sim/ICGx1_ASAP7_75t_R.sv for the clock gate.
#
# Usage:
#   scripts/four_state_sim.py [netlist]              (default build/flow/final.v)
#   scripts/four_state_sim.py --write-bad OUT [netlist]
#       writes a copy of the netlist in which the reset input of the
#       status_error register's D logic is tied to its inactive level, and
#       exits; the copy is a bad input for this check.

import argparse
import json
import os
import re
import sys
import time

from check_runner import finish as finish_results, run as run_tool, write_bad_input
from cell_models import MACROS, ROOT, write_models, write_stubs

ICG_MODEL = os.path.join(ROOT, "sim/ICGx1_ASAP7_75t_R.sv")
TOP       = "aoraki_lu"
RESET_EDGES = 4       # R0 to R3
FIRST     = 1         # first checked edge, E1
CHECKED   = 100       # edges E1 to E100
IN_READY_RISE = 2     # in_ready rises at E2, first seen high at E3
OUTPUTS   = ["in_ready", "out_valid", "out_last", "status_busy", "status_zero_pivot", "status_error"]
TIMEOUT   = 150       # seconds for any one tool run
MACRO_OVERRIDE = re.compile(r"\b(fakeram_256x128|fakeregfile_64x64)\s*#\(\s*(?:\.\w+\([^()]*\)\s*,?\s*)+\)")

results = []


def report(design, item, figure, passed):
    results.append(passed)
    print(f"{design:<8} {item:<18} {figure:<72} {'PASS' if passed else 'FAIL'}", flush=True)


# ----------------------------------------------------------------------------
# Cell models (scripts/cell_models.py)
# ----------------------------------------------------------------------------


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

def write_bench(work):
    edges = RESET_EDGES + FIRST + CHECKED
    lines = [
        "`timescale 1ns/10ps",
        "module four_state_tb;",
        "  reg clk = 1'b0;",
        "  reg rst_n = 1'b0;",
        "  wire in_ready, out_valid, out_last, status_busy, status_zero_pivot, status_error;",
        "  wire [127:0] out_data;",
        "  wire [7:0] scan_out;",
        "  integer n;",
        f"  {TOP} dut (.clk(clk), .rst_n(rst_n), .in_valid(1'b0), .in_ready(in_ready),",
        "    .in_data(128'b0), .in_last(1'b0), .out_valid(out_valid), .out_ready(1'b1),",
        "    .out_data(out_data), .out_last(out_last), .status_busy(status_busy),",
        "    .status_zero_pivot(status_zero_pivot), .status_error(status_error),",
        "    .scan_en(1'b0), .scan_in(8'b0), .scan_out(scan_out));",
        "  // Edge n is R(n) for n < 4 and E(n - 4) after; period 1.25 ns",
        "  initial begin",
        f"    for (n = 0; n < {edges}; n = n + 1) begin",
        "      #0.525;",
        f"      if (n >= {RESET_EDGES + FIRST})",
        f'        $display("edge E%0d %b %b %b %b %b %b", n - {RESET_EDGES},',
        "                 " + ", ".join(OUTPUTS) + ");",
        "      #0.1 clk = 1'b1;",
        "      #0.625 clk = 1'b0;",
        f"      if (n == {RESET_EDGES - 1}) rst_n = 1'b1;",
        "    end",
        '    $display("bench done");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path = os.path.join(work, "four_state_tb.v")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return path


def judge(design, output):
    """Reads the per-edge lines and reports one line per output."""
    rows = re.findall(r"^edge E(\d+) ([01xzXZ]) ([01xzXZ]) ([01xzXZ]) ([01xzXZ]) ([01xzXZ]) ([01xzXZ])$",
                      output, re.MULTILINE)
    if "bench done" not in output or len(rows) != CHECKED:
        tail = output.strip().splitlines()[-1:] or ["no output"]
        report(design, "simulation", f"{len(rows)} of {CHECKED} edges printed; last line: {tail[0][:50]}", False)
        return
    for column, name in enumerate(OUTPUTS):
        unknown = [(int(row[0]), row[1 + column]) for row in rows if row[1 + column] not in "01"]
        if unknown:
            edge, value = unknown[0]
            figure = f"first unknown {value} at E{edge}; {len(unknown)} of {CHECKED} edges unknown"
        else:
            figure = f"0 or 1 at E{FIRST} to E{FIRST + CHECKED - 1} (limit: no X or Z)"
        report(design, name, figure, not unknown)
    seen = "".join(row[1] for row in rows)
    expected = "0" * IN_READY_RISE + "1" * (CHECKED - IN_READY_RISE)
    rise = seen.find("1")
    figure = (f"seen {seen[:4]}... at E1 to E4, first high at E{rise + 1 if rise >= 0 else '-'} "
              f"(limit: rises at E{IN_READY_RISE}, seen high from E{IN_READY_RISE + 1})")
    report(design, "in_ready rise", figure, seen == expected)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_netlist(work, netlist, bench):
    with open(netlist) as stream:
        text = stream.read()
    if not re.search(rf"^module\s+{TOP}\s*\(", text, re.MULTILINE):
        report("netlist", "netlist", f"no module {TOP} in {netlist}", False)
        return
    if re.search(r"\b(VDD|VSS)\b", text):
        report("netlist", "netlist", "power pins in the netlist (write it without -include_pwr_gnd)", False)
        return
    models = write_models(work)
    stubs = write_stubs(work, text, models)
    binary = os.path.join(work, "netlist.vvp")
    ok, output = run_tool(["iverilog", "-g2012", "-o", binary, "-s", "four_state_tb", bench, netlist, stubs,
                      *MACROS, *models], os.path.join(work, "netlist_compile.log"), TIMEOUT)
    if not ok:
        report("netlist", "compile", "iverilog failed: " + (output.strip().splitlines() or ["?"])[-1][:60], False)
        return
    ok, output = run_tool(["vvp", "-n", binary], os.path.join(work, "netlist_sim.log"), TIMEOUT)
    if not ok:
        report("netlist", "simulation", "vvp failed: " + (output.strip().splitlines() or ["?"])[-1][:60], False)
        return
    judge("netlist", output)


def run_rtl(work, bench):
    with open(os.path.join(ROOT, "design.json")) as stream:
        files = [os.path.join(ROOT, f) for f in json.load(stream)["files"]]
    elaborated = os.path.join(work, "rtl_elaborated.v")
    # Same slang options as the synthesis front end; the macros and the
    # clock gate cell stay black boxes and get their simulation models.
    # Initial values are removed so that every register starts at X.
    script = (f"read_slang --compat=vcs --keep-hierarchy --ignore-assertions --top {TOP} "
              "--blackboxed-module fakeram_256x128 --blackboxed-module fakeregfile_64x64 "
              f"--blackboxed-module ICGx1_ASAP7_75t_R {' '.join(files)} {ICG_MODEL} {' '.join(MACROS)}; "
              f"setattr -unset init; hierarchy -top {TOP}; proc; bwmuxmap; opt_clean; "
              f"write_verilog -noattr {elaborated}")
    ok, output = run_tool(["yosys", "-q", "-p", script], os.path.join(work, "rtl_yosys.log"), TIMEOUT)
    if not ok:
        report("rtl", "elaborate", "yosys failed: " + (output.strip().splitlines() or ["?"])[-1][:60], False)
        return

    # The RAM models have no parameters, but Yosys writes their localparams
    # as overrides on each black-box instance, which iverilog rejects
    with open(elaborated) as stream:
        text = stream.read()
    text = MACRO_OVERRIDE.sub(r"\1 ", text)
    with open(elaborated, "w") as stream:
        stream.write(text)

    binary = os.path.join(work, "rtl.vvp")
    ok, output = run_tool(["iverilog", "-g2012", "-o", binary, "-s", "four_state_tb", bench, elaborated,
                      ICG_MODEL, *MACROS], os.path.join(work, "rtl_compile.log"), TIMEOUT)
    if not ok:
        report("rtl", "compile", "iverilog failed: " + (output.strip().splitlines() or ["?"])[-1][:60], False)
        return
    ok, output = run_tool(["vvp", "-n", binary], os.path.join(work, "rtl_sim.log"), TIMEOUT)
    if not ok:
        report("rtl", "simulation", "vvp failed: " + (output.strip().splitlines() or ["?"])[-1][:60], False)
        return
    judge("rtl", output)


# ----------------------------------------------------------------------------
# Bad input: the reset of one register tied off
# ----------------------------------------------------------------------------

def write_bad(netlist, out):
    """Ties the reset term of the status_error register's D logic inactive.

    The D net's driver, or a cell up to two levels before it, has an input
    reached from the net port_reset through buffers and inverters. That input
    is tied to the level it has out of reset.
    """
    with open(netlist) as stream:
        text = stream.read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL):
        pins = dict(re.findall(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)", match.group(3)))
        cells[match.group(2).strip()] = (match.group(1), pins, match.start(3), match.end(3))
    drivers = {}
    for name, (master, pins, _, _) in cells.items():
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                drivers[pins[pin].strip()] = name
    flops = [name for name, (master, _, _, _) in cells.items()
             if master.startswith(("SDF", "DFF")) and "status_error" in name]
    if len(flops) != 1:
        raise RuntimeError(f"{len(flops)} status_error registers in {netlist}")

    def reset_level(net, depth=0):
        """Level of a net out of reset if it is port_reset through buffers and inverters."""
        if net == "port_reset":
            return 0
        driver = drivers.get(net)
        if driver is None or depth > 8:
            return None
        master, pins, _, _ = cells[driver]
        if master.startswith(("BUF", "HB")) and "A" in pins:
            return reset_level(pins["A"].strip(), depth + 1)
        if master.startswith("INV") and "A" in pins:
            level = reset_level(pins["A"].strip(), depth + 1)
            return None if level is None else 1 - level
        return None

    frontier = [cells[flops[0]][1]["D"].strip()]
    for _ in range(3):
        following = []
        for net in frontier:
            name = drivers.get(net)
            if name is None:
                continue
            master, pins, start, end = cells[name]
            for pin, source in pins.items():
                if pin in ("Y", "QN", "Q"):
                    continue
                level = reset_level(source.strip())
                if level is not None:
                    body = text[start:end]
                    tied = re.sub(rf"\.{pin}\(\s*{re.escape(source)}\s*\)", f".{pin}(1'b{level})", body, count=1)
                    with open(out, "w") as stream:
                        stream.write(text[:start] + tied + text[end:])
                    print(f"wrote {out}: {master} {name} pin {pin} tied to 1'b{level} "
                          f"(was {source.strip()}, from port_reset), D logic of {flops[0]}")
                    return
                following.append(source.strip())
        frontier = following
    raise RuntimeError(f"no input from port_reset in the D logic of {flops[0]}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(prog="four_state_sim.py")
parser.add_argument("netlist", nargs="?", default=os.path.join(ROOT, "build/flow/final.v"))
parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/four_state"))
parser.add_argument("--write-bad", metavar="OUT", help="write the bad netlist and exit")
arguments = parser.parse_args()

if arguments.write_bad:
    write_bad_input("four_state_sim", write_bad, arguments.netlist, arguments.write_bad)

started = time.time()
missing = [path for path in (arguments.netlist, ICG_MODEL, *MACROS) if not os.path.isfile(path)]
if missing:
    report("inputs", "files", f"not found: {' '.join(missing)}", False)
    finish_results(results)
os.makedirs(arguments.work, exist_ok=True)
print(f"netlist  {arguments.netlist}")
print(f"bench    rst_n low at R0 to R3, high from E0; outputs sampled 0.1 ns before E{FIRST} to "
      f"E{FIRST + CHECKED - 1}")
bench = write_bench(arguments.work)
for name, step in (("netlist", lambda: run_netlist(arguments.work, arguments.netlist, bench)),
                   ("rtl", lambda: run_rtl(arguments.work, bench))):
    try:
        step()
    except (OSError, RuntimeError, ValueError) as error:
        report(name, "run", f"cannot run: {error}", False)
print(f"run time {time.time() - started:.0f} s")
finish_results(results)
