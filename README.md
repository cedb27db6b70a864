<!-- ========================================================================
     README.md: what Aoraki-LU is and where it stands
     ======================================================================== -->

# Aoraki-LU

Aoraki-LU is an FP32 LU panel-factorization engine for an HPC accelerator's
compute tile. It factors panels of up to 256 x 16 with partial pivoting in
left-looking Crout order, with four FMA lanes, eight SRAM macros and 59,570
placed standard cells, in ASAP7 at 800 MHz. Panels arrive and leave on
128-bit valid/ready streams. The design is **not signed off**: in run c4,
from a clean checkout, both sign-off verdicts (the routed engine and its
leakage ECO) are SIGNOFF OPEN. Every check passes but one, rtl, which stands
in `signoff/pending` as a 'tool:' row: its verdict follows the wiring of the
scan flip-flops' scan inputs, which its own hold (`scan_en = 0`) leaves
unread; on the same netlist with every scan input tied back to `scan_en`
it passes. An own check stands in for it: the final netlists run in
lockstep with the RTL over every case (no difference in 400,274 compared
cycles; a simulation, not a proof). Every own check passes, the clock skew
among them. Release 1.0 is tagged on this state.

![Engine by unit: the panel RAMs along the north edge, the column RAMs along the south, the lanes between them](runs/final_layout.png)

## Targets and results

The RTL is that of commit 0ddb51e (frozen at 6891464; 0ddb51e wires the
FMA's 104 constant stage-2 bits, which the rtl check of run c2 left
unpaired). The figures come from run c4 (`runs/release.rst`): the flow of
commit 524530c from a clean checkout to the final database, the leakage ECO
and the views, then `make signoff SIGNOFF_ARGS=--record` at commit f8da454
(which adds only those views) and again at commit 6d7e99c (which adds the
'tool:' rows and the lockstep check, and rebuilds nothing; same figures).
Sign-off figures are from `signoff/aoraki_lu.toml` on
`build/flow/final.odb` and `signoff/aoraki_lu_eco.toml` on
`build/eco/final.odb`; own-check figures from `make own-checks`. Figures
with a RAM in them rest on the RAMs' typical-only views and are estimates.

