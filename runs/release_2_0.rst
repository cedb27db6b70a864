.. ===========================================================================
.. release_2_0.rst: run d1, one layout at 1,111 ps for both speed bins
.. ===========================================================================

===================================================
Run record: run d1, both speed bins from one layout
===================================================

1. What was run
===============

Run d1 is the flow of commit b0eb344 from a clean checkout (a new work tree
with an empty build folder), closed at 1,111 ps: synthesis to global route
(``make route``, 8 threads, 21 min), then detailed routing, the ECO stage,
fill, the final database and GDS (``make gds``; detailed routing 61 min on
12 threads). Its changes against run c4 (release 1.0) are those judged on
trial t900-2 (``runs/trial_1111.rst``):

* the period of 1,111 ps for the flow (``FLOW_PERIOD_PS``), and each bin's
  period as a variable of mode func in the constraints;
* the RTL of b0eb344: the assertion-only registers moved into bound
  checkers (19 bits), the radix-16 reciprocal step, the lowest-slot search
  of both masks in each lane, and the ingress gates that open on every
  header beat (specification section 4);
* the pins placed from ``flow/pins.tsv``, the pins of release 1.0;
* ``scan_en``'s setup checked over eight core periods in the flow's own
  constraints, and the FIRM ``scan_en`` buffers released for each
  legalization after repair.

2. Figures to the routed database
=================================

The stages are compared below with run c4 (1,250 ps) and trial t900-2
(release 1.0 at 1,111 ps). Setup is at SS, on placement estimates up to the
tree, on the global routes after it and on extracted parasitics after
detailed routing.

+------------------+---------------------------+---------------------------+------------------------------+
| Stage            | Run c4 (1,250 ps)         | Trial t900-2 (1,111 ps)   | Run d1 (1,111 ps)            |
+==================+===========================+===========================+==============================+
| 1_synth          | 58,835 cells, 7,546.0 um2 | same netlist              | 61,153 cells, 7,811.7 um2    |
+------------------+---------------------------+---------------------------+------------------------------+
| 3_place          | +114.2 ps, SLVT 12.9%     | -1.1 ps, SLVT 12.9%       | +44.7 ps, SLVT 16.5%,        |
|                  |                           |                           | utilization 57.0%            |
+------------------+---------------------------+---------------------------+------------------------------+
| 4_2_cts_repair   | +90.7 ps                  | +35.3 ps, 802 hold        | +63.3 ps, 914 hold buffers,  |
|                  |                           | buffers                   | 1,523 tree buffers           |
+------------------+---------------------------+---------------------------+------------------------------+
| 5_1_global_route | +48.5 ps, overflow 0      | +8.5 ps, overflow 0       | +10.0 ps, overflow 0, SLVT   |
|                  |                           |                           | 16.3%                        |
+------------------+---------------------------+---------------------------+------------------------------+
| 5_2_detail_route | 0 markers                 | not routed                | 3 markers (M2 spacing on two |
|                  |                           |                           | clock leaf nets)             |
+------------------+---------------------------+---------------------------+------------------------------+
| 5_3_eco, before  | +67.1 ps (after the ECO)  |                           | +16.5 ps at SS, hold +2.0 ps |
| repair           |                           |                           | at FF, after the skew trim   |
+------------------+---------------------------+---------------------------+------------------------------+

At global route the worst path of each class was: reciprocal +10.0 ps
(``value_fraction[7]`` to ``remainder[3]``, 22 cells), broadcast into a
panel pin gate +35.1 ps, other gate enables +59.1 ps, FMA +79.6 ps, ports
+83.1 ps (``in_valid`` to the load gate). The ingress and lane changes moved
their classes from +12.3 and +14.2 ps (t900-2) to +83.1 and +35.1 ps. The
reciprocal's new step did not move its class at global route: repair after
the tree brings every path to its 60 ps margin on placement estimates, and
the reciprocal's wires then cost it about 53 ps on the global routes, as in
every earlier run. The layout picture (``runs/release_2_0/route_layout.png``,
from the routed database) shows why: the reciprocal's cells lie in two
groups on either side of column RAM 2, 2,793 of them at x = 50 to 90 um and
958 at x = 100 to 120 um, all below y = 40 um. A placement region for the
unit is the next change to judge at global route.

