<!-- ========================================================================
     README.md: what Aoraki-LU is and where it stands
     ======================================================================== -->

# Aoraki-LU

Aoraki-LU is an FP32 LU panel-factorization engine for an HPC accelerator's
compute tile. It factors panels of up to 256 x 16 with partial pivoting in
left-looking Crout order, with four FMA lanes, eight SRAM macros and 61,729
placed standard cells, in ASAP7. Panels arrive and leave on 128-bit
valid/ready streams. One layout serves two speed bins, 800 MHz and 900 MHz.
It is closed at 1,111 ps, and a leakage ECO for each bin then trades the
slack of its own period for higher-Vt cells.

The layout of both bins is routed (run d1) with setup at SS +16.5 ps at
1,111 ps on extracted parasitics and hold at FF +2.0 ps, as read by the
flow's ECO stage before any repair. Neither bin is signed off yet: the
router left three markers, whose clearing is still under way, and the
leakage ECOs and sign-off have not run on run d1 (see Open). Release 1.0
(800 MHz, run c4) stays as it was released.

![Run d1 after detailed routing, by unit: the panel RAMs along the north edge, the column RAMs along the south, the lanes between them](runs/release_2_0/route_layout.png)

## Targets and results

The RTL is that of commit b0eb344. Release 1.0's figures come from run c4
(`runs/release.rst`, RTL of 0ddb51e). Run d1's come from the flow of commit
b0eb344 from a clean checkout (`runs/release_2_0.rst`), to its routed
database; its ECO stage, leakage ECOs and sign-off had not finished when
this README was written, and those rows say "not run". Both bins share run
d1's layout, so the 800 MHz and 900 MHz columns differ only after the
leakage ECO. Figures with a RAM in them rest on the RAMs' typical-only views
and are estimates.

