.. ===========================================================================
.. trial_1111.rst: the release 1.0 engine at 1,111 ps, to global route
.. ===========================================================================

==================================================
Run record: trial of release 1.0 at 1,111 ps
==================================================

1. What was run
===============

The flow of release 1.0 (commit d309bd8), with the core period as a variable
of the mode (``FLOW_PERIOD_PS = 1111``), ran from synthesis to global route on
8 threads. Nothing else was changed: the RTL, floorplan, pins, tree script
and repair settings are those of release 1.0 (run c4). Only a report of the
slack by path class was added to the stages 3_place, 4_2_cts_repair and
5_1_global_route (``flow/slack_classes.tcl``).

Synthesis gave the same netlist as at 1,250 ps (58,835 cells, 7,546.0 um2,
the same Vt mix), since the ABC script maps for delay whatever its target.

2. First attempt: stopped after the tree
========================================

The first attempt (t900-1) stopped in the repair after the tree::

    [WARNING DPL-0005] Overlap check failed (1).
     scan_en_leaf_0_63_buffer (BUFx4f_ASAP7_75t_SL) overlaps clkload566 (INVx2_ASAP7_75t_SL)
    [ERROR DPL-0033] detailed placement checks failed.

The flow's own constraints leave ``scan_en`` free, so that the shift paths
get hold repair, and so they also time its setup at the functional period.
At 1,111 ps the paths from ``scan_en`` to the clock gates' test enables
missed, and ``repair_timing`` sized a leaf buffer of the ``scan_en`` tree
up onto a clock-tree load. Both cells are FIRM, and the legalizer moves
neither. For the trial only the legalization was changed: the FIRM
``scan_en`` buffers are released for each legalization after repair and
fixed again after it (``legalize_placement`` in ``flow/setup.tcl``). The
cause is removed in the next run, because sign-off never times ``scan_en``
at the functional period (mode func holds it at 0, mode shift runs at
10 ns), so the flow's constraints now check its setup over eight core
periods (``flow/aoraki_lu.sdc``).

3. Figures
==========

The second attempt (t900-2) reached global route. Its figures are compared
below with those of run c4, the release 1.0 layout at 1,250 ps. Setup is at
SS on placement estimates up to the tree and on the global routes after it.

+------------------+------------------------------+------------------------------+
| Stage            | Run c4 (1,250 ps)            | Trial t900-2 (1,111 ps)      |
+==================+==============================+==============================+
| 3_place          | 56,656 cells, +114.2 ps      | 56,662 cells, -1.1 ps        |
+------------------+------------------------------+------------------------------+
| 4_2_cts_repair   | 59,458 cells, +90.7 ps       | 59,349 cells, +35.3 ps, 802  |
|                  |                              | hold buffers                 |
+------------------+------------------------------+------------------------------+
| 5_1_global_route | 59,570 cells, +48.5 ps,      | 59,449 cells, +8.5 ps,       |
|                  | SLVT 12.9%                   | SLVT 13.0%, overflow 0, hold |
|                  |                              | met at FF                    |
+------------------+------------------------------+------------------------------+

The worst setup slack of each path class at global route is given below.
Run c4's figures are its worst path of each class among the 200 worst
endpoints of its stage report.

+---------------------------------+------------------+------------------+------------------------------------+
| Class                           | Run c4, ps       | t900-2, ps       | Worst path at 1,111 ps (cells)     |
+=================================+==================+==================+====================================+
| reciprocal                      | +48.5            | +8.5             | ``divisor_triple[6]`` to           |
|                                 |                  |                  | ``remainder[9]`` (26)              |
+---------------------------------+------------------+------------------+------------------------------------+
| ports                           | +91.4 (scan_en), | +12.3            | ``in_data[6]`` to the enable of    |
|                                 | +96.9            |                  | ``u_ingress/u_gate_tag`` (6)       |
+---------------------------------+------------------+------------------+------------------------------------+
| control broadcast into clock    | +70.9            | +14.2            | ``u_sequencer/cmd_pass`` to the    |
| gate enables                    |                  |                  | enable of lane 3's panel pin gate  |
|                                 |                  |                  | (15)                               |
+---------------------------------+------------------+------------------+------------------------------------+
| FMA stages                      | +132.5           | +54.2            | lane 3 ``s4_magnitude[41]`` to     |
|                                 |                  |                  | ``s5_inexact`` (18)                |
+---------------------------------+------------------+------------------+------------------------------------+
| other clock gate enables        | over +133        | +90.7            | ``u_ingress/height[1]`` to lane    |
|                                 |                  |                  | 0's prefetch gate (11)             |
+---------------------------------+------------------+------------------+------------------------------------+
| other (sequencer into lanes)    | +129.7           | +83.5            | ``cmd_pass`` to lane 3's           |
|                                 |                  |                  | ``panel_addr[6]`` (17)             |
+---------------------------------+------------------+------------------+------------------------------------+
| running maximum loop            | over +133        | +445.9           | ``reset_core`` to lane 2's         |
|                                 |                  |                  | ``best_valid`` (7)                 |
+---------------------------------+------------------+------------------+------------------------------------+
| RAM reads into the lanes        | over +133        | +831.4           | panel RAM 0 ``rd_out[104]`` to     |
|                                 |                  |                  | ``panel_a[104]`` (1)               |
+---------------------------------+------------------+------------------+------------------------------------+

4. Diagnosis
============

The period lost 139 ps, and the repair at 1,111 ps won most of it back
with about the same cells and Vt mix (SLVT 13.0%). Three classes are left
within 15 ps of the limit at global route, where run c4 gained 19 ps more
by detailed routing and its ECO stage:

* The reciprocal forms four quotient bits a cycle by two chained radix-4
  restoring steps, each a 27-bit subtraction and a select (26 cells). It has
  7 of the turnaround's 14 cycles, and the interface's cycle bound for small
  panels leaves about one cycle of margin (8 x 2: 79 cycles against
  80.16), so it may not take more cycles.
* The panel pin gate's enable waits for ``cmd_pass``, which selects the
  candidate mask of a starting pass ahead of a 64-bit lowest-slot search (a
  six-level prefix OR and an encoder) and the read-word compare. A gate's
  clock arrives about 110 ps before its flip-flops', and its setup is
  54 ps, so an enable loses about 140 ps against a flip-flop's D.
* The tag register's gate decodes the packet kind from ``in_data[7:0]``,
  which arrives 500 ps after the clock, in its enable.

The FMA keeps 54 ps and every other class more than 80 ps.

5. Fixes for the next run
=========================

Each removes logic from the failing path and keeps every cycle of the
schedule:

* the reciprocal takes its four bits a cycle as one radix-16 step, whose
  fifteen trial subtractions run in parallel from multiples of the divisor
  formed at the start;
* each lane searches both candidate masks for their lowest slot, and the
  pass start selects the 6-bit result;
* the tag register's gate opens on every accepted header beat, without the
  kind decode (only a panel header is followed by a result, and no header
  is accepted between it and its result's last beat);
* ``scan_en``'s setup in the flow's constraints over eight core periods,
  and the FIRM ``scan_en`` buffers released for each legalization.