3. ECO stage: router stop and fix
=================================

The ECO stage found nothing to repair but the three markers, and its
reroute stopped in the router's second pass::

    eco: before, 3 router markers left by the detailed route stage
    [INFO DRT-0199]   Number of violations = 2820.
    [ERROR DRT-1231] Pin g_lane\[1\].u_lane/u_fma/s3_carry\[20\]$_DFF_P_/SI does not have access point
    Error: eco.tcl, 185 DRT-1231

The reroute kept every wire, including those of the marked clock nets, and
its retry after DRT-1231 clears only the wires beside changed cells, of
which there were none. The first fix (commit 990cdfe) removes the wires of
the marker nets before the reroute and counts their cells as changed, so
that a retry clears the wires beside them too. On the same routed database
the stage then stopped twice more at the same pin::

    eco: 0 cells added, 0 resized or moved, 0 removed; 2 nets to route again, 2 wires removed
    [INFO DRT-0199]   Number of violations = 2824.
    [INFO DRT-0199]   Number of violations = 2770.
    [ERROR DRT-1231] Pin g_lane\[1\].u_lane/u_fma/s3_carry\[20\]$_DFF_P_/SI does not have access point
    eco: router stopped (DRT-1231); wires of 195 nets beside the changed cells removed
    [INFO DRT-0199]   Number of violations = 6169.
    [INFO DRT-0199]   Number of violations = 5542.
    [ERROR DRT-1231] Pin g_lane\[1\].u_lane/u_fma/s3_carry\[20\]$_DFF_P_/SI does not have access point
    Error: eco.tcl, 201 DRT-1231

The flip-flop lies at (52.4, 112.1) um, about 60 um from both clock leaf
nets (x 25 to 65 um, y 41 to 50 um), so the cleared ring did not reach it.
Each attempt cost a full pass of the router (12 and 20 min) and left more
markers than it started with, since the router's first pass on a routed
database moves wires everywhere. The second fix (commit 608038b) reads the
stage's log for the pins that the router names in DRT-1231 and clears the
wires beside their cells as well, for at most three attempts. On the same
routed database it stopped at the same pin after two passes (2,824 and
2,770 markers), then cleared the wires of 209 nets beside 29 cells (the 28
flip-flops of the two clock nets and that one) and ran again, whose first
pass left 6,214 markers. It was still running when this record was
written, and its result is not part of it. A reroute that starts from a
routed database moves wires everywhere in its first pass and needs the
later passes to settle, so six passes may not bring it back to zero.
Clearing the markers inside the detailed route stage is the alternative.

4. What was not run
===================

The fill, the final database and the GDS of run d1, the leakage ECO of each
bin, the views, sign-off of the four configurations, the own checks on the
final netlists and the lockstep against the RTL have not run on run d1.
Two checks ran on its intermediate databases: the sign-off command's rtl
check passed on the stitched netlist (``aoraki_lu_900``, 6 of 6) and on the
routed netlist (``aoraki_lu``, 6 of 6), so the two 'tool:' rows of release
1.0 were removed from ``signoff/pending``; and the floorplan check passed on
the placed database (10 of 10, utilization 57.0%, every pin as in
``flow/pins.tsv``). The routed netlist (written from
``5_2_detail_route.odb`` without fill and tap cells) ran in lockstep with
the RTL over every case with three seeds (``scripts/rtl_lockstep.py``): 60
of 60 runs passed, with no output or RAM access different in 411,866
compared cycles.

The ECO stage's timing read on the extracted routes before any repair:
setup +16.5 ps at SS at 1,111 ps, hold +2.0 ps at FF and +16.1 ps at SS,
with no pin over the slew or load limit. Whether the reroute of the markers
keeps these figures is open.
