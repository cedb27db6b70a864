<!-- ========================================================================
     README.md: what Aoraki-LU is and where it stands
     ======================================================================== -->

# Aoraki-LU

Aoraki-LU is an FP32 LU panel-factorization engine for an HPC accelerator's
compute tile. It factors panels of up to 256 x 16 with partial pivoting in
left-looking Crout order, with four FMA lanes, eight SRAM macros and 62,099
placed standard cells, in ASAP7 at 800 MHz. Panels arrive and leave on
128-bit valid/ready streams. The design is **not signed off** and release
1.0 is not tagged: in run c2, from a clean checkout, both sign-off verdicts
(the routed engine and its leakage ECO) are SIGNOFF OPEN with one item open,
the rtl check, whose pending row is a 'tool:' row, and the own clock check
fails at SS (skew 41.6 ps against 40 ps). Timing, slew, routing, DRC, LVS
and IR drop pass.

![Engine by unit: the panel RAMs along the north edge, the column RAMs along the south, the lanes between them](runs/final_layout.png)

## Targets and results

The RTL is frozen at commit 6891464. The figures come from run c2
(`runs/release.rst`): the flow of commit 0fba1f3 from a clean checkout to the
final database, the leakage ECO and the views, then `make signoff
SIGNOFF_ARGS=--record` at commit 686eb0d (which adds only those views and
the pending list). Sign-off figures are from `signoff/aoraki_lu.toml` on
`build/flow/final.odb` and `signoff/aoraki_lu_eco.toml` on
`build/eco/final.odb`; own-check figures from `make own-checks`. Figures
with a RAM pin in them rest on the RAMs' typical-only views and are
estimates.

| Target                              | Limit                 | Result                            | State  |
|-------------------------------------|-----------------------|-----------------------------------|--------|
| 256 x 16 panel, load to trailer     | 12,000 cycles         | 11,138 cycles                     | met    |
| column turnaround                   | 24 cycles             | 14 cycles                         | met    |
| bench runs, bit-exact to the model  | all pass              | 12 of 12, RTL and both netlists   | met    |
| mutants caught, all / control       | 26 of 30 / 14 of 20   | 30 of 30 / 17 of 20               | met    |
| line / branch coverage              | 90% / 90%             | 99.6% / 99.5%                     | met    |
| setup at SS, func (800 MHz)         | 0 ps                  | +58.3 ps; after the ECO +1.2 ps   | met    |
| hold, both modes, every corner      | 0 ps                  | +3.6 ps; after the ECO +6.5 ps    | met    |
| slew                                | 0.32 ns               | no pin over the limit, both configurations | met |
| leakage ECO unchanged ([frozen])    | logic, placement, pins, outline, clock tree | 26 of 26 items | met |
| committed views equal a rebuild     | LEF, Liberty SS/TT/FF | 4 of 4                            | met    |
| Liberty models against flat timing  | 2 ps                  | 7,644 of 7,644 figures within 2 ps (0.00 ps printed) | met |
| router markers, DRC beyond stock    | 0 / 0                 | 0 / 0                             | met    |
| LVS                                 | clean                 | clean                             | met    |
| static IR drop per rail             | 3%                    | VDD 1.10%, VSS 1.31% (run c1; estimate) | met    |
| final netlist against the RTL (rtl) | proved                | all through the 104 constant-1 FMA bits ('tool:' row) | open |
| equivalence with synthesis (equiv)  | proved                | proved                            | met    |
| clock insertion at SS (own check)   | 300 ps                | 275.4 ps                          | met    |
| clock skew, every corner (own)      | 40 ps                 | 41.6 / 32.8 / 30.5 ps SS/TT/FF    | missed at SS |
| flip-flops behind clock gates (own) | at least 80%          | 89.9%                             | met    |
| cells against the corrected plan    | 59,072 at synthesis   | 62,099 placed, of which 1,452 tree, 3,438 hold and 399 scan_en buffers | -  |
| utilization (scan-inserted, placed) | 56%                   | 55.0% (run c1)                    | met    |
| outline                             | 23,306 um2, 1.4:1     | 23,305.1 um2, 1.399:1             | met    |
| SLVT share, closure / after ECO     | at most 35%           | 12.6% / 0.7%                      | met    |
| RVT share after the leakage ECO     | at least 30%          | 83.5% (66.2% before)              | met    |
| leakage at SS / TT, before and after the ECO | none         | 1.822 / 1.138 mW to 1.403 / 1.071 mW (estimates) | -  |
| scan chains (own shift simulation)  | 8, lengths within 1   | 1,041 to 1,042, all shift         | met    |
| control outputs after reset (own)   | never unknown         | none unknown, RTL and netlist     | met    |
| power at SS, workload               | none                  | 62.1 mW; after the ECO 61.3 mW (estimates) | - |