| Target                              | Limit                 | 1.0, 800 MHz (run c4)        | 800 MHz (run d1)        | 900 MHz (run d1)        |
|-------------------------------------|-----------------------|------------------------------|-------------------------|-------------------------|
| period                              | 1,250 ps; 900 MHz bin 1,111 ps | 1,250 ps            | 1,250 ps                | 1,111 ps                |
| 256 x 16 panel, load to trailer     | 12,000 cycles         | 11,138                       | 11,138 (RTL)            | 11,138 (RTL)            |
| column turnaround                   | 24 cycles             | 14                           | 14 (RTL)                | 14 (RTL)                |
| bench runs, bit-exact to the model  | all pass              | 12 of 12, RTL and netlists   | 12 of 12 on the RTL; routed netlist in lockstep with the RTL, no difference in 411,866 cycles; gate simulation not run | same |
| mutants caught, all / control       | 26 of 30 / 14 of 20   | 30 of 30 / 17 of 20          | 28 of 30 / 17 of 20 (29 of 30 with the extra bench) | same |
| line / branch coverage              | 90% / 90%             | 99.6% / 99.5%                | 99.6% / 99.5%           | same                    |
| setup at SS, func                   | 0 ps                  | +67.1 ps; after the ECO +1.0 | closure not judged at 1,250 ps; ECO not run | closure +16.5 ps (flow's ECO stage, before repair); sign-off not run |
| hold, every corner                  | 0 ps                  | +3.4 ps; after the ECO +5.5  | not run                 | +2.0 ps at FF (flow)    |
| router markers                      | 0                     | 0                            | 3 after detailed routing, being cleared | same |
| rtl check (final netlist against RTL) | proved              | failed on the stitched netlist ('tool:' row) | passes on the routed netlist (6 of 6) | same |
| utilization (scan-inserted, placed) | 56% +/- 2%            | 55.3%                        | 57.0%                   | same                    |
| outline and pins                    | 1.0's die and pins    | 180.576 x 129.060 um         | same die; 284 of 284 pins as in `flow/pins.tsv` | same |
| SLVT share at closure               | at most 35%           | 12.9%                        | 16.3% (global route)    | same                    |
| RVT share after the leakage ECO     | at least 30%          | 82.5%                        | not run                 | not run                 |
| cells                               | 58,835 (1.0) at synthesis | 59,570 placed            | 61,153 at synthesis, 61,729 at global route | same |

## Releases

Each release is listed below with its commit, bins, sign-off verdicts and
run. The repository as received holds no release tag, so releases are
named by their commit. Release 1.0 stays buildable from commit d309bd8.

| Release | Commit  | Bins               | Verdicts                                           | Run |
|---------|---------|--------------------|----------------------------------------------------|-----|
| 1.0     | d309bd8 | 800 MHz (1,250 ps) | SIGNOFF OPEN for the closure and the leakage ECO (rtl open as a 'tool:' row) | c4 (`runs/release.rst`) |

Release 2.0 (both bins from run d1) is not made yet; see Open.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the reference model and regenerates the cases, runs the unit tests
of the FMA and the reciprocal, the checkers bound into the RTL over every
bench run and the pin file against the committed abstract, runs `signoff
run signoff/aoraki_lu.toml --only lock,design,bench,coverage,mutants`, takes
the design from RTL through detailed placement at 1,111 ps, runs `signoff
run --early` of both bins on the placed database and holds it to the
floorplan, pin and scan targets (`scripts/check_floorplan.py`). It takes
about 14 to 16 minutes on 15 cores.

Other targets:

- `make signoff`: the flow from RTL to GDS at 1,111 ps (about 2 h on 15
  cores, most of it in detailed routing), the leakage ECO and the views of
  each bin, then `signoff run` on the four configurations (both bins, on
  the closure's database and on each bin's ECO database) two at a time,
  then the own checks on both bins. It fails if any part fails.
  `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`;
- `make eco`, `make eco-900`: the leakage ECO (`eco/`) of each bin, with
  the Vt mix and leakage before and after under `build/eco/reports` and
  `build/eco_900/reports`;
- `make views`, `make views-900`: GDS, LEF, Liberty at SS, TT and FF (one
  session each), the netlist, SPEF and the constraints of both modes, from
  each bin's ECO database; `make views-commit` and `make views-commit-900`
  copy the LEF and Liberty files into `views/` and `views/900/`; `make
  check-liberty` compares the models with flat timing;
- `make own-checks`: floorplan and pins, scan shift, four-state reset,
  clock, constant-register and Vt-mix checks, and the final netlists in
  lockstep with the RTL (`scripts/rtl_lockstep.py`), on both bins; `make
  check-own-faults` shows each failing on a bad input;
- `make reciprocal-equiv`: the reciprocal proved equal to that of release
  1.0; `make unit-reciprocal-full`: the reciprocal over every fraction;
- `make synth`, `make place`, `make cts`, `make route`, `make gds`, `make
  bench`, `make unit`, `make bound-checks`, `make power-sources`, `make
  picture`.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with slang, sby with
yices, Verilator, Icarus Verilog, KLayout and Python 3 (standard library
only).

## Documents

- `doc/specification.rst`: function, arithmetic, architecture and the
  corrected size plan, schedule, timing of both bins, floorplan, power grid,
  clocking, reset, scan, Vt plan and leakage ECO, verification and the RTL
  freeze
- `doc/interface.rst`: ports, packets, status and reset as seen outside
- `doc/integration.rst`: notes for the compute tile, with the pin table
- `doc/design_review.rst`: review findings and what covers each
- `runs/`: the run table (`runs.csv`), the sign-off figures
  (`signoff.csv`), and a record of each deciding run: `trial_1111.rst`
  (release 1.0 at 1,111 ps), `release_2_0.rst` with `runs/release_2_0/`
  (run d1), `release.rst` with `runs/release/` (run c4, release 1.0),
  `run_c2.rst` and `closure.rst` for the earlier runs

## Closed and open

Closed: the specification, the reference model and its cases, the full
RTL at four lanes, the testbench with its mutants and coverage (in CI), the
constraints of both modes and both bins, and release 1.0 (commit d309bd8,
not signed off). For the speed grade: the pins of 1.0 fixed in
`flow/pins.tsv` and held by the floorplan check (a floorplan of 1.0's
netlist rebuilt with it gives the committed LEF's 284 pins unchanged); the
trial of 1.0 at 1,111 ps with the slack by path class
(`runs/trial_1111.rst`); fixes at the cause in the RTL with every cycle
kept (radix-16 reciprocal step, proved equal to 1.0's; lowest-slot search of
both masks; ingress gates without decode); the assertion-only registers
moved into checkers bound from the testbench; the period as a variable of
the mode, a leakage ECO, views and sign-off configuration for each bin, and
`make signoff` over all four configurations and both bins' own checks; run
d1 routed at 1,111 ps with setup met on extracted parasitics; the rtl check
passing on run d1's netlist, so the pending list is empty; CI (`.ci/run` on
a clean clone of dbf452f with an empty HOME: 13 min 29 s, pass).

Open:

- run d1's ECO stage: the router left three M2 spacing markers on two clock
  leaf nets, and the stage's reroute stopped on DRT-1231 at a scan input 60
  um away; with the wires beside that pin cleared it was still running, at
  6,214 markers after its first pass, when this README was written
  (`runs/release_2_0.rst`, section 3);
- the leakage ECO of each bin, the views of each bin, sign-off of the four
  configurations and the own checks on both bins have not run on run d1;
  release 2.0 waits for them;
- mutant 1 of the draw (`lower_lowest[45]` stuck at 0) cannot be reached:
  at most 16 pivot steps a panel keep the lowest set bit of `lower_mask` at
  or below bit 16 (argued in specification section 7.3, not proved). The
  search over the upper bits of that mask is logic that no input reaches,
  left as it is;
- three control mutants survive as in 1.0; by hand simulation none changes a
  port in any run (specification section 7.3);
- the RAMs have typical-only Liberty views, so every timing, power and drop
  figure that includes a RAM is an estimate.
