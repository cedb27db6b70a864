#!/usr/bin/env python3
# ============================================================================
# rtl_lockstep.py: the final netlist against the RTL, cycle by cycle
# ============================================================================
#
# Verilator, two-state, zero delay. One bench drives the RTL and the netlist
# side by side with the same inputs:
#   - each case of tests/cases (*.in) with each of three seeds (1, 2, 3) for
#     the random choices, in a simulation of its own, after a
#     four-cycle reset, with random gaps in in_valid (1 to 12 cycles, begun
#     in 1.2% of cycles) and out_ready (1 to 24, 1.2%), random in_data and
#     in_last while in_valid is low, and random resets in mid-traffic in the
#     reset case (after a reset the stream resumes at the next group start);
#   - scan_en = 0 and random scan_in in every cycle, so the scan chains are
#     driven but, in functional mode, never read.
# Compared, from the end of the first reset on:
#   - the control outputs (in_ready, out_valid, status_*) in every cycle, and
#     out_data and out_last in every cycle in which out_valid is 1, 0.1 ns
#     before the rising edge; differences in out_data and out_last while
#     out_valid is 0 are counted and printed, not judged (the output register
#     has no reset);
#   - every access of the eight RAM macros (the pins of each enabled read or
#     write, with the cycle in which it happens), per instance.
# Every register of both designs starts at 0. Every input beat of every case
# must be taken, else the run is incomplete and fails.
#
# RTL: the files of design.json. Netlist: cell models written from the kit's
# Liberty functions (RVT, typical; the other flavours differ by name alone),
# with the scan flip-flop and the clock gate written out here. Both use
# sim/fakeram_256x128.sv and sim/fakeregfile_64x64.sv, to which this script
# adds an access log, and sim/ICGx1_ASAP7_75t_R.sv for the clock gate.
#
# This is a simulation, not a proof: it covers what the cases and the random
# choices reach.
#
# Usage:
#   scripts/rtl_lockstep.py [netlist] [--work DIR] [--seeds N ...] [--cases NAME ...] [--jobs N]
#   scripts/rtl_lockstep.py --write-bad OUT [netlist]
#       writes a copy of the netlist in which the enable of lane 0's FMA
#       stage-5 clock gate is taken from stage 3's valid bit instead of
#       stage 4's, and exits; the copy is a bad input for this check.

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

from check_runner import finish as finish_results, run as run_tool, write_bad_input
from cell_models import MACROS, ROOT

LIBERTY    = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
ICG_MODEL  = os.path.join(ROOT, "sim/ICGx1_ASAP7_75t_R.sv")

TOP        = "aoraki_lu"
CASES      = sorted(glob.glob(os.path.join(ROOT, "tests/cases/*.in")))
TIMEOUT    = 1800      # seconds for the build and for any one simulation
MAX_CYCLES = 400000    # per case; a case that does not end by then fails
DRAIN      = 200       # idle cycles after the last beat before the next case
RESET_RATE = 4000      # mean cycles between random resets in the reset case
OUTPUTS    = ["in_ready", "out_valid", "out_data", "out_last", "status_busy",
              "status_zero_pivot", "status_error"]

results = []


def report(item, figure, passed):
    results.append(passed)
    print(f"{item:<34} {figure:<78} {'PASS' if passed else 'FAIL'}", flush=True)


def last_line(output):
    return (output.strip().splitlines() or ["no output"])[-1][:60]


# ----------------------------------------------------------------------------
# Cell models from the kit's Liberty functions
# ----------------------------------------------------------------------------