| Target                              | Limit                 | Result                            | State  |
|-------------------------------------|-----------------------|-----------------------------------|--------|
| 256 x 16 panel, load to trailer     | 12,000 cycles         | 11,138 cycles                     | met    |
| column turnaround                   | 24 cycles             | 14 cycles                         | met    |
| bench runs, bit-exact to the model  | all pass              | 12 of 12, RTL and both netlists   | met    |
| mutants caught, all / control       | 26 of 30 / 14 of 20   | 30 of 30 / 17 of 20               | met    |
| line / branch coverage              | 90% / 90%             | 99.6% / 99.5%                     | met    |
| setup at SS, func (800 MHz)         | 0 ps                  | +67.1 ps; after the ECO +1.0 ps   | met    |
| hold, both modes, every corner      | 0 ps                  | +3.4 ps; after the ECO +5.5 ps    | met    |
| slew, load, fanout (electrical)     | Liberty and 0.32 ns   | no pin over a limit, both configurations | met |
| leakage ECO unchanged ([frozen])    | logic, placement, pins, outline, clock tree | all items pass | met |
| committed views equal a rebuild     | LEF, Liberty SS/TT/FF | 4 of 4                            | met    |
| Liberty models against flat timing  | 2 ps                  | 7,644 of 7,644 figures within 2 ps | met   |
| router markers, DRC beyond stock    | 0 / 0                 | 0 / 0                             | met    |
| LVS                                 | clean                 | clean                             | met    |
| static IR drop per rail             | 3%                    | 1.31% (8.3 mV; estimate)          | met    |
| gate simulation (gatesim)           | all pass              | 24 of 24 runs                     | met    |
| equivalence with synthesis (equiv)  | proved                | proved                            | met    |
| final netlist against the RTL (rtl) | proved                | fails on the stitched netlists (4 FMA stage-5 clock-gate enables differ, 23 registers unpaired); passes with the scan inputs tied back | **open ('tool:' row)** |
| final netlists in lockstep with the RTL (own, in rtl's place) | no difference | none in 400,274 cycles, both netlists (simulation) | met |
| clock insertion at SS (own check)   | 300 ps                | 262.0 ps                          | met    |
| clock skew, every corner (own)      | 40 ps                 | 35.6 / 30.1 / 29.1 ps SS/TT/FF    | met    |
| flip-flops behind clock gates (own) | at least 80%          | 89.9%                             | met    |
| cells against the corrected plan    | 58,835 at synthesis   | 59,570 placed, of which 1,340 tree buffers, 571 tree loads, 981 hold and 403 scan_en buffers | -  |
| utilization (scan-inserted, placed) | 56% +/- 2%            | 55.3%                             | met    |
| outline                             | 23,306 um2, 1.4:1     | 23,305.1 um2, 1.399:1             | met    |
| SLVT share, closure / after ECO     | at most 35%           | 12.9% / 0.8%                      | met    |
| RVT share after the leakage ECO     | at least 30%          | 82.5% (64.8% before)              | met    |
| leakage at SS / TT, before and after the ECO | none         | 1.821 / 1.138 mW to 1.411 / 1.072 mW (estimates) | -  |
| scan chains (own shift simulation)  | 8, lengths within 1   | 1,041 to 1,042, all shift         | met    |
| control outputs after reset (own)   | never unknown         | none unknown, RTL and netlist     | met    |
| power at SS, workload               | none                  | 62.1 mW; after the ECO 61.3 mW (estimates) | - |

The core is 179.496 x 127.980 um (22,971.9 um2). The design is flat, with no
hardened block, so no flat-timing script is needed at this level; the
Liberty models of the hand-off views are compared with flat timing of the
block by `make check-liberty`.

## Releases

Each release is listed below with the sign-off verdicts of both
configurations and the run that produced them. The worst setup and hold
paths of each release are given in its record (for release 1.0, section 6
of `runs/release.rst`).

| Release | Commit  | Bin                | Closure (`aoraki_lu`) | Leakage ECO (`aoraki_lu_eco`) | Run |
|---------|---------|--------------------|-----------------------|-------------------------------|-----|
| 1.0     | d309bd8 | 800 MHz (1,250 ps) | SIGNOFF OPEN (rtl open as a 'tool:' row) | SIGNOFF OPEN (rtl open as a 'tool:' row) | c4 (`runs/release.rst`) |

The repository as received holds no v1.0 tag, so releases are named by
their commit, and release 1.0 stays buildable from commit d309bd8.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the reference model and regenerates the cases, runs the unit tests
of the FMA and the reciprocal and the broadcast-register assertion over
every bench run, runs `signoff run signoff/aoraki_lu.toml --only
lock,design,bench,coverage,mutants`, takes the design from RTL through
detailed placement, runs `signoff run --early` on the placed database and
holds it to the floorplan and scan targets (`scripts/check_floorplan.py`).
It takes about 12 to 25 minutes on 15 cores.

Other targets:

- `make signoff`: the flow from RTL to GDS (about 2 h on 15 cores, most of
  it in detailed routing), the leakage ECO and the views, then `signoff run`
  on both configurations with every check in both modes (about 35 min), then
  the own checks;
  it fails if any part fails. `SIGNOFF_ARGS=--record` renews
  `runs/signoff.csv`;
- `make eco`: the leakage ECO (`eco/`) on the final database, with the Vt
  mix and leakage before and after under `build/eco/reports`;
- `make views`: GDS, LEF, Liberty at SS, TT and FF (one session each), the
  netlist, SPEF and the constraints of both modes, from the ECO's database,
  under `build/views`; `make views-commit` copies the LEF and Liberty files
  into `views/`; `make check-liberty` compares the models with flat timing;
- `make own-checks`: floorplan, scan shift, four-state reset, clock,
  constant-register and Vt-mix checks, and both final netlists in lockstep
  with the RTL (`scripts/rtl_lockstep.py`, about 5 min); `make
  check-own-faults` shows each failing on a bad input;
- `make synth`, `make place`, `make cts`, `make gds`, `make bench`,
  `make unit`, `make power-sources`, `make picture`.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with slang, Verilator,
Icarus Verilog, KLayout and Python 3 (standard library only).

## Documents

- `doc/specification.rst`: function, arithmetic, architecture and the
  corrected size plan, schedule, floorplan, power grid, clocking, reset,
  scan, Vt plan and leakage ECO, verification and the RTL freeze
- `doc/interface.rst`: ports, packets, status and reset as seen outside
- `doc/integration.rst`: notes for the compute tile, with the pin table
- `doc/design_review.rst`: review findings and what covers each
- `runs/`: the run table (`runs.csv`), the sign-off figures
  (`signoff.csv`), a record of each deciding run (`closure.rst` for run
  c1, `run_c2.rst` with `runs/run_c2/` for run c2, `release.rst` with
  `runs/release/` for run c4), the verdicts and worst paths of run c1
  (`runs/closure_signoff/`), the IR map (`ir_map.png`), and the leakage
  ECO's Vt mix and leakage (`runs/leakage_eco/`)

## Closed and open

Closed: the specification, the reference model and its cases, the full RTL
at four lanes, the testbench with its mutants and coverage (in CI), the
constraints of both modes, and the routed engine with setup, hold and slew
met in both modes at every corner, no router marker, DRC and LVS clean, IR
drop 1.31%, a designed `scan_en` tree, scan chains ordered by clock domain
(hold buffers after the tree 3,356 to 891 on one placement), the clock tree
with its skew trimmed on the extracted routes (`flow/clock_trim.tcl`, in the
ECO stage), the ECO stage on the routed database (clock trim, Vt swaps, then
new cells for timing, slew and load, with rerouting, also of markers that
the router left), the leakage ECO with its own sign-off configuration, the
hand-off views, every own check, and release 1.0 (tag v1.0, not signed off:
see Open).

Open:

- rtl ('tool:' row in `signoff/pending`): on the stitched netlists the
  check finds the next state of the four FMA stage-5 clock-gate enables
  different and leaves 23 netlist registers without a partner; on the same
  netlists with every scan input tied back to `scan_en`, which its hold
  makes unread anyway, every item passes, and tying back a few hops changes
  which lanes differ (`runs/release.rst`, section 4). equiv and gate
  simulation pass. `make check-rtl-lockstep` stands in for it; it is a
  simulation over the cases, not a proof. The verdicts are therefore
  SIGNOFF OPEN, not PASS, and `signoff run --release` does not pass;
- three control mutants survive; by hand simulation none changes a port in
  any run (specification section 7.3); mutant 97's pipeline-depth argument
  is an assertion checked in every bench run (`make broadcast-check`);
- the RAMs have typical-only Liberty views, so every timing, power and
  drop figure that includes a RAM is an estimate.
