<!-- ========================================================================
     README.md: what Aoraki-LU is and where it stands
     ======================================================================== -->

# Aoraki-LU

Aoraki-LU is an FP32 LU panel-factorization engine for an HPC accelerator's
compute tile. It factors panels of up to 256 x 16 with partial pivoting in
left-looking Crout order, with four FMA lanes, eight SRAM macros and 61,841
placed standard cells, in ASAP7. Panels arrive and leave on 128-bit
valid/ready streams. One layout serves two speed bins, 800 MHz and 900 MHz.
It is closed at 1,111 ps, and a leakage ECO for each bin then trades the
slack of its own period for higher-Vt cells.

Release 2.3 (run j1) mends two faults of release 2.2 in one change. At
two lanes a panel start now clears the pair register of the column-0 load
candidates, so a panel dropped on a column-0 beat no longer leaves its
largest word as the next panel's pivot; the four-lane design is proven
unchanged, so the layout keeps every cell. Mode shift now times `scan_en`
as an input with the 2.5 ns budget instead of holding it at 1, so the paths
through the `scan_en` tree to 8,440 SE pins and clock-gate test enables get
setup and hold checks at every corner, in sign-off, in both leakage ECOs and
in the hand-off shift constraints. Run j1 is one `make signoff` from an
empty build folder: it rebuilt release 2.1's layout from RTL, the
functional ECO of release 2.2, both leakage ECOs and the views, and all four
sign-off configurations reached SIGNOFF PASS.

Release 2.2 (commit 7511cf6, run h2) corrected the sequencer so that every
panel shape meets the interface's cycle bound N(h, w), carried into
release 2.1's layout as a functional ECO: 433 cells added, 323 removed,
none of release 2.1's cells moved, and only the nets whose pins changed and
322 named nets routed again, with every other net's wires and vias held by
sign-off's `[frozen]`. Release 2.1 (commit c9a71f1, run f2), release 2.0
(commit f9615af, run d1) and release 1.0 (800 MHz only, run c4, commit
d309bd8) stay buildable from their commits, and so does run g1's form of
the ECO, which routes every net again (`make feco FECO_ROUTE=all`).

![Run h1's final database (rebuilt by runs h2 and j1, the picture byte-equal), by unit, with the functional ECO's cells in black: the panel RAMs along the north edge, the column RAMs along the south, the lanes between them](runs/release_2_2/h1/final_layout.png)

## Targets and results

The table below compares each bin of release 2.3 (run j1, make signoff
from an empty build folder, sign-off at commit 529d32d,
`runs/release_2_3.rst`) with release 2.2 (run h2 at commit 7511cf6,
`runs/release_2_2.rst`). Both bins of a release share one layout, so
their closure figures differ only in the period. Release 2.3 has release
2.2's cells, wires and views (LEF and Liberty byte-equal), so its figures
are those of 2.2 but for the rows on the two-lane drops and on `scan_en`.
Figures with a RAM in them rest on the RAMs' typical-only views and are
estimates. `doc/generated/bin_figures_2_3.rst` holds the full set by mode
and corner, release 2.3 (run j1) beside 2.2 (run h2).