def liberty_cells():
    """Input pins and output functions of every combinational RVT cell, from the TT files."""
    import gzip
    cells = {}
    paths = sorted(glob.glob(os.path.join(LIBERTY, "asap7sc7p5t_*_RVT_TT_*.lib*")))
    paths = [path for path in paths if re.search(r"asap7sc7p5t_(AO|OA|INVBUF|SIMPLE)_RVT_TT_", path)]
    if len(paths) != 4:
        raise RuntimeError(f"{len(paths)} of the 4 combinational Liberty files in {LIBERTY}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [m for m in re.finditer(r"^\s*cell \((\w+)_ASAP7_75t_R\)", text, re.MULTILINE)]
        for k, match in enumerate(starts):
            body = text[match.end():starts[k + 1].start() if k + 1 < len(starts) else len(text)]
            pins = re.split(r"^\s*pin \(", body, flags=re.MULTILINE)[1:]
            inputs, outputs = [], {}
            for pin in pins:
                name = re.match(r"(\w+)\)", pin).group(1)
                direction = re.search(r"^\s*direction : (\w+);", pin, re.MULTILINE)
                if not direction:
                    raise RuntimeError(f"pin {name} of {match.group(1)} has no direction in {path}")
                direction = direction.group(1)
                function = re.search(r'^\s*function : "([^"]*)";', pin, re.MULTILINE)
                if direction == "input":
                    inputs.append(name)
                else:
                    outputs[name] = function.group(1) if function else None
            cells[match.group(1)] = (inputs, outputs)
    return cells


def verilog_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w~&|^() ]+", expression):
        raise RuntimeError(f"unread Liberty function {function}")
    return {"1": "1'b1", "0": "1'b0"}.get(expression.strip(), expression)


