<!-- ========================================================================
     README.md: what Aoraki-LU is and where it stands
     ======================================================================== -->

# Aoraki-LU

Aoraki-LU is an FP32 LU panel-factorization engine for an HPC accelerator's
compute tile. It factors panels of up to 256 x 16 with partial pivoting in
left-looking Crout order, with four FMA lanes, eight SRAM macros and about
56,000 placed standard cells, in ASAP7 at 800 MHz. Panels arrive and leave on
128-bit valid/ready streams. The design is **not signed off**: it has been
placed, its clock tree built and its nets routed globally, and detailed
routing, GDS and sign-off are still to come.

![Placed engine: panel RAMs along the north edge, column RAMs along the south](runs/3_place.png)

## Targets and results

The figures below come from the RTL of commit 4973d4c with the flow of
902722c: the bench and mutant figures from `signoff run --only
lock,design,bench,mutants` with the bench of this commit, the
layout figures from the placed database `build/flow/3_place.odb`
(`runs/first_placement.rst`). Placed slack is on ideal clocks at SS. The
clock tree and global route figures come from commit 5860a8b with the stages
added after it (`runs/clock_tree_and_global_route.rst`).

| Target                              | Limit               | Result                  | State  |
|-------------------------------------|---------------------|-------------------------|--------|
| 256 x 16 panel, load to trailer     | 12,000 cycles       | 11,138 cycles           | met    |
| column turnaround                   | 24 cycles           | 14 cycles               | met    |
| bench runs, bit-exact to the model  | all pass            | 12 of 12                | met    |
| mutants caught, all / control       | 26 of 30 / 14 of 20 | 30 of 30 / 17 of 20     | met    |
| line / branch coverage              | 90% / 90%           | 99.6% / 99.5%           | met    |
| setup slack at SS, placed           | at least -62 ps     | +59.7 ps                | met    |
| setup at SS, after global route     | 0 ps                | -0.8 ps                 | open   |
| hold at FF after tree repair        | 0 ps                | +6.5 ps                 | met    |
| hold at SS after global route       | 0 ps                | -32.4 ps (scan_in)      | open   |
| global route overflow               | 0                   | 0                       | met    |
| setup and hold, routed, SS and FF   | 0 ps                | not run                 | open   |
| standard cells                      | about 50,000        | 56,359 placed           | over   |
| utilization (scan-inserted cells)   | 56%                 | 55.1%                   | placed |
| outline aspect ratio                | 1.4:1               | 1.399:1 (180.6 x 129.1) | met    |
| SLVT share of standard cells        | at most 35%         | 14.9%                   | met    |
| scan chains                         | 8, lengths within 1 | 1,039 to 1,040          | met    |
| static IR drop per rail             | 3%                  | not run                 | open   |
| RVT share after the leakage ECO     | at least 30%        | not run                 | open   |
| DRC, LVS, GDS                       | clean               | not run                 | open   |

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the reference model and regenerates the cases, runs the unit tests
of the FMA and the reciprocal, runs `signoff run signoff/aoraki_lu.toml
--only lock,design,bench,mutants`, takes the design from RTL through
detailed placement, runs `signoff run --early` on the placed database and
holds it to the floorplan and scan targets (`scripts/check_floorplan.py`).
It takes about 25 minutes on 12 cores. Other targets: `make synth`,
`make floorplan`, `make place`, `make bench`, `make unit`.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with slang, Verilator,
Icarus Verilog, KLayout and Python 3 (standard library only).

## Documents

- `doc/specification.rst`: function, arithmetic, architecture, schedule,
  floorplan, clocking, reset, scan and Vt plan
- `doc/interface.rst`: ports, packets, status and reset as seen outside
- `doc/integration.rst`: notes for the compute tile
- `doc/design_review.rst`: review findings and what covers each
- `runs/`: the run table (`runs.csv`) and a record of each deciding run

## Closed and open

Closed: the specification, the reference model and its cases, the full RTL
at four lanes, the testbench with its mutants, the constraints of both
modes, and the flow through detailed placement with scan stitched into eight
chains. The clock tree, post-tree repair and global route stages run
(`make cts`, `make route`) but are not yet part of CI.

Open:

- detailed routing (a first attempt was stopped unfinished), fill, GDS,
  hand-off views and sign-off in both modes and at both corners;
- hold on the scan inputs, which reach the first flops unbuffered, and the
  clock pin, which the router finds outside the die;
- RTL freeze, and with it the fixed outline;
- the cell count is 13% over the plan's 50,000, mostly in the lanes and the
  permutation table (`runs/first_synthesis.rst`);
- three control mutants survive; by hand simulation none changes a port in
  any run (two only repeat a panel-word read, one frees the broadcast
  register early), so no test can catch them (specification section 7.3);
- the RTL carries a two-lane mode (LANES = 2), which passed a unit-level
  smoke bench but does not pass the flow's synthesis check;
- the macros have typical-only Liberty views, so every timing figure that
  includes a RAM pin is an estimate.