| Target | Limit | 2.3, 800 MHz | 2.3, 900 MHz | 2.2, 800 MHz | 2.2, 900 MHz |
|---|---|---|---|---|---|
| period | 1,250 ps; 900 MHz bin 1,111 ps | 1,250 ps | 1,111 ps | 1,250 ps | 1,111 ps |
| sign-off, closure / leakage ECO | SIGNOFF PASS | PASS / PASS | PASS / PASS | PASS / PASS | PASS / PASS |
| `scan_en` in mode shift: endpoints timed | every SE pin and clock-gate test enable | 8,440 | 8,440 | 0 (held at 1) | 0 (held at 1) |
| `scan_en` in mode shift: setup at SS / hold at FF, after the ECO | 0 ps | +6,786.1 / +121.5 ps | +6,786.1 / +127.9 ps | not timed | not timed |
| two lanes: a panel dropped at each beat of column 0, then a good panel | bit-exact to the model | 13 of 13 (`make lanes-two-drops`) | same | fails at the first drop | same |
| four-lane design against release 2.2's RTL | unchanged | proved equivalent (`make lane-four-equiv`) | same | | |
| panel shapes within N(h, w), no stall | all 3,976 | 3,976 | same | 3,976 | same |
| least margin to N(h, w) | at least 0 | 0.58 cycles (17 to 20 x 2) | same | 0.58 cycles | same |
| 256 x 16 panel, load to trailer, four lanes | 12,000 cycles | 10,993 to 11,138 | same | same | same |
| column turnaround | 24 cycles | 14 | 14 | 14 | 14 |
| bench runs, bit-exact to the model | all pass | 12 of 12; three final netlists in lockstep with the RTL over 108 runs | same | 12 of 12; lockstep over 102 runs | same |
| mutants caught, all / control (default draw) | 26 of 30 / 14 of 20 | 28 of 30 / 18 of 20 | same | 28 of 30 / 18 of 20 | same |
| mutants by draw | each 26 of 30 / 14 of 20 | not drawn again | | seeds 20 to 29: 8 pass; 20 and 27 fail with 25 of 30 | same |
| line / branch coverage | 90% / 90% | 99.6% / 99.5% | same | 99.6% / 99.5% | same |
| setup at SS, func, closure / ECO | 0 ps | +169.1 / +1.3 ps | +30.1 / +1.0 ps | +169.1 / +1.3 ps | +30.1 / +1.0 ps |
| hold, every corner and mode, closure / ECO | 0 ps | +7.3 / +7.3 ps (FF) | +7.3 / +7.3 ps (FF) | +7.3 / +7.3 ps (FF) | +7.3 / +7.3 ps (FF) |
| hold allowance (goal `hold_slack_ns`) | at least 6 ps | met | met | met | met |
| functional ECO of 2.2: cells added / removed / moved | only the fix's cells | 433 / 323 / 0 (13 Vt swaps) | same | 433 / 323 / 0 | same |
| functional ECO of 2.2: nets rerouted | only those it names | 1,178 as sign-off counts, each named by the ECO; every other net's wires and vias held by `[frozen]` | same | 1,178 | same |
| equiv / rtl check | proved | pass / pass | pass / pass | pass / pass | pass / pass |
| router markers at sign-off | 0 | 0 | 0 | 0 | 0 |
| outline and pins | 1.0's die and pins | 180.576 x 129.060 um; 284 of 284 pins | same | same | same |
| RVT share after the leakage ECO | at least 30% | 83.7% | 82.1% | 83.7% | 82.1% |
| SLVT share after the leakage ECO | at most 35% | 0.5% | 0.8% | 0.5% | 0.8% |
| leakage at SS / TT, after the ECO | as low as the slack allows | 1.394 / 1.069 mW | 1.410 / 1.071 mW | 1.394 / 1.069 mW | 1.410 / 1.071 mW |
| workload power at SS (estimate) | | 61.3 mW | 66.2 mW | 61.3 mW | 66.2 mW |
| static IR drop, worst rail | 3% | 1.40% | 1.56% | 1.40% | 1.56% |
| placed cells | | 61,841 | 61,841 | 61,841 | 61,841 |

The shape figures come from the every-shape run (`runs/every_shape.rst`,
one panel a shape) and the data sweep of the tightest shapes
(`runs/worst_data.rst`). The mutants by draw ran on commit 6fe251e, whose
bench and RTL are those of release 2.1 (`runs/run_e1/mutant_draws.txt`),
and on 21949eb for release 2.0 (`runs/release_2_1/mutant_draws_2_0.txt`).
Release 2.2's draws ran on commit bd3b017, whose bench and RTL are those of
release 2.2 (`runs/release_2_2/mutant_draws.txt`).

