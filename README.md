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

Release 2.0 (commit f9615af, run d1) signs off both bins from that one
layout: the four sign-off configurations, the closure and the leakage ECO
of each bin, end with SIGNOFF PASS, and the own checks pass on both bins.
Release 1.0 (800 MHz only, run c4, commit d309bd8) stays buildable from
its commit.

Release 2.1 is in progress on main and is not yet built. It keeps 6 ps of
hold beyond the uncertainty for flat timing at the tile, routes the clock
tree without breaking its own spacing rule, obstructs the whole outline in
the abstract, and has a bench that meets the mutant bars on other draws.
Run e1 (`runs/run_e1.rst`) routed the new layout with no router marker, but
its routed stage stopped in the router while adding hold buffers. The stage
now mends hold with Vt swaps that include the launching register. On run
e1's routed database (trial t1-eco3) that gave sign-off hold of +6.8 ps at
FF and setup of +36.7 ps at SS at 1,111 ps, with no router marker. `make
signoff` has not yet run at that commit, so the figures, views and
verdicts below are those of release 2.0.

![Run d1 after detailed routing, by unit: the panel RAMs along the north edge, the column RAMs along the south, the lanes between them](runs/release_2_0/route_layout.png)

## Targets and results

The table below compares each bin of release 2.0 with release 1.0. Release
2.0's figures come from run d1 (`runs/release_2_0.rst`): the flow of commit
e6d3b85 at 1,111 ps, the leakage ECO of each bin and sign-off at commit
089d106. `make signoff` at commit 7e2beea ran every stage again on run
d1's build folder and gave the same databases and verdicts
(`runs/release_2_0.rst`, section 9). Release 1.0's come from run c4
(`runs/release.rst`). Both bins
share run d1's layout, so their closure figures are the same except for the
period. Figures with a RAM in them rest on the RAMs' typical-only views and
are estimates. `doc/generated/bin_figures.rst` has the full set by mode and
corner.

| Target                              | Limit                 | 1.0, 800 MHz (run c4)        | 800 MHz (run d1)        | 900 MHz (run d1)        |
|-------------------------------------|-----------------------|------------------------------|-------------------------|-------------------------|
| period                              | 1,250 ps; 900 MHz bin 1,111 ps | 1,250 ps            | 1,250 ps                | 1,111 ps                |
| sign-off, closure / leakage ECO     | SIGNOFF PASS          | OPEN / OPEN (rtl, 'tool:' row) | PASS / PASS           | PASS / PASS             |
| 256 x 16 panel, load to trailer     | 12,000 cycles         | 11,138                       | 11,138                  | 11,138                  |
| column turnaround                   | 24 cycles             | 14                           | 14                      | 14                      |
| bench runs, bit-exact to the model  | all pass              | 12 of 12, RTL and netlists   | 12 of 12 on the RTL and both final netlists; lockstep with the RTL, no difference in 411,866 cycles | same |
| mutants caught, all / control       | 26 of 30 / 14 of 20   | 30 of 30 / 17 of 20          | 28 of 30 / 17 of 20 (29 of 30 with the extra bench) | same |
| line / branch coverage              | 90% / 90%             | 99.6% / 99.5%                | 99.6% / 99.5%           | same                    |
| setup at SS, func, closure / ECO    | 0 ps                  | +67.1 / +1.0 ps              | +155.5 / +1.3 ps        | +16.5 / +1.1 ps         |
| hold, every corner, closure / ECO   | 0 ps                  | +3.4 / +5.5 ps               | +0.7 / +3.1 ps (FF)     | +0.7 / +3.1 ps (FF)     |
| rtl check (final netlist against RTL) | proved              | failed on the stitched netlist ('tool:' row) | passes (6 of 6) | passes (6 of 6) |
| router markers at sign-off          | 0                     | 0                            | 0                       | 0                       |
| utilization (scan-inserted, placed) | 56% +/- 2%            | 55.3%                        | 57.0%                   | same                    |
| outline and pins                    | 1.0's die and pins    | 180.576 x 129.060 um         | same die; 284 of 284 pins as in `flow/pins.tsv` | same |
| SLVT share at closure               | at most 35%           | 12.9%                        | 16.3%                   | same                    |
| RVT share after the leakage ECO     | at least 30%          | 82.5%                        | 83.4%                   | 82.1%                   |
| leakage at SS / TT, after the ECO   | as low as the slack allows | 1.411 / 1.072 mW        | 1.396 / 1.069 mW        | 1.410 / 1.071 mW        |
| workload power at SS (estimate)     |                       | 61.3 mW                      | 61.3 mW                 | 66.2 mW                 |
| static IR drop, VDD / VSS           | 3%                    | 1.10% / 1.31%                | 1.10% / 1.39%           | 1.20% / 1.55%           |
| clock insertion / skew at SS        | 300 ps / 40 ps        | 262.0 / 35.6 ps              | 273.2 / 35.4 ps         | 273.2 / 35.4 ps         |
| placed cells                        |                       | 59,570                       | 61,729                  | 61,729                  |

## Releases

Each release is listed below with its commit, bins, sign-off verdicts and
run. The repository as received holds no release tag, so releases are
named by their commit.