def write_cells(work, netlist_text):
    """Models of every kit cell that the netlist uses, in every flavour used."""
    used = set(re.findall(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(", netlist_text, re.MULTILINE))
    library = liberty_cells()
    with open(ICG_MODEL) as stream:
        icg = stream.read()
    modules = []
    for base, flavour in sorted(used):
        name = f"{base}_ASAP7_75t_{flavour}"
        if base.startswith("ICG"):
            if (base, flavour) != ("ICGx1", "R"):     # ICGx1_ASAP7_75t_R comes from the model file
                modules.append(re.sub(r"\bICGx1_ASAP7_75t_R\b", name,
                                      icg[icg.index("module"):]))
            continue
        if base.startswith("SDFH"):
            modules.append(f"module {name} (input CLK, input D, input SE, input SI, output QN);\n"
                           "  reg state;\n"
                           "  always @(posedge CLK) state <= SE ? SI : D;\n"
                           "  assign QN = ~state;\nendmodule\n")
            continue
        if base not in library:
            if re.match(r"(TAPCELL|FILLER|DECAP)", base):
                modules.append(f"module {name};\nendmodule\n")
                continue
            raise RuntimeError(f"no Liberty cell for {name}")
        inputs, outputs = library[base]
        if any(function is None for function in outputs.values()):
            raise RuntimeError(f"{name} has an output without a function (sequential cells are written here)")
        ports = [f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in outputs]
        body = "".join(f"  assign {pin} = {verilog_function(function)};\n" for pin, function in outputs.items())
        modules.append(f"module {name} ({', '.join(ports)});\n{body}endmodule\n")
    path = os.path.join(work, "cells.v")
    with open(path, "w") as stream:
        stream.write("// Cell models written by scripts/rtl_lockstep.py from the kit's Liberty\n")
        stream.write("\n".join(modules))
    return path


# ----------------------------------------------------------------------------
# Macro models with an access log
# ----------------------------------------------------------------------------

LOGS = {
    "fakeram_256x128": [
        "  always @(posedge clk)",
        "    if (ce_in !== 1'b0 && lockstep_tb.comparing)",
        '      $display("A %0d %m %b%b %b %b", lockstep_tb.cycle, ce_in, we_in, addr_in,',
        "               (we_in === 1'b0) ? {128{1'b0}} : wd_in);",
    ],
    "fakeregfile_64x64": [
        "  always @(posedge wclk)",
        "    if (wen_in !== 1'b0 && lockstep_tb.comparing)",
        '      $display("A %0d %m.w %b %b %b %b", lockstep_tb.cycle, wen_in, waddr_in, wdata_in, wmask_in);',
        "  always @(posedge rclk)",
        "    if (ren_in !== 1'b0 && lockstep_tb.comparing)",
        '      $display("A %0d %m.r %b %b", lockstep_tb.cycle, ren_in, raddr_in);',
    ],
}


def write_macros(work):
    paths = []
    for source in MACROS:
        with open(source) as stream:
            text = stream.read()
        name = re.search(r"^\s*module\s+(\w+)", text, re.MULTILINE).group(1)
        if name not in LOGS or text.count("endmodule") != 1:
            raise RuntimeError(f"unexpected macro model {source}")
        text = text.replace("endmodule", "\n".join(LOGS[name]) + "\n\nendmodule")
        path = os.path.join(work, os.path.basename(source))
        with open(path, "w") as stream:
            stream.write(text)
        paths.append(path)
    return paths


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

def write_bench(work):
    port_list = ", ".join(f".{p}(g_{p})" for p in OUTPUTS)
    rtl_list = ", ".join(f".{p}(r_{p})" for p in OUTPUTS)
    case_loads = []
    for index, path in enumerate(CASES):
        reset_case = os.path.basename(path) == "reset.in"
        case_loads.append(f'    if (selected == {index}) run_case("{path}", {index}, {1 if reset_case else 0});')
    text = f"""module lockstep_tb;
  localparam integer DEPTH = 65536;
  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          in_valid = 1'b0;
  reg  [127:0] in_data = 128'b0;
  reg          in_last = 1'b0;
  reg          out_ready = 1'b0;
  reg  [7:0]   scan_in = 8'b0;
  reg  [131:0] words [0:DEPTH-1];
  integer      cycle = 0;
  reg          comparing = 1'b0;
  integer      seed = 1;
  integer      mismatches = 0;
  integer      unjudged = 0;
  integer      selected = -1;
  integer      compared = 0;
  integer      in_beats = 0;
  integer      out_beats = 0;
  integer      resets = 0;

  wire         r_in_ready, r_out_valid, r_out_last, r_status_busy, r_status_zero_pivot, r_status_error;
  wire [127:0] r_out_data;
  wire [7:0]   r_scan_out;
  wire         g_in_ready, g_out_valid, g_out_last, g_status_busy, g_status_zero_pivot, g_status_error;
  wire [127:0] g_out_data;
  wire [7:0]   g_scan_out;

  {TOP} rtl (.clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_data(in_data), .in_last(in_last),
    .out_ready(out_ready), .scan_en(1'b0), .scan_in(scan_in), .scan_out(r_scan_out), {rtl_list});
  {TOP}_gate gate (.clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_data(in_data), .in_last(in_last),
    .out_ready(out_ready), .scan_en(1'b0), .scan_in(scan_in), .scan_out(g_scan_out), {port_list});

  wire [133:0] r_all = {{r_in_ready, r_out_valid, r_out_data, r_out_last, r_status_busy, r_status_zero_pivot, r_status_error}};
  wire [133:0] g_all = {{g_in_ready, g_out_valid, g_out_data, g_out_last, g_status_busy, g_status_zero_pivot, g_status_error}};

  // Bits: in_ready 133, out_valid 132, out_data 131:4, out_last 3,
  // status_busy 2, status_zero_pivot 1, status_error 0. Control outputs are
  // judged in every cycle, out_data and out_last while out_valid is 1.
  localparam [133:0] CONTROL = {{2'b11, 128'b0, 1'b0, 3'b111}};
  localparam [133:0] DATA    = ~CONTROL;

  function hard_miss(input [133:0] r, input [133:0] g);
    hard_miss = ((r ^ g) & CONTROL) != 0 || (r[132] && ((r ^ g) & DATA) != 0);
  endfunction

  function unknown_only(input [133:0] r, input [133:0] g);
    unknown_only = !r[132] && ((r ^ g) & DATA) != 0;
  endfunction

  // One clock cycle: outputs are compared 0.1 ns before the rising edge,
  // inputs change 0.1 ns after it.
  task edge_;
    begin
      #0.525;
      if (comparing) begin
        compared = compared + 1;
        if (hard_miss(r_all, g_all)) begin
          mismatches = mismatches + 1;
          if (mismatches <= 20)
            $display("P %0d rtl %b gate %b", cycle, r_all, g_all);
        end else if (unknown_only(r_all, g_all)) begin
          unjudged = unjudged + 1;
        end
      end
      #0.1 clk = 1'b1;
      cycle = cycle + 1;
      #0.1;
      if (in_valid && r_in_ready === 1'b1) in_beats = in_beats + 1;
      if (out_ready && r_out_valid === 1'b1) out_beats = out_beats + 1;
      scan_in = $random(seed);
      #0.525 clk = 1'b0;
    end
  endtask

  task reset_;
    integer n;
    begin
      rst_n = 1'b0;
      in_valid = 1'b0;
      for (n = 0; n < 4; n = n + 1) edge_;
      rst_n = 1'b1;
      resets = resets + 1;
    end
  endtask

  task run_case(input string path, input integer index, input integer with_resets);
    integer ip, last, idle, n, in_gap, out_gap, start, took;
    begin
      for (n = 0; n < DEPTH; n = n + 1) words[n] = 132'b0;
      $readmemh(path, words);
      last = -1;
      for (n = 0; n < DEPTH && last < 0; n = n + 1)
        if (words[n][131]) last = n;
      if (last <= 0) begin
        $display("E case %0d: no end marker or no beat", index);
        $finish;
      end
      reset_;
      comparing = 1'b1;
      ip = 0; idle = 0; in_gap = 0; out_gap = 0; start = cycle; took = 0;
      while (idle < {DRAIN} && cycle - start < {MAX_CYCLES}) begin
        // drive for the coming edge
        if (in_gap > 0) in_gap = in_gap - 1;
        else if (($random(seed) & 1023) < 12) in_gap = 1 + (($random(seed) & 32'h7fffffff) % 12);
        if (out_gap > 0) out_gap = out_gap - 1;
        else if (($random(seed) & 1023) < 12) out_gap = 1 + (($random(seed) & 32'h7fffffff) % 24);
        in_valid = (ip < last) && in_gap == 0;
        out_ready = out_gap == 0;
        if (in_valid) begin
          in_data = words[ip][127:0];
          in_last = words[ip][128];
        end else begin
          in_data = {{$random(seed), $random(seed), $random(seed), $random(seed)}};
          in_last = $random(seed);
        end
        if (with_resets && ip < last && (($random(seed) & 32'h7fffffff) % {RESET_RATE}) == 0) begin
          reset_;
          // resume at the next group start
          ip = ip + 1;
          while (ip < last && !words[ip][130]) ip = ip + 1;
        end else begin
          took = (in_valid && r_in_ready === 1'b1);
          edge_;
          if (took) ip = ip + 1;
        end
        if (ip >= last && r_out_valid !== 1'b1 && r_status_busy !== 1'b1) idle = idle + 1;
        else idle = 0;
      end
      $display("C %0d %0d %0d %0d", index, ip, last, cycle - start);
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%d", selected) || !$value$plusargs("seed=%d", seed)) begin
      $display("E no +case or +seed");
      $finish;
    end
{chr(10).join(case_loads)}
    $display("D %0d %0d %0d %0d %0d %0d %0d", cycle, compared, mismatches, unjudged, in_beats, out_beats, resets);
    $finish;
  end
endmodule
"""
    path = os.path.join(work, "lockstep_tb.v")
    with open(path, "w") as stream:
        stream.write(text)
    return path


# ----------------------------------------------------------------------------
# Designs
# ----------------------------------------------------------------------------

def write_gate(work, netlist):
    with open(netlist) as stream:
        text = stream.read()
    if not re.search(rf"^module\s+{TOP}\s*\(", text, re.MULTILINE):
        raise RuntimeError(f"no module {TOP} in {netlist}")
    if re.search(r"\b(VDD|VSS)\b", text):
        raise RuntimeError("power pins in the netlist (write it without -include_pwr_gnd)")
    text = re.sub(rf"^module\s+{TOP}\s*\(", f"module {TOP}_gate (", text, count=1, flags=re.MULTILINE)
    path = os.path.join(work, "gate.v")
    with open(path, "w") as stream:
        stream.write(text)
    return path, text


def rtl_files():
    with open(os.path.join(ROOT, "design.json")) as stream:
        return [os.path.join(ROOT, f) for f in json.load(stream)["files"]]


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def judge(runs, outputs):
    """runs: (case index, seed) of each simulation; outputs: its output."""
    accesses = {}
    totals = [0] * 6
    for (index, seed), output in zip(runs, outputs):
        name = f"{os.path.basename(CASES[index])} seed {seed}"
        done = re.search(r"^D (\d+) (\d+) (\d+) (\d+) (\d+) (\d+) (\d+)$", output, re.MULTILINE)
        case = re.search(r"^C (\d+) (\d+) (\d+) (\d+)$", output, re.MULTILINE)
        errors = re.findall(r"^E .*$", output, re.MULTILINE)
        if errors or not done or not case:
            report(f"case {name}", f"did not end: {errors[0] if errors else last_line(output)}", False)
            continue
        _, ip, last, took = map(int, case.groups())
        cycles, compared, mismatches, unjudged, in_beats, out_beats, resets = map(int, done.groups())
        figure = f"{ip} of {last} input beats taken, {out_beats} output beats, {resets} resets, {took} cycles"
        report(f"case {name}", figure, ip >= last and compared > 0)
        first = re.search(r"^P (\d+) rtl (\S+) gate (\S+)$", output, re.MULTILINE)
        figure = f"{mismatches} of {compared} cycles differ"
        if first:
            bits = [OUTPUTS_BITS[k] for k, (r, g) in enumerate(zip(first.group(2), first.group(3)))
                    if r in "01" and r != g]
            figure += f"; first at cycle {first.group(1)}: {', '.join(bits[:3])}"
        report(f"outputs {name}", figure, mismatches == 0 and compared > 0)
        for k, value in enumerate((compared, unjudged, in_beats, out_beats, resets, cycles)):
            totals[k] += value
        for cycle, path, fields in re.findall(r"^A (\d+) (\S+) (.*)$", output, re.MULTILINE):
            path = path.replace("\\", "").replace("/", ".")
            design, instance = path.split(".", 2)[1:]
            accesses.setdefault(instance, {}).setdefault(design, {})[(index, seed, int(cycle))] = fields.split()
    if len(accesses) != 12:
        report("macros", f"{len(accesses)} macro ports logged (expected 12: 4 panel RAMs, "
               "4 column register files with a write and a read port)", False)
    for instance in sorted(accesses):
        sides = accesses[instance]
        rtl, gate = sides.get("rtl", {}), sides.get("gate", {})
        bad = []
        for key in sorted(set(rtl) | set(gate)):
            r, g = rtl.get(key), gate.get(key)
            if r != g:
                bad.append(key)
        figure = f"{len(rtl)} RTL and {len(gate)} netlist accesses, {len(bad)} differ"
        if bad:
            figure += (f", first in {os.path.basename(CASES[bad[0][0]])} seed {bad[0][1]} "
                       f"at cycle {bad[0][2]}")
        report(f"macro {instance}", figure, not bad and len(rtl) > 0)
    compared, unjudged, in_beats, out_beats, resets, cycles = totals
    print(f"note: {cycles} cycles, {compared} compared, {in_beats} input beats, {out_beats} output beats, "
          f"{resets} resets")
    print(f"note: {unjudged} cycles in which out_data or out_last differ while out_valid is 0 (not judged)")


OUTPUTS_BITS = (["in_ready", "out_valid"] + [f"out_data[{k}]" for k in range(127, -1, -1)]
                + ["out_last", "status_busy", "status_zero_pivot", "status_error"])


# ----------------------------------------------------------------------------
# Bad input: one clock gate enable taken one stage early
# ----------------------------------------------------------------------------

def write_bad(netlist, out):
    with open(netlist) as stream:
        text = stream.read()
    pattern = (r"(ICGx\w+\s+\\g_lane\[0\]\.u_lane/u_fma/g_gate\[5\]\.u_gate/u_icg\s*\(\s*\.ENA\()"
               r"(\\g_lane\[0\]\.u_lane/u_fma/valid\[4\] )")
    tied, count = re.subn(pattern, r"\1\\g_lane[0].u_lane/u_fma/valid[3] ", text)
    if count != 1:
        raise RuntimeError(f"{count} matches for lane 0's stage-5 clock gate with ENA on valid[4]")
    with open(out, "w") as stream:
        stream.write(tied)
    print(f"wrote {out}: lane 0's FMA stage-5 clock gate ENA on valid[3] (was valid[4])")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(prog="rtl_lockstep.py")
parser.add_argument("netlist", nargs="?", default=os.path.join(ROOT, "build/flow/final.v"))
parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/rtl_lockstep"))
parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
parser.add_argument("--jobs", type=int, default=4, help="simulations at a time")
parser.add_argument("--cases", nargs="*", help="case names (default: every case)")
parser.add_argument("--write-bad", metavar="OUT", help="write the bad netlist and exit")
arguments = parser.parse_args()

if arguments.write_bad:
    write_bad_input("rtl_lockstep", write_bad, arguments.netlist, arguments.write_bad)

if arguments.cases:
    CASES = [os.path.join(ROOT, "tests/cases", f"{name}.in") for name in arguments.cases]
started = time.time()
missing = [path for path in (arguments.netlist, *MACROS, *CASES) if not os.path.isfile(path)]
if missing or not CASES:
    report("inputs", f"not found: {' '.join(missing) or 'tests/cases/*.in'}", False)
    finish_results(results)
os.makedirs(arguments.work, exist_ok=True)
print(f"netlist  {arguments.netlist}")
print(f"cases    {len(CASES)} from tests/cases, seeds {' '.join(map(str, arguments.seeds))}, "
      "scan_en 0, scan_in random")
try:
    gate, gate_text = write_gate(arguments.work, arguments.netlist)
    cells = write_cells(arguments.work, gate_text)
    macros = write_macros(arguments.work)
    bench = write_bench(arguments.work)
    binary = os.path.join(arguments.work, "obj", "Vlockstep_tb")
    ok, output = run_tool(["verilator", "--binary", "--timing", "--timescale", "1ns/10ps", "-Wno-fatal", "-Wno-lint",
                      "-Wno-style", "--build-jobs", str(arguments.jobs), "--top-module", "lockstep_tb",
                      "-Mdir", os.path.join(arguments.work, "obj"), ICG_MODEL, *macros, *rtl_files(),
                      cells, gate, bench], os.path.join(arguments.work, "build.log"), TIMEOUT)
    if not ok:
        raise RuntimeError("verilator failed: " + last_line(output))
    runs = [(index, seed) for seed in arguments.seeds for index in range(len(CASES))]
    print(f"built in {time.time() - started:.0f} s; {len(runs)} simulations, {arguments.jobs} at a time",
          flush=True)
    # One simulation per case and seed, several at a time; each is cut off after TIMEOUT
    outputs = [None] * len(runs)
    waiting = list(range(len(runs)))
    running = {}
    while waiting or running:
        while waiting and len(running) < arguments.jobs:
            index = waiting.pop(0)
            case, seed = runs[index]
            log = open(os.path.join(arguments.work, f"sim_{case}_{seed}.log"), "w+")
            process = subprocess.Popen([binary, f"+case={case}", f"+seed={seed}"], stdout=log,
                                       stderr=subprocess.STDOUT, text=True)
            running[index] = (process, log, time.time())
        time.sleep(1)
        for index, (process, log, begun) in list(running.items()):
            if process.poll() is None and time.time() - begun < TIMEOUT:
                continue
            if process.poll() is None:
                process.kill()
                process.wait()
                log.write(f"\nE time-out after {TIMEOUT} s\n")
            log.seek(0)
            outputs[index] = log.read()
            if process.returncode not in (0, None) and "E " not in outputs[index]:
                outputs[index] += f"\nE simulation ended with {process.returncode}\n"
            log.close()
            del running[index]
    judge(runs, outputs)
except (OSError, RuntimeError, ValueError, AttributeError) as error:
    report("run", f"cannot run: {error}", False)
print(f"run time {time.time() - started:.0f} s")
finish_results(results)