The core is 179.496 x 127.980 um (22,971.9 um2). The design is flat, with no
hardened block, so no flat-timing script is needed at this level; the
Liberty models of the hand-off views are compared with flat timing of the
block by `make check-liberty`.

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

- `make signoff`: the flow from RTL to GDS (about 1 h 50 min, most of it in
  detailed routing), the leakage ECO and the views, then `signoff run` on
  both configurations with every check in both modes, then the own checks;
  it fails if any part fails. `SIGNOFF_ARGS=--record` renews
  `runs/signoff.csv`;
- `make eco`: the leakage ECO (`eco/`) on the final database, with the Vt
  mix and leakage before and after under `build/eco/reports`;
- `make views`: GDS, LEF, Liberty at SS, TT and FF (one session each), the
  netlist, SPEF and the constraints of both modes, from the ECO's database,
  under `build/views`; `make views-commit` copies the LEF and Liberty files
  into `views/`; `make check-liberty` compares the models with flat timing;
- `make own-checks`: floorplan, scan shift, four-state reset, clock,
  constant-register and Vt-mix checks; `make check-own-faults` shows each
  failing on a bad input;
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
  c1, `release.rst` for run c2, with `runs/release/`), the verdicts and worst paths (`runs/closure_signoff/`), the IR map
  (`ir_map.png`), and the leakage ECO's Vt mix and leakage
  (`runs/leakage_eco/`)

## Closed and open

Closed: the specification, the reference model and its cases, the full RTL
at four lanes, frozen at 6891464, the testbench with its mutants and
coverage (in CI), the constraints of both modes, and the routed engine with
setup, hold and slew met in both modes at every corner, no router marker,
DRC and LVS clean, IR drop under 1.4% (run c1; ir passes in run c2), a
designed `scan_en` tree, the ECO stage on the routed database (Vt swaps,
then new cells for timing, slew and load, with rerouting), the leakage ECO
with its own sign-off configuration, and the hand-off views.

Open:

- rtl ('tool:' row in `signoff/pending`): every reported difference comes
  through 104 FMA stage-2 bits that are constant 1 and that synthesis
  removes (proved constant by `make check-constant-registers`); the command
  pairs a removed constant-0 register but not a constant-1 one
  (`tests/cases/rtl_constant_register`). Every other RTL register now has a
  flip-flop of its own name;
- own clock check: skew 41.6 ps at SS against 40 ps in run c2 (35.8 ps with
  the tree of run c1); `make signoff` fails on it;
- release 1.0: not tagged, for the two items above;
- 3,438 hold buffers, 2,724 of them on scan SI hops; the chains are not
  ordered by the tree's leaf groups;
- three control mutants survive; by hand simulation none changes a port in
  any run (specification section 7.3); mutant 97's pipeline-depth argument
  is an assertion checked in every bench run (`make broadcast-check`);
- the RAMs have typical-only Liberty views, so every timing, power and
  drop figure that includes a RAM is an estimate.