| Release | Commit  | Bins               | Verdicts                                           | Run |
|---------|---------|--------------------|----------------------------------------------------|-----|
| 1.0     | d309bd8 | 800 MHz (1,250 ps) | SIGNOFF OPEN for the closure and the leakage ECO (rtl open as a 'tool:' row) | c4 (`runs/release.rst`) |
| 2.0     | f9615af | 800 MHz (1,250 ps) and 900 MHz (1,111 ps) | SIGNOFF PASS for all four configurations | d1 (`runs/release_2_0.rst`) |

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the reference model and regenerates the cases, runs the unit tests
of the FMA and the reciprocal, the checkers bound into the RTL over every
bench run and the four seeded cases without stalls, the pin file against the committed abstract and the stage hash
files and the stage locks under four makes at once, the port reset proof
and its fault, runs `signoff
run signoff/aoraki_lu.toml --only lock,design,bench,coverage,mutants`, takes
the design from RTL through detailed placement at 1,111 ps, runs `signoff
run --early` of both bins on the placed database and holds it to the
floorplan, pin and scan targets (`scripts/check_floorplan.py`). It takes
about 11 to 16 minutes on 15 cores.

Other targets:

- `make signoff`: the flow from RTL to GDS at 1,111 ps (about 3 h on 15
  cores for the whole target, an hour of it in detailed routing), the leakage ECO and the views of
  each bin, then `signoff run` on the four configurations (both bins, on
  the closure's database and on each bin's ECO database) two at a time,
  then the own checks on both bins. It fails if any part fails.
  `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. It has not yet run
  whole at the present commit (`runs/run_e1.rst`); release 2.0 builds from
  f9615af;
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
  and corner against release 1.0 (`scripts/bin_figures.py`)
- `runs/`: the run table (`runs.csv`), the sign-off figures
  (`signoff.csv`; release 1.0's in `release/signoff_1_0.csv`), and a
  record of each deciding run: `trial_1111.rst`
  (release 1.0 at 1,111 ps), `release_2_0.rst` with `runs/release_2_0/`
  (run d1), `run_e1.rst` with `runs/run_e1/` (toward release 2.1),
  `mutants_control.rst` (survivors of the mutant draws by seed),
  `release.rst` with `runs/release/` (run c4, release 1.0),
  `run_c2.rst` and `closure.rst` for the earlier runs

## Closed and open

Closed: the specification, the reference model and its cases, the full
RTL at four lanes, the testbench with its mutants and coverage (in CI), the
constraints of both modes and both bins, release 1.0 (commit d309bd8) and
release 2.0 (both bins signed off from run d1). For the speed grade: the
pins of 1.0 fixed in `flow/pins.tsv` and held by the floorplan check; the
trial of 1.0 at 1,111 ps with the slack by path class
(`runs/trial_1111.rst`); fixes at the cause in the RTL with every cycle kept
(radix-16 reciprocal step, proved equal to 1.0's; lowest-slot search of
both masks; ingress gates without decode); the assertion-only registers
moved into checkers bound from the testbench; the period as a variable of
the mode, a leakage ECO, views and sign-off configuration for each bin;
the ECO stage's fresh check of the router's markers; the rtl check passing
on run d1's netlists, so the pending list is empty; the release bars
(`signoff run --release`) passed on both bins' ECO databases; CI
(`.ci/run` on a clean clone with an empty HOME: 7ff637a in 15 min 46 s,
476885d in 12 min 12 s and 7e2beea in 10 min 43 s, all pass); `make
signoff` in a clean clone of 7ff637a (185 min, exit 0, every configuration
SIGNOFF PASS, own checks passed, databases byte-equal to run d1's,
`runs/release_2_0/clean_signoff.txt`); stage hash files that two makes at
once no longer garble (`make check-stage-hash`, in CI), and `make signoff`
at 7e2beea on run d1's build folder (167 min, exit 0, every configuration
SIGNOFF PASS, databases byte-equal to run d1's). Toward release 2.1 (run
e1, `runs/run_e1.rst`): the free leaf clock nets keep the default spacing
instead of inheriting the root's double spacing, and detailed routing ends
with no router marker, the rule's spacing counted; each flow stage and each
ECO, view and GDS step holds a lock, so a second make waits and then skips
it (`make check-stage-hash`, in CI, with faults); the abstract's
obstruction covers the whole outline in the next views; the mutants check
passes both bars on the default draw and on seeds 11 to 16 (all 26 to 29
of 30, control 15 to 19 of 20, on 6fe251e); the four new cases, which the bench
runs only with stalls, also run without stalls within the cycle bound in
`make bound-checks` (in CI) and `make ram-access-check`; CI on
a clean clone passed on 6fe251e in 14 min 47 s and on 19268d1 in 11 min 25 s.

Open:

- release 2.1 is not built. The hold allowance (6 ps beyond the uncertainty
  for flat timing) is a goal of the four configurations and is met on the
  closure of trial t1-eco3 (+6.8 ps at FF), but no full sign-off, leakage
  ECO sign-off, view or clean-clone run of it exists yet. The router's rerun
  of a routed database still stops with DRT-1231 at untouched pins (runs d1
  and e1, trial t1-eco2), so the routed stage adds cells only below 7 ps,
  and a layout that needs them would meet that stop again;
- release 2.0's hold at FF is +0.7 ps on the closure (port `scan_in[0]` into
  a lane's column register) and +3.1 ps on the ECO databases that ship;
  its abstract ends 0.517 um short of the north edge, a strip with none of
  the block's shapes (`doc/integration.rst`, section 1);
- the engine takes 103 cycles for two-column panels of 17 to 20 rows,
  against the interface's bound of 101.58 (`make bound-width-two`, kept out
  of the bench runs); heights 22 to 24, 33 to 36 and 49 to 52 were also seen
  over it. A fix needs the RTL or the bound to change;
- survivors remain in every draw (`runs/mutants_control.rst`): seed 12's
  mutant 11 is proved equivalent, seven fail only the RAM access checker,
  which the sign-off bench may not bind, one (seed 12's mutant 15) could be
  reached by a case not yet written, and the others have written reasons,
  not proofs;
- a make that waited for a step whose run failed after writing part of its
  output takes that output as made;
- the RAMs have typical-only Liberty views, so every timing, power and drop
  figure that includes a RAM is an estimate.
