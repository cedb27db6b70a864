<!-- ========================================================================
     README.md: what Aoraki-LU is and where it stands
     ======================================================================== -->

# Aoraki-LU

Aoraki-LU is an FP32 LU panel-factorization engine for an HPC accelerator's
compute tile. It factors panels of up to 256 x 16 with partial pivoting in
left-looking Crout order, with four FMA lanes, eight SRAM macros and 66,253
placed standard cells, in ASAP7 at 800 MHz. Panels arrive and leave on
128-bit valid/ready streams. The design is **not signed off**: it is routed,
streamed to GDS and judged by `signoff` in both modes at SS, TT and FF, and
the sign-off verdict is SIGNOFF OPEN, with the misses listed in
`signoff/pending` and in the table below.

![Routed engine, M3 to M7: panel RAMs along the north edge, column RAMs along the south](runs/final_layout.png)

## Targets and results

The RTL is frozen at commit 6891464. The figures below come from the flow
and sign-off configuration of commit 53189da (the layout of the first pass,
`runs/routing_and_signoff.rst`): sign-off figures from `signoff run
signoff/aoraki_lu.toml --record` on `build/flow/final.odb` and
`final.gds`, own-check figures from `make own-checks` on the same database.
Figures with a RAM pin in them rest on the RAMs' typical-only views and are
estimates.

| Target                              | Limit                 | Result                           | State  |
|-------------------------------------|-----------------------|----------------------------------|--------|
| 256 x 16 panel, load to trailer     | 12,000 cycles         | 11,138 cycles                    | met    |
| column turnaround                   | 24 cycles             | 14 cycles                        | met    |
| bench runs, bit-exact to the model  | all pass              | 12 of 12, RTL and both netlists  | met    |
| mutants caught, all / control       | 26 of 30 / 14 of 20   | 30 of 30 / 17 of 20              | met    |
| line / branch coverage              | 90% / 90%             | 99.6% / 99.5%                    | met    |
| setup at SS, func (800 MHz)         | 0 ps                  | -6.5 ps (1 clock-gate enable)    | open   |
| setup at SS, shift (100 MHz)        | 0 ps                  | +6,934.7 ps                      | met    |
| hold at FF, both modes              | 0 ps                  | -7.8 ps (44 RAM inputs)          | open   |
| hold at SS and TT, both modes       | 0 ps                  | -0.6 ps (scan_in[6])             | open   |
| slew                                | 0.32 ns               | 0.382 ns, 21 to 36 pins          | open   |
| router markers, DRC beyond stock    | 0 / 0                 | 24 (5 shorts) / 0                | open   |
| LVS                                 | clean                 | the router's 5 shorts            | open   |
| static IR drop per rail             | 3%                    | VDD 7.0%, VSS 5.9% (estimate)    | open   |
| final netlist against the RTL (rtl) | proved                | 2,493 of 8,600 registers differ  | open   |
| clock insertion at SS (own check)   | 300 ps                | 354.9 ps                         | open   |
| clock skew, every corner (own)      | 40 ps                 | 88.3 / 72.2 / 63.4 ps SS/TT/FF   | open   |
| flip-flops behind clock gates (own) | at least 80%          | 90.0%                            | met    |
| standard cells                      | about 50,000          | 66,253 placed (59,028 synthesis) | over   |
| utilization (scan-inserted, placed) | 56%                   | 55.1%                            | met    |
| outline aspect ratio                | 1.4:1                 | 1.399:1, die 180.576 x 129.060   | met    |
| SLVT share of standard cells        | at most 35%           | 13.3%                            | met    |
| scan chains (own shift simulation)  | 8, lengths within 1   | 1,039 to 1,040, all shift        | met    |
| control outputs after reset (own)   | never unknown         | none unknown, RTL and netlist    | met    |
| power at SS, workload               | none                  | 62.5 mW (estimate)               | -      |
| RVT share after the leakage ECO     | at least 30%          | not run                          | open   |

The die is 23,305.1 um2 and the core 179.496 x 127.980 um (22,971.9 um2).
The design is flat, with no hardened block, so no flat-timing script is
needed.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the reference model and regenerates the cases, runs the unit tests
of the FMA and the reciprocal, runs `signoff run signoff/aoraki_lu.toml
--only lock,design,bench,coverage,mutants`, takes the design from RTL through
detailed placement, runs `signoff run --early` on the placed database and
holds it to the floorplan and scan targets (`scripts/check_floorplan.py`).
It takes about 12 to 25 minutes on 15 cores.

Other targets:

- `make signoff`: the flow from RTL to GDS (about 1 h 40 min, most of it in
  detailed routing), then `signoff run` with every check in both modes;
  `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`;
- `make views`: GDS, LEF, Liberty at SS, TT and FF (one session each), the
  final netlist, SPEF and the constraints of both modes, under `build/views`;
- `make own-checks`: floorplan, scan shift, four-state reset and clock
  checks on the routed design; `make check-own-faults` shows each failing
  on a bad input;
- `make synth`, `make place`, `make cts`, `make route`, `make gds`,
  `make bench`, `make unit`, `make power-sources`.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with slang, Verilator,
Icarus Verilog, KLayout and Python 3 (standard library only).

## Documents

- `doc/specification.rst`: function, arithmetic, architecture, schedule,
  floorplan, clocking, reset, scan, Vt plan, verification and the RTL freeze
- `doc/interface.rst`: ports, packets, status and reset as seen outside
- `doc/integration.rst`: notes for the compute tile
- `doc/design_review.rst`: review findings and what covers each
- `runs/`: the run table (`runs.csv`), the sign-off figures
  (`signoff.csv`), a record of each deciding run, and the first sign-off's
  verdict and worst paths (`runs/signoff_first_pass/`)

## Closed and open

Closed: the specification, the reference model and its cases, the full RTL
at four lanes, frozen at 6891464, the testbench with its mutants and
coverage (in CI), the constraints of both modes, and one complete pass from
RTL to GDS and a sign-off verdict: scan in eight chains with port buffers,
a clock tree with the RAM clocks hung on it, setup and hold repair after the
tree and on the global routes, detailed routing, fill, GDS, hand-off views
and the project's own checks.

Open, each with its figure in `signoff/pending`:

- setup at SS on one clock-gate enable, and hold at the RAM inputs at FF
  and on one scan input; the ECO stage (`flow/eco.tcl`) measures them but its
  rerouting does not yet work, so its repair is switched off;
- 24 router markers, 5 of them shorts, beside the grid's M2-to-M7 via
  stacks, which the router left after six passes;
- static IR drop at the column RAMs, from the RAM grid;
- the slew of `scan_en` branches;
- the rtl check's 2,493 registers, not yet read (gatesim and equiv pass);
- the clock tree's insertion delay and skew (own check), raised by five
  delay buffers at the register tree's root;
- the leakage ECO;
- the cell count, 33% over the plan's 50,000 after the tree and hold repair
  (7,900 hold buffers);
- three control mutants survive; by hand simulation none changes a port in
  any run (specification section 7.3);
- the RAMs have typical-only Liberty views, so every timing, power and
  drop figure that includes a RAM is an estimate.
