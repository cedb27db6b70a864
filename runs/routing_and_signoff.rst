.. ===========================================================================
.. routing_and_signoff.rst: first pass to GDS and sign-off
.. ===========================================================================

==========================================
Run record: first pass to GDS and sign-off
==========================================

1. Runs
=======

All stages ran with 8 threads, detailed routing and the ECO with 10, on the
RTL frozen at commit 6891464 and the flow of this record's commit. Each
stage saves its database in ``build/flow`` and is redone only when the
content of its inputs changes. The runs are in ``runs.csv``.

+--------------+----------------------------------------------------------------+
| Run          | What changed before it                                         |
+==============+================================================================+
| place-3      | a buffer beside each ``scan_in`` port (hold at SS was -32.4 ps |
|              | on the port-to-SI paths); ``clk`` pin centred half its length  |
|              | inside the die (GRT-0036)                                      |
+--------------+----------------------------------------------------------------+
| droute-2     | detailed routing of the earlier RTL, stopped in pass 3         |
+--------------+----------------------------------------------------------------+
| route-2      | ``out_last`` reset (RTL of commit 6891464)                     |
+--------------+----------------------------------------------------------------+
| route-3      | setup margin of 60 ps in post-tree repair; setup and hold      |
|              | repair on the global routes                                    |
+--------------+----------------------------------------------------------------+
| droute-3     | none: the router without a pass limit                          |
+--------------+----------------------------------------------------------------+
| droute-4     | the router stopped after six passes                            |
+--------------+----------------------------------------------------------------+

2. Scan ports and the clock pin
===============================

The previous global route showed hold at SS of -32.4 ps from ``scan_in[2]``
and ``scan_in[3]`` straight to the first flip-flop's SI pin, because the
stitching script joined each chain's head to its port with no buffer. It
now places a BUFx2 beside each ``scan_in`` port, which also meets the
sign-off rule of a buffer at every switching port. The router had reported
``clk`` outside the die (GRT-0036): ``place_pin`` takes the pin's centre, and
the 0.192 um pin was centred on the edge. It is now centred 0.096 um inside.
The placement log after the change::

  [stage] 3_3_scan_stitch  cells  56310  area   8006.8 um2  WNS   235.1 ps
  scan_stitch: chain lengths 1040 1040 1040 1040 1039 1039 1039 1039
  [stage] 3_place          cells  56391  area   8032.0 um2  WNS    49.3 ps

3. The reciprocal at global route
=================================

With the frozen RTL, the tree and post-tree repair left +5.7 ps of setup
slack at SS on placement parasitics, so repair changed nothing, and global
route then read -53.3 ps (TNS -726.5 ps)::

  [stage] 4_2_cts_before   cells  58315  area   8396.9 um2  WNS     5.7 ps
  [stage] 4_2_cts_repair   cells  66215  area   8972.9 um2  WNS     5.7 ps
  [stage] 5_1_global_route cells  66215  area   8972.9 um2  WNS   -53.3 ps  TNS  -726.5 ps

Every failing endpoint was a ``remainder`` bit of the reciprocal, from
``u_reciprocal/divisor_triple[11]`` through 25 or 26 cells: the radix-4
recurrence, which must close in one cycle. The rest of the design had at
least +49.4 ps. The same paths read 55 ps slower at global route than at
placement in the run of ``clock_tree_and_global_route.rst`` (+71.2 to
+16.0 ps) and 59 ps slower here, so the routed estimate, not the placement,
is the cause. Two changes went into the next run: post-tree repair aims at
a 60 ps margin, and the global route stage repairs setup at SS and hold at
FF again on the global routes' parasitics, then routes the changed nets
incrementally::

  [stage] 4_2_cts_repair   cells  66215  area   8972.9 um2  WNS    66.6 ps
  [stage] 5_1_global_route_before cells 66215  area 8972.9 um2  WNS 3.8 ps
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0046] Found 38 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 38 hold buffers.
  [stage] 5_1_global_route cells  66253  area   8975.7 um2  WNS     3.8 ps  TNS  0.0 ps

The margin cost nine cells moved to SLVT. Global route left no overflow;
usage was M2 44%, M3 53%, M4 27%, M5 31%, M6 13% and M7 5%.