## Releases

Each release is listed below with its commit, bins, sign-off verdicts and
run. The repository as received holds no release tag, so releases are
named by their commit.

| Release | Commit  | Bins               | Verdicts                                           | Run |
|---------|---------|--------------------|----------------------------------------------------|-----|
| 1.0     | d309bd8 | 800 MHz (1,250 ps) | SIGNOFF OPEN for the closure and the leakage ECO (rtl open as a 'tool:' row) | c4 (`runs/release.rst`) |
| 2.0     | f9615af | 800 MHz (1,250 ps) and 900 MHz (1,111 ps) | SIGNOFF PASS for all four configurations | d1 (`runs/release_2_0.rst`) |
| 2.1     | c9a71f1 | 800 MHz (1,250 ps) and 900 MHz (1,111 ps) | SIGNOFF PASS for all four configurations, hold goal included | f2 (`runs/release_2_1.rst`) |
| 2.2     | 7511cf6 | 800 MHz (1,250 ps) and 900 MHz (1,111 ps) | SIGNOFF PASS for all four configurations, hold goal and `[frozen]` (wires included) included | h2 (`runs/release_2_2.rst`) |
| 2.3     | 529d32d | 800 MHz (1,250 ps) and 900 MHz (1,111 ps) | SIGNOFF PASS for all four configurations, hold goal and `[frozen]` included, `scan_en` timed in mode shift | j1 (`runs/release_2_3.rst`) |

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the reference model and regenerates the cases, runs the unit tests
of the FMA and the reciprocal, the checkers bound into the RTL over every
bench run and the four seeded cases without stalls, every panel shape
against the cycle bound and the slowest panels of the tightest shapes, the
pin file against the committed abstract, the stage hash files and the stage
locks under four makes at once and under a failing run, the mutant proofs
and their faults, the panels dropped in column 0 at two and four lanes
and the four-lane equivalence of the lane RTL, each with its fault, runs
`signoff run signoff/aoraki_lu.toml --only lock,design,bench,coverage,mutants`,
takes the design from RTL through
detailed placement at 1,111 ps, runs `signoff run --early` of both bins on
the placed database and holds it to the floorplan, pin and scan targets
(`scripts/check_floorplan.py`). It takes about 20 minutes on 15 cores.

Other targets:

- `make signoff`: release 2.1's flow from RTL to GDS at 1,111 ps, the
  functional ECO of release 2.2, the leakage ECO and the views of each
  bin, then `signoff run` on the four configurations (both bins, on the
  patched closure and on each bin's ECO database) two at a time, then the
  own checks on both bins. It fails if any part fails. On 15 cores it took
  220 min from an empty build folder (run j1), 55 of them in detailed
  routing. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`;
- `make feco`: the functional ECO alone (`eco/functional/`), into
  `build/feco`, with the changes against release 2.1 in
  `build/feco/reports/changes.txt` and the nets that it routes, with
  their reasons, in `reports/1_patch.nets.txt` and
  `reports/1_patch.released.txt`; `make feco FECO_ROUTE=all`: run g1's
  form, which routes every net again, into `build/feco_all`; `make
  feco-frozen` writes `signoff/feco_frozen.toml` from the held form's
  changes and lists; `make feco-paths`: the worst
  setup and hold paths through the patch's cells;
- `make lanes-two-drops`: case `column_zero_drops` at two lanes, where a
  panel dropped at each beat of column 0 is followed on the next edge by a
  good panel; `make lane-four-equiv`: the lane RTL before and after the
  two-lane pair clear proven equivalent at four lanes; `make
  scan-enable-paths OWN_ECO=build/eco`: endpoints and worst setup and hold
  from `scan_en` in mode shift on a bin's ECO database;
- `make every-shape`: every legal panel shape once without stalls against
  N(h, w) and the 12,000-cycle limit (about a minute); `make
  every-shape-2-1`: the same on release 2.1's sequencer, which fails; `make
  worst-data`: the data sweep of the tightest shapes (about 6 minutes);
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
  lockstep with the RTL over every case (`scripts/rtl_lockstep.py`), on
  both bins; `make check-own-faults` shows each failing on a bad input;
- `make reciprocal-equiv`: the reciprocal proved equal to that of release
  1.0; `make unit-reciprocal-full`: the reciprocal over every fraction;
- `make mutant-proofs`: the egress port reset equal without its first
  stage, and a scale start's prefetch always finding a slot (sby); `make
  ram-access-check`: RAM pin rules that need more than one RAM, over every
  bench run, outside the sign-off bench; `make bound-width-two`:
  two-column panels of 2 to 60 rows against the cycle bound;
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
- `doc/generated/bin_figures_2_3.rst`: sign-off figures of both bins by
  mode and corner, release 2.3 against release 2.2;
  `bin_figures_2_2.rst`: release 2.2 against release 2.1; `bin_figures.rst`:
  release 2.1 against 2.0 (both by `scripts/bin_figures.py`)
- `runs/`: the run table (`runs.csv`), the sign-off figures
  (`signoff.csv`; release 1.0's in `release/signoff_1_0.csv`), and a
  record of each deciding run: `release_2_3.rst` with `runs/release_2_3/`
  (release 2.3, the two-lane drop fix and `scan_en` in mode shift: run
  j1), `release_2_2.rst` with `runs/release_2_2/`
  (release 2.2, the functional ECO: runs g1, g2, h1 and h2 in folders of
  their own), `every_shape.rst` with
  `runs/every_shape/` (every shape against the cycle bound, releases 2.1
  and 2.2), `worst_data.rst` (the data sweep of the tightest shapes),
  `release_2_1.rst` with `runs/release_2_1/` (runs f1 and f2, release 2.1),
  `run_e1.rst` with `runs/run_e1/` (the first runs toward 2.1),
  `width_two_bound.rst` (the cause of the two-column miss),
  `trial_1111.rst` (release 1.0 at 1,111 ps), `release_2_0.rst` with
  `runs/release_2_0/` (run d1), `mutants_control.rst` (survivors of the
  mutant draws by seed), `release.rst` with `runs/release/` (run c4,
  release 1.0), `run_c2.rst` and `closure.rst` for the earlier runs

## Closed and open

Closed: the specification, the reference model and its cases, the full
RTL at four lanes, the testbench with its mutants and coverage (in CI), the
constraints of both modes and both bins, release 1.0 (commit d309bd8),
release 2.0 (commit f9615af, run d1), release 2.1 (commit c9a71f1, run f2),
release 2.2 (commit 7511cf6, run h2) and release 2.3 (commit 529d32d, run
j1). The earlier steps are recorded in `runs/release.rst`,
`runs/trial_1111.rst`, `runs/release_2_0.rst` and `runs/release_2_1.rst`.
Release 2.3 closes these items:

- a panel dropped on a column-0 beat at two lanes: a panel start now clears
  the pair register (`pair_valid`, `pair_last`) between the two banks'
  load candidates and the pivot scan. Case `column_zero_drops` drops a
  panel at each of 13 column-0 beats, each followed on the next edge by a
  good panel; at two lanes it passes on the present RTL and fails on the
  former one with the reported output, and it passes at four lanes on
  both (`make lanes-two-drops`, `lanes-four-drops`,
  `check-fault-lane-pair`, in CI). The four-lane design is proven
  equivalent to release 2.2's RTL (`make lane-four-equiv`, 26,057 points,
  in CI, with its fault at two lanes), and the flow's synthesized netlist
  is unchanged but for its source attributes, so no cell changed;
- `scan_en` in mode shift: the case analysis that held it at 1 is gone,
  and it is timed as an input with the 2.5 ns budget. Sign-off times 8,440
  more endpoints (44,454), the worst setup path of mode shift now starts
  at `scan_en` (+6,786.1 ps at SS after the leakage ECO) and its hold is
  +121.5 ps at FF (`make scan-enable-paths`, which fails on the former
  constraints). Both leakage ECOs judged these paths with their margins
  and ended with release 2.2's leakage and Vt mix (the swap lists were
  not compared one by one), and no path needed repair. The hand-off
  `aoraki_lu.shift.sdc` carries the input delays and no constant;
- release 2.3 as one `make signoff` from an empty build folder (run j1,
  220 min): release 2.1's flow rebuilt from RTL (detailed routing with the
  same marker counts, the routed stage with the same 70 Vt swaps), the
  functional ECO with the same changes and routed nets as run h1, both
  leakage ECOs with release 2.2's leakage and Vt mix, and views byte-equal
  to those committed. All four configurations reached SIGNOFF PASS, and
  the own checks passed on both bins, 108 of 108 lockstep runs on each
  final netlist;
- the documents: the interface's cycle bounds name their lane count
  (2N(h, w) - 4 - 2wb at two lanes), a stall is defined, `in_ready` is
  high outside the listed cases, trailer 1's flags are zero for j >=
  width, the pin-reset registers are listed, the 256 x 16 cycle figures
  are one range per lane count from the present RTL (10,993 to 11,138 at
  four lanes, 19,533 to 19,841 at two), and the views are said to come
  from each bin's leakage ECO database;
- CI (`.ci/run` on a clean clone with an empty HOME) passed on 529d32d in
  20 min 11 s, beside run j1, and on b869a9b, which adds run j1's records,
  in 18 min 58 s.

Release 2.2 closed these items:

- every shape against the bound: `make every-shape` (in CI) runs all 3,976
  legal shapes once without stalls. Release 2.1's RTL misses N(h, w) at
  15 two-column shapes, by up to 1.42 cycles (18 x 2 at 103 cycles against
  101.58). Release 2.2 meets it at every shape, with a least margin of 0.58
  cycles at 17 to 20 x 2, and a 256 x 16 panel takes 10,993 to 11,138
  cycles by its data (`doc/specification.rst`, section 3.5). The data
  sweep of the 277 tightest shapes (292,860 panels) found no panel above
  the bound;
- the RTL fix: the sequencer's unload read-ahead
  (`eco/functional/rtl_2_2.patch`) changes the next state of 36 registers
  and the read clock gate's enable, adds no flip-flop, and keeps the column
  turnaround at 14 cycles. Results stay bit-exact to the model, and the
  specification's RTL-freeze section records the change;
- the functional ECO (`make feco`): 433 cells added, 323 swept, no cell of
  release 2.1 moved, 13 Vt swaps for hold. The 542 nets whose pins changed
  and 322 nets of release 2.1 (320 with an M2 wire over a new cell's pin,
  2 named by the router's checker) are routed in a scratch session where
  every other wire is a routing obstruction, and copied back; 422 nets of
  release 2.1 got new wires, against 32,914 when every net was routed
  again (run g1). DRT-1231 did not occur, and its cause (a rerun of the
  router rips up and cannot re-enter nets that came in routed) no longer
  arises, since no net enters that router routed. Setup at SS +30.1 ps at
  1,111 ps and hold +7.3 ps at FF in sign-off. `[frozen]` holds every
  other net's wires and vias to release 2.1's (M1 to M7, V1 to V6) and
  passes, with `nets_rerouted` 1,178. Both bins' leakage ECOs ran again on
  the patched closure (RVT 83.7% and 82.1%), and all four configurations
  sign off. The three final
  netlists run in lockstep with the RTL over every case, the shapes that
  release 2.1 missed included;
- the bench on new draws: seed 19's survivors each have an answer (two
  cases, one proof, the rest written reasons; seed 19 now passes both
  bars), and seed 12's mutant 15 has a written reason backed by a checker
  assertion. Seeds 20 to 29 on the final bench: 8 of 10 draws pass both
  bars, and seeds 20 and 27 fail the all bar (listed below);
- a failed run's partial output: every stage and step output is judged
  under its lock by every make, and a run that fails removes its output
  while it holds the lock (`scripts/step_fail_race.sh`, with two faults, in
  CI);
- the hold allowance is stated as the block's own requirement for flat
  timing at the tile, not as a figure measured on other blocks;
- the own clock check: it had read release 2.1's SPEF with each bin's
  patched database, which left drivers unannotated and its report
  unparsed. It now reads the bin's own SPEF and passes on both bins of run
  h2 at SS, TT and FF (`runs/release_2_2/h2/clock_check.txt`: latest clock
  278.0 ps and skew 38.4 ps at SS, against 300 and 40);
- `make signoff` as one command (run h2): the ECO, the leakage ECOs, the
  views, the four sign-offs and the own checks of both bins, exit 0 in
  146 min, with the flow's stages already up to date in its clone (run
  j1 later ran it from an empty build folder). `make check-own-faults` after it
  caught every bad input, once the splice fault's patch, which no longer
  applied to `splice.py`, was written again;
- CI (`.ci/run` on a clean clone with an empty HOME) passed on 7511cf6 in
  16 min 12 s, beside run h2, and on cc75312 in 19 min 42 s.

Open:

- the two-lane run of dropped panels uses shapes of up to 9 rows: the
  bench holds each panel to the four-lane bound when it runs without
  stalls, which a two-lane build misses from 10 rows, and with stalls the
  next header is not taken on the next edge. No other bench run covers the
  two-lane build, and its cycle figures come from single-panel runs;
- `make lane-four-equiv` proves equivalence by induction from equal
  register states, with the RTL's immediate assertions removed; it says
  nothing about the two-lane build;
- mutants on the ten new draws: seeds 20 and 27 fail the all bar with 25 of
  30 (83%), the other eight pass, and every draw passes the control bar
  (`runs/release_2_2/mutant_draws.txt`). Seed 27's control survivor 92
  lies in the new unload code (the `!unload_begin` term of the read
  registers' clear). The survivors of these draws have no answer yet;
- seed 19's mutant 31 (the FMA's clamped sticky bit) has a written reason
  and 6,000,000 aimed operand sets without a difference, not a proof, and
  it was not seen to change a result. Seed 12's mutant 15 and seed 19's
  mutant 29 rest on a checker assertion in simulation, not a proof. Seven
  older survivors are caught only by the RAM access checker, which the
  sign-off bench cannot bind;
- the cycle bound is shown by simulation, not proved: one panel a shape
  for every shape, and 292,860 panels for the 277 tightest shapes of two
  and three columns;
- DRT-1231: a rerun of the router on a routed database stops at
  untouched pins when a repair pass rips up a net that entered the run
  already routed; this rests on the runs, not on the router's code. The
  held routing avoids it, since no net enters its router routed (no
  DRT-1231 in fourteen scratch sessions), but it was not traced in the
  router;
- the held routing's scratch session needs about 33 GB (trial t7: 32.8
  GB peak), so it must not run beside another detailed route on this
  machine. The router's checker leaves 36 new markers of one net each
  against release 2.1's closure, which sign-off's routing check does not
  count (it leaves out the checker's false markers at its tiles' edges);
  the step does not judge them;
- the final stage's SPEF carries a `*DATE` line, so a rebuilt SPEF never
  equals the one before and the leakage ECOs and views run again after
  every make of the final stage (run h2: 25 min), though their inputs are
  otherwise equal;
- the ECO's timing step, should it need new cells after its Vt swaps,
  routes in place on the patched database, where DRT-1231 can stop it;
  none of runs g1, g2, h1 and h2 needed it;
- a make judges every step's output under its lock, but a tool outside
  make that reads a database while a step writes it can still see a
  partial file;
- the RAMs have typical-only Liberty views, so every timing, power and drop
  figure that includes a RAM is an estimate.
