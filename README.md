<!-- ========================================================================
     README.md: what Aoraki-LU is and where it stands
     ======================================================================== -->

# Aoraki-LU

Aoraki-LU is an FP32 LU panel-factorization engine for an HPC accelerator's
compute tile. It factors panels of up to 256 x 16 with partial pivoting in
left-looking Crout order, with four FMA lanes, eight SRAM macros and 61,731
placed standard cells, in ASAP7. Panels arrive and leave on 128-bit
valid/ready streams. One layout serves two speed bins, 800 MHz and 900 MHz.
It is closed at 1,111 ps, and a leakage ECO for each bin then trades the
slack of its own period for higher-Vt cells.

Release 2.1 (commit c9a71f1, run f2) signs off both bins from one layout
that keeps 6 ps of hold beyond the uncertainty for flat timing at the
tile, in both modes, at every corner and on the closure and both leakage
ECO databases. Its detailed route ends with no router marker, the clock
tree's own spacing rule counted, and its abstract obstructs the whole
outline. `make signoff` from a clean checkout ends with the four sign-off
configurations at SIGNOFF PASS and every own check passed on both bins.
Release 2.0 (commit f9615af, run d1) and release 1.0 (800 MHz only, run
c4, commit d309bd8) stay buildable from their commits.

![Run f2's final database, by unit: the panel RAMs along the north edge, the column RAMs along the south, the lanes between them](runs/release_2_1/final_layout.png)

## Targets and results

The table below compares each bin of release 2.1 with release 2.0. Release
2.1's figures come from run f2 (`runs/release_2_1.rst`), `make signoff` in
a clean clone of commit 7bc35bd moved forward to c9a71f1, whose databases
are byte-equal to those of run f1 (a clean clone of ecb1ff0). Release 2.0's come from run d1
(`runs/release_2_0.rst`), and release 1.0's are in `runs/release.rst`. Both
bins of a release share one layout, so their closure figures differ only
in the period. Figures with a RAM in them rest on the RAMs' typical-only
views and are estimates. `doc/generated/bin_figures.rst` has the full set
by mode and corner.

| Target                              | Limit                 | 2.1, 800 MHz (run f2)   | 2.1, 900 MHz (run f2)   | 2.0, 800 MHz (run d1)   | 2.0, 900 MHz (run d1)   |
|-------------------------------------|-----------------------|-------------------------|-------------------------|-------------------------|-------------------------|
| period                              | 1,250 ps; 900 MHz bin 1,111 ps | 1,250 ps       | 1,111 ps                | 1,250 ps                | 1,111 ps                |
| sign-off, closure / leakage ECO     | SIGNOFF PASS          | PASS / PASS             | PASS / PASS             | PASS / PASS             | PASS / PASS             |
| 256 x 16 panel, load to trailer     | 12,000 cycles         | 11,138                  | 11,138                  | 11,138                  | 11,138                  |
| every panel within N(h, w), no stall | interface, section 4.4 | missed at 17 to 20 x 2 (103 cycles against 101.58) | same | same | same |
| column turnaround                   | 24 cycles             | 14                      | 14                      | 14                      | 14                      |
| bench runs, bit-exact to the model  | all pass              | 12 of 12 on the RTL and both final netlists; lockstep with the RTL | same | 12 of 12; lockstep with the RTL | same |
| mutants caught, all / control       | 26 of 30 / 14 of 20   | 29 of 30 / 18 of 20     | same                    | 28 of 30 / 17 of 20     | same                    |
| mutants by draw, seeds 11 to 16     | each 26 of 30 / 14 of 20 | all pass: 26 to 29 / 15 to 19 | same         | seeds 11, 12, 13 and 15 fail: 25, 24, 25 and 23 of 30; control 15 to 18 | same |
| line / branch coverage              | 90% / 90%             | 99.6% / 99.5%           | same                    | 99.6% / 99.5%           | same                    |
| setup at SS, func, closure / ECO    | 0 ps                  | +175.7 / +1.3 ps        | +36.7 / +1.0 ps         | +155.5 / +1.3 ps        | +16.5 / +1.1 ps         |
| hold, every corner and mode, closure / ECO | 0 ps           | +6.8 / +6.8 ps (FF)     | +6.8 / +6.8 ps (FF)     | +0.7 / +3.1 ps (FF)     | +0.7 / +3.1 ps (FF)     |
| hold allowance for flat timing (goal `hold_slack_ns`) | at least 6 ps | met | met              | not met, no goal        | not met, no goal        |
| hold repair after routing           |                       | 70 Vt swaps, 0 buffers  | same                    | 0 swaps, 0 buffers      | same                    |
| rtl check (final netlist against RTL) | proved              | passes (6 of 6)         | passes (6 of 6)         | passes (6 of 6)         | passes (6 of 6)         |
| router markers at sign-off          | 0                     | 0                       | 0                       | 0                       | 0                       |
| router markers after detailed routing, clock rule counted | 0 | 0             | 0                       | 3 (M2, clock leaf nets) | 3                       |
| abstract obstruction                | the whole outline     | 180.576 x 129.060 um    | same                    | 0.517 um strip open along the north edge | same |
| utilization (scan-inserted, placed) | 56% +/- 2%            | 57.0%                   | same                    | 57.0%                   | same                    |
| outline and pins                    | 1.0's die and pins    | 180.576 x 129.060 um; 284 of 284 pins as in `flow/pins.tsv` | same | same | same |
| SLVT share at closure               | at most 35%           | 16.3%                   | same                    | 16.3%                   | same                    |
| RVT share after the leakage ECO     | at least 30%          | 83.7%                   | 82.2%                   | 83.4%                   | 82.1%                   |
| leakage at SS / TT, after the ECO   | as low as the slack allows | 1.394 / 1.069 mW   | 1.408 / 1.071 mW        | 1.396 / 1.069 mW        | 1.410 / 1.071 mW        |
| workload power at SS (estimate)     |                       | 61.3 mW                 | 66.2 mW                 | 61.3 mW                 | 66.2 mW                 |
| static IR drop, VDD / VSS           | 3%                    | 1.10% / 1.40%           | 1.20% / 1.56%           | 1.10% / 1.39%           | 1.20% / 1.55%           |
| clock insertion / skew at SS        | 300 ps / 40 ps        | 274.6 / 35.8 ps         | 274.6 / 35.8 ps         | 273.2 / 35.4 ps         | 273.2 / 35.4 ps         |
| placed cells                        |                       | 61,731                  | 61,731                  | 61,729                  | 61,729                  |

The mutants by draw ran on commit 6fe251e, whose bench and RTL are those
of release 2.1 (`runs/run_e1/mutant_draws.txt`), and on 21949eb for
release 2.0 (`runs/release_2_1/mutant_draws_2_0.txt`). The cycle-bound miss of two-column panels is the same in
every release (`runs/width_two_bound.rst`).

## Releases

Each release is listed below with its commit, bins, sign-off verdicts and
run. The repository as received holds no release tag, so releases are
named by their commit.

| Release | Commit  | Bins               | Verdicts                                           | Run |
|---------|---------|--------------------|----------------------------------------------------|-----|
| 1.0     | d309bd8 | 800 MHz (1,250 ps) | SIGNOFF OPEN for the closure and the leakage ECO (rtl open as a 'tool:' row) | c4 (`runs/release.rst`) |
| 2.0     | f9615af | 800 MHz (1,250 ps) and 900 MHz (1,111 ps) | SIGNOFF PASS for all four configurations | d1 (`runs/release_2_0.rst`) |
| 2.1     | c9a71f1 | 800 MHz (1,250 ps) and 900 MHz (1,111 ps) | SIGNOFF PASS for all four configurations, hold goal included | f2 (`runs/release_2_1.rst`) |

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the reference model and regenerates the cases, runs the unit tests
of the FMA and the reciprocal, the checkers bound into the RTL over every
bench run and the four seeded cases without stalls, the pin file against
the committed abstract, the stage hash files and the stage locks under four
makes at once, the port reset proof and its fault, runs `signoff run
signoff/aoraki_lu.toml --only lock,design,bench,coverage,mutants`, takes
the design from RTL through detailed placement at 1,111 ps, runs `signoff
run --early` of both bins on the placed database and holds it to the
floorplan, pin and scan targets (`scripts/check_floorplan.py`). It takes
about 11 to 16 minutes on 15 cores.

Other targets:

- `make signoff`: the flow from RTL to GDS at 1,111 ps, the leakage ECO
  and the views of each bin, then `signoff run` on the four configurations
  (both bins, on the closure's database and on each bin's ECO database) two
  at a time, then the own checks on both bins. It fails if any part fails,
  and takes about 2 h 40 min on 15 cores, 41 min of it in detailed
  routing. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`;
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
- `make mutant-proofs`: the egress port reset equal without its first
  stage, under resets of four cycles (sby); `make ram-access-check`: RAM
  pin rules that need more than one RAM, over every bench run, outside the
  sign-off bench; `make bound-width-two`: two-column panels against the
  interface's cycle bound, a listed miss that fails today;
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
- `doc/generated/bin_figures.rst`: sign-off figures of both bins by mode
  and corner, release 2.1 against release 2.0 (`scripts/bin_figures.py`)
- `runs/`: the run table (`runs.csv`), the sign-off figures
  (`signoff.csv`; release 1.0's in `release/signoff_1_0.csv`), and a
  record of each deciding run: `release_2_1.rst` with `runs/release_2_1/`
  (runs f1 and f2, release 2.1), `run_e1.rst` with `runs/run_e1/` (the
  first runs toward 2.1), `width_two_bound.rst` (the cycle-bound miss of
  two-column panels), `trial_1111.rst`
  (release 1.0 at 1,111 ps), `release_2_0.rst` with `runs/release_2_0/`
  (run d1),
  `mutants_control.rst` (survivors of the mutant draws by seed),
  `release.rst` with `runs/release/` (run c4, release 1.0),
  `run_c2.rst` and `closure.rst` for the earlier runs

## Closed and open

Closed: the specification, the reference model and its cases, the full
RTL at four lanes, the testbench with its mutants and coverage (in CI), the
constraints of both modes and both bins, release 1.0 (commit d309bd8),
release 2.0 (commit f9615af, both bins signed off from run d1) and release
2.1 (commit c9a71f1, run f2). The earlier steps are recorded in
`runs/release.rst`, `runs/trial_1111.rst` and `runs/release_2_0.rst`.
Release 2.1 closes these items:

- hold allowance: the routed stage mends hold with Vt swaps, the launching
  register included, to 9 ps at FF and SS, and adds cells only below 7 ps.
  Run f2 needed 70 swaps and no cell, and sign-off reads +6.8 ps at FF on
  the closure and on both leakage ECO databases, against the goal of 6 ps
  in all four configurations. The integration notes state the allowance;
- clock spacing rule: the free leaf clock nets keep the default spacing
  instead of inheriting the root's double spacing from `insert_buffer`, and
  detailed routing ends with no router marker, the rule counted;
- abstract: the LEF obstruction covers the whole outline
  (`views/aoraki_lu.lef`, `views/900/aoraki_lu.lef`);
- bench on other draws: the mutants check passes both bars on the default
  draw and on seeds 11 to 16 (all 26 to 29 of 30, control 15 to 19 of 20,
  on 6fe251e); the four new cases, which the bench runs only with stalls,
  also run without stalls within the cycle bound in `make bound-checks` (in
  CI) and `make ram-access-check`;
- one make per stage: each flow stage and each ECO, view and GDS step holds
  a lock, so a second make waits and then skips it (`make
  check-stage-hash`, in CI, with faults);
- the four-state check's RTL half, which the RAM models' assertions had
  broken since 6fe251e, passes again (commit c9a71f1);
- `make signoff` in a clean clone: run f1 at ecb1ff0 (160 min; the closure
  configurations passed, and the ECO configurations failed only the views'
  rebuild check, since the views of 2.0 were still committed) and run f2
  (167 min, exit 0, every configuration SIGNOFF PASS, own checks passed) in a clean clone of 7bc35bd, with the views committed, moved
  forward to c9a71f1 before its own checks (`runs/release_2_1.rst`);
- CI (`.ci/run` on a clean clone with an empty HOME) passed on c9a71f1 in
  13 min 24 s; later commits change only records and documents.

Open:

- the router's rerun of a routed database stops with DRT-1231 at untouched
  pins (runs d1 and e1, trials t1-eco2 and t2). Trial t2 also cleared the
  nets of the named pins: the router then passed those pins but stopped at
  two others. A layout that needs new cells after routing would meet this
  stop, so the routed stage adds cells only below 7 ps of hold;
- the engine takes 103 cycles for two-column panels of 17 to 20 rows,
  against the interface's bound of 101.58 (`make bound-width-two`, kept out
  of the bench runs), and heights 22 to 24, 33 to 36 and 49 to 52 also
  exceed it. The cause and a proposed sequencer patch, simulated only, are
  in `runs/width_two_bound.rst`. A fix changes the RTL or the interface;
- survivors remain in every draw (`runs/mutants_control.rst`): seed 12's
  mutant 11 is proved equivalent, seven fail only the RAM access checker,
  which the sign-off bench may not bind, one (seed 12's mutant 15) could be
  reached by a case not yet written, and the others have written reasons,
  not proofs;
- a make that waited for a step whose run failed after writing part of its
  output takes that output as made;
- the RAMs have typical-only Liberty views, so every timing, power and drop
  figure that includes a RAM is an estimate.