4. Detailed routing
===================

The router's markers after each pass, in the run without a pass limit
(droute-3)::

  pass 0   17,074      pass 3   330
  pass 1    4,410      pass 4    45
  pass 2    3,830      pass 5    24 (guides tiles)
                       pass 6    24 (guides tiles)

Pass 7 (stubborn tiles) had changed nothing after 9 minutes, while the
router's memory grew from 21 to 34 GB of the machine's 47, so the run was
stopped before it could be killed for memory. The report after pass 5
lists 5 shorts, 11 metal spacing, 6 end-of-line keep-out and 2 end-of-line
spacing markers, 12 on M2, 11 on M3 and 1 on M4. Each lies at x = 8.7,
111.5, 143.7 or 159.8 um, where the M7 straps are joined to the M2 rails by
via stacks; their landing shapes on M3 to M6 sit in the signal tracks, and
the markers are between signals and VDD or VSS or between signals beside a
stack. The grid of ``flow/pdn.tcl`` joins M2 to M7 at every strap and rail
crossing, about 15,600 stacks. The detailed route stage now stops after six
passes, which gives the same result sooner (droute-4).

The earlier RTL, routed in the same way (droute-2), had 17,021, 4,958 and
4,158 markers after passes 0 to 2 when it was stopped to route the frozen
RTL.

5. ECO stage and the router's patches
=====================================

``flow/eco.tcl`` extracts the routed database and found setup at SS
+214.1 ps and hold at FF -31.2 ps (454 endpoints). ``repair_timing`` mended
hold with 189 new or resized cells, and the incremental global route, in a
session that had read the routed database, reported congestion (GRT-0116)
where global routing had none; with ``-allow_congestion`` the router then
reported 833,375 markers 40% into its first pass, against 17,074 after the
first pass of the full route, and was stopped. The repair is switched off
in the script until the rerouting of changed nets works, and the stage
passes the routed database on with the slack it measured.

The first sign-off of the result showed 19,585 V1 enclosure markers, 1,529
M3 and 330 M2 corner-spacing markers in DRC, 12 database wires missing from
the GDS in LVS, and the note ``no wire has a patch: extract_parasitics
drops them``. The ECO stage had written its database after extraction. It
now copies the routed database through unchanged; DEF then carries 120,303
patch rectangles, DRC passes and LVS shows only the router's 5 shorts.

6. Sign-off
===========

``signoff run signoff/aoraki_lu.toml -j 8 --record`` on the final database,
both modes (func, shift) at SS, TT and FF with extracted parasitics, took
12 minutes. The lines of the run with the pending list are in
``signoff_first_pass/verdict.txt``, and the worst setup and hold paths in
``signoff_first_pass/``. Figures recorded in
``signoff.csv``::

  SIGNOFF FAIL aoraki_lu (not signed off): 22 passed; failed: rtl, routing,
  ir, lvs, slack, electrical

With each miss listed in ``signoff/pending``, the same run (``make
signoff``, without ``--record``) ends::

  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF OPEN aoraki_lu (not signed off): 23 passed; open: rtl, routing, ir,
  lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels,
  faults

+---------------------------+---------------------------------------------------+
| Figure                    | Value                                             |
+===========================+===================================================+
| setup, func               | SS -6.5 ps (1 endpoint), TT +309.3, FF +413.9 ps  |
+---------------------------+---------------------------------------------------+
| hold, func and shift      | SS -0.6 ps, TT -0.6 ps, FF -7.8 ps (44 endpoints) |
+---------------------------+---------------------------------------------------+
| setup, shift              | SS +6,934.7 ps                                    |
+---------------------------+---------------------------------------------------+
| clock latency, skew       | 306.5 ps mean at SS; 76.7 ps skew; port skew      |
|                           | 33.4 ps; clock slew 36.4 ps                       |
+---------------------------+---------------------------------------------------+
| cells, area               | 66,253 placed, 8,975.7 um2 of cells, 68.1% of the |
|                           | core with macros and taps                         |
+---------------------------+---------------------------------------------------+
| die, core                 | 180.576 x 129.060 um (23,305.1 um2);              |
|                           | 179.496 x 127.980 um (22,971.9 um2)               |
+---------------------------+---------------------------------------------------+
| wire                      | 408,378 um, 720,995 vias; router markers 24       |
+---------------------------+---------------------------------------------------+
| power at SS, workload     | 62.5 mW, of which 47.2 mW the RAMs' stated power; |
|                           | leakage 1.96 mW (estimate: typical-only RAMs)     |
+---------------------------+---------------------------------------------------+
| static IR drop            | VDD 7.0% (44.2 mV), VSS 5.9%, at column RAM C2    |
+---------------------------+---------------------------------------------------+
| DRC                       | 0 markers beyond the stock ones (54,346 stock)    |
+---------------------------+---------------------------------------------------+

The misses, each a row of ``signoff/pending``:

* Setup at SS, -6.5 ps: ``u_sequencer/cmd_pass`` to the clock-gate enable
  of lane 0's panel-pin bank, through a buffer tree of fanout 81. A clock
  gate is clocked earlier than its flip-flops, so its enable has less time.
* Hold at FF, -7.8 ps on 44 endpoints: the RAMs' write data and addresses.
  The RAM views ask 50 ps of hold, and each RAM clock comes through its own
  BUFx8 after a leaf buffer, about 43 to 70 ps after the flip-flop mean.
  Hold at SS and TT, -0.6 ps: ``scan_in[6]`` to its chain head.
* Slew, 21 to 36 pins over 0.32 ns (worst 0.382 ns): SE pins on
  ``scan_en`` branches in lanes 1 and 2 and one lane-2 gate output.
* Routing and LVS: the 24 markers of section 4, among them 5 shorts.
* IR drop: 7.0% and 5.9% against 3%, worst at column RAM C2, which draws
  its 2 mW through the RAM grid's M5 and M6 straps.
* rtl: 2,493 of 8,600 register next states reported different from the
  RTL, with 258 RTL registers and 127 netlist registers without a partner.
  The bench passes on the synthesised and the final netlist from three
  random starts and all ones (gatesim, 24 of 24), and equiv proves the final
  netlist equal to the synthesised one; the report's points have not been
  read yet.

Passed: lock, design, bench, coverage (99.6% lines, 99.5% branches),
mutants (30 of 30, 17 of 20 control), gatesim, size, equiv, structure,
crossings, placement, macros, grid, power, drc, corners, parasitics, clocks,
sdc, constrained, exceptions, goals (bench_panel_cycles 11,138).

7. Own checks
=============

``make own-checks`` on the same database:

* ``check_floorplan.py`` on ``3_place.odb``: utilization 55.1% of the
  14,588 um2 left by the RAMs and halos (target 56% +/- 2%), and the rest;
  on ``final.odb``: 1.399:1, pins on their edges, RAM orientation, no cell
  in a halo, chains 1,039 to 1,040, layers M2 to M7, SLVT 13.3%; all pass.
* ``scan_shift_sim.py`` on ``final.v``: all eight chains shift.
* ``four_state_sim.py``: no control output unknown from E1 to E100, on the
  final netlist and the RTL.
* ``check_clocks.tcl`` with the extracted SPEF:

  +--------+-------------------------+--------------+------------------+
  | Corner | Latest / mean insertion | Skew         | Gated flip-flops |
  +========+=========================+==============+==================+
  | SS     | 354.9 / 313.0 ps (FAIL) | 88.3 ps FAIL | 90.0%            |
  +--------+-------------------------+--------------+------------------+
  | TT     | 264.1 / 228.2 ps        | 72.2 ps FAIL | 90.0%            |
  +--------+-------------------------+--------------+------------------+
  | FF     | 213.5 / 180.6 ps        | 63.4 ps FAIL | 90.0%            |
  +--------+-------------------------+--------------+------------------+

  The tree builder takes the 127 clock gates as the sinks of one tree and
  the 833 free flip-flops as another, and delays the second by five BUFx12
  at its root (about 125 ps at SS) to balance them, which raises every
  arrival.

8. Open
=======

The ECO's rerouting; the via stacks of the grid and the router markers
beside them; the RAM grid's drop; hold at the RAM inputs, which a later RAM
clock or more hold margin in repair would address; the clock tree's
insertion and skew; the rtl points. The design has no hierarchy of hardened
blocks, so no flat-timing script is needed.
