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
(``make route``, 8 threads, 21 min), then detailed routing (61 min on 12
threads). Its ECO stage stopped in the router twice; with the fix of
commit e6d3b85 (section 3) the stage, fill, the final database and GDS ran
on the same routed database, followed by the leakage ECO of each bin, the
views, sign-off of the four configurations and the own checks. This is
the run of release 2.0. Its changes against run c4 (release 1.0) are
those judged on trial t900-2 (``runs/trial_1111.rst``):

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
| 5_3_eco          | +67.1 ps (after the ECO)  |                           | +16.5 ps at SS, hold +2.0 ps |
|                  |                           |                           | at FF, after the skew trim   |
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
pass left 6,214 markers. That attempt ended with the session, unfinished.

The markers themselves were then read. Two lie between two M2 wires of
``net_clkbuf_free_leaf_29`` on neighbouring tracks, 18 nm apart where both
end at one via stack. The third lies between the end of an M2 wire of
``net_clkbuf_free_leaf_26`` and the M2 obstruction of the flip-flop
``g_lane[1].u_lane/op2[0][0]``, 25 nm along and 18 nm across. Both nets
carry the clock tree's non-default rule of double spacing, and the router's
last pass judges its wires by that rule, whereas the technology LEF asks
for 18 nm. The checker that sign-off runs (``drt::check_drc`` on the
written database) found none of the three in a 1 um window around each.

The fix (commit e6d3b85) checks each marker of the router's report afresh
in such a window before any reroute, and only a marker found again goes to
the reroute. ``make check-fault-eco-markers`` draws an M2 rectangle of
another net over the first marker and sees it stand (2 of 3 markers then
stand). On run d1 the stage wrote its database in 3 min::

    eco: before, 3 router markers left by the detailed route stage, 0 of them found afresh
    eco: 0 Vt swaps, setup at SS 16.5 ps, hold 2.0 ps
    [stage] 5_3_eco          cells  61729  area   8742.3 um2  WNS    16.5 ps  TNS       0.0 ps  SLVT 16.3%
    eco: 5_3_eco.odb with func.sdc, setup at SS 16.5 ps, hold at FF 0.9 ps, hold at SS 13.6 ps

The five clock cells swapped by the skew trim are the only change (skew at
SS 41.0 to 35.4 ps). The three places keep less than the tree's double
spacing and are listed in ``reports/5_3_eco.markers.tsv`` of the build.
Sign-off's routing check passed in every configuration (section 5). Fill,
the final database and GDS followed in 4 min.

4. Leakage ECO of each bin
==========================

The leakage ECO ran once for each bin on run d1's final database, at the
bin's own period (``make eco``, ``make eco-900``, 4 threads each). The
table below gives the figures before and after, from
``build/eco*/reports``. Leakage includes the RAMs' 1.031 mW at SS and TT,
which rest on their typical-only views.

+-------------------------+-----------+-----------------+-----------------+-----------------+
| Figure                  | Closure   | 800 MHz bin     | 900 MHz bin     | Release 1.0     |
|                         |           | (1,250 ps)      | (1,111 ps)      | (run c4)        |
+=========================+===========+=================+=================+=================+
| swaps                   |           | 14,228          | 13,892          |                 |
+-------------------------+-----------+-----------------+-----------------+-----------------+
| RVT / SLVT              | 61.1% /   | 83.4% / 0.5%    | 82.1% / 0.8%    | 82.5% / 0.8%    |
|                         | 16.3%     |                 |                 |                 |
+-------------------------+-----------+-----------------+-----------------+-----------------+
| leakage at SS           | 1.955 mW  | 1.396 mW        | 1.410 mW        | 1.411 mW        |
+-------------------------+-----------+-----------------+-----------------+-----------------+
| leakage at TT           | 1.158 mW  | 1.069 mW        | 1.071 mW        | 1.072 mW        |
+-------------------------+-----------+-----------------+-----------------+-----------------+
| setup at SS, ECO's own  | +16.5 ps  | +1.3 ps         | +1.1 ps         | +1.0 ps         |
| timing                  |           |                 |                 |                 |
+-------------------------+-----------+-----------------+-----------------+-----------------+

The 900 MHz bin recovers almost as much as the 800 MHz bin: the closure at
1,111 ps left most cells far from critical, and the ECO swaps each cell by
its own slack.

5. Sign-off
===========

The four configurations ran on run d1's databases at commit 089d106 with
``--record`` (``runs/release_2_0/verdicts.txt``, figures in
``runs/signoff.csv``). Each one passed.

+----------------------------------+------------------+---------+-----------------------------------------------+
| Configuration                    | Database, period | Verdict | Items                                         |
+==================================+==================+=========+===============================================+
| ``signoff/aoraki_lu.toml``       | closure, 1,250   | PASS    | 28 passed; frozen, antenna, rebuilt, levels,  |
|                                  | ps               |         | faults and record not applicable              |
+----------------------------------+------------------+---------+-----------------------------------------------+
| ``signoff/aoraki_lu_900.toml``   | closure, 1,111   | PASS    | 28 passed, goal period_ns at most 1.111 met   |
|                                  | ps               |         |                                               |
+----------------------------------+------------------+---------+-----------------------------------------------+
| ``signoff/aoraki_lu_eco.toml``   | ``build/eco``,   | PASS    | 30 passed, frozen (26) and rebuilt (4)        |
|                                  | 1,250 ps         |         | included                                      |
+----------------------------------+------------------+---------+-----------------------------------------------+
| ``signoff/aoraki_lu_eco_900``    | ``build/eco_900``| PASS    | 30 passed, frozen (26), rebuilt (4) and the   |
| ``.toml``                        | , 1,111 ps       |         | period goal included                          |
+----------------------------------+------------------+---------+-----------------------------------------------+

The first run of ``aoraki_lu_900`` failed power and ir, since the workload
ran ``clk`` at 1.25 ns while mode func signs off at 1.111 ns::

    fail period/clk: the workload test=workload runs clk at 1.25 ns, and the mode func signs it off at 1.111 ns; pass the bench that period in power.workload

Both 900 MHz configurations now pass ``+period_ns=1.111`` to the workload
(commit 089d106), and the second run passed. The rtl check passed in every
configuration (6 of 6), so release 1.0's two 'tool:' rows stay removed and
``signoff/pending`` is empty. The routing check notes that nets with a
non-default rule were held to the LEF's spacing, which covers the three
places of section 3. The drc check ran the deck on 50 of the die's 247
windows, as it draws them. Mutants stand at 28 of 30 and 17 of 20 by the
design's own bench, as before.

The release bars (``signoff run --release``) were then applied to both
leakage-ECO configurations, the databases that ship: SIGNOFF PASS for
each, 31 items passed (``runs/release_2_0/release_bars.txt``).

The worst path of each configuration, mode and check is trimmed into
``runs/release_2_0/worst_paths.txt`` (``scripts/worst_paths.py``). The
table below lists them, slack in ps.

+----------+-------+-----------+--------+--------------------------------------------------------------+
| Database | Mode  | Check     | Slack  | Path                                                         |
+==========+=======+===========+========+==============================================================+
| closure  | func  | setup, SS | +155.5 | ``u_sequencer/cmd_pass`` to the enable of                    |
| 1,250 ps |       |           |        | ``g_lane[0].u_lane/g_bank[0].u_gate_panel_pins/u_icg``       |
+----------+-------+-----------+--------+--------------------------------------------------------------+
| closure  | func  | setup, SS | +16.5  | the same path at 1,111 ps                                    |
| 1,111 ps |       |           |        |                                                              |
+----------+-------+-----------+--------+--------------------------------------------------------------+
| closure  | func  | hold, FF  | +0.7   | port ``scan_in[0]`` to ``g_lane[0].u_lane/column_read[22]``  |
| both     |       |           |        | (SS +13.7, TT +11.7)                                         |
+----------+-------+-----------+--------+--------------------------------------------------------------+
| closure  | shift | setup, SS | +6,983 | port ``in_valid`` to the enable of                           |
| both     |       |           |        | ``u_ingress/u_gate_load/u_icg``                              |
+----------+-------+-----------+--------+--------------------------------------------------------------+
| closure  | shift | hold, FF  | +0.7   | the path of func, on ``scan_clk``                            |
| both     |       |           |        |                                                              |
+----------+-------+-----------+--------+--------------------------------------------------------------+
| ECO, 800 | func  | setup, SS | +1.3   | ``g_lane[0].u_lane/u_fma/s4_magnitude[38]`` to               |
|          |       |           |        | ``g_lane[0].u_lane/u_fma/s5_inexact``                        |
+----------+-------+-----------+--------+--------------------------------------------------------------+
| ECO, 900 | func  | setup, SS | +1.1   | ``u_reciprocal/value_fraction[7]`` to                        |
|          |       |           |        | ``u_reciprocal/remainder[2]``                                |
+----------+-------+-----------+--------+--------------------------------------------------------------+
| ECO,     | func  | hold, FF  | +3.1   | port ``scan_in[0]`` to ``g_lane[0].u_lane/column_read[22]``  |
| both     |       |           |        | (SS +26.5, TT +15.5)                                         |
+----------+-------+-----------+--------+--------------------------------------------------------------+
| ECO, 800 | shift | setup, SS | +6,842 | port ``in_data[35]`` to ``u_ingress/height[4]``              |
+----------+-------+-----------+--------+--------------------------------------------------------------+
| ECO, 900 | shift | setup, SS | +6,900 | port ``in_data[35]`` to ``u_ingress/height[4]``              |
+----------+-------+-----------+--------+--------------------------------------------------------------+
| ECO,     | shift | hold, FF  | +3.1   | the path of func, on ``scan_clk``                            |
| both     |       |           |        |                                                              |
+----------+-------+-----------+--------+--------------------------------------------------------------+

The closure's worst setup path is release 1.0's, from the sequencer's
``cmd_pass`` into a panel pin gate of lane 0, now with 16.5 ps left at
1,111 ps. Its hold margin of 0.7 ps at FF sits on a scan input that the
leakage ECO slows, so both bins' ECO databases keep 3.1 ps there.

6. Own checks
=============

``make own-checks`` ran on the closure and on both ECO databases
(``runs/release_2_0/own_checks.txt``): all passed. The floorplan check
passed on the placed database (10 of 10, utilization 57.0%, every pin as
in ``flow/pins.tsv``) and on each final database (9 of 9). Scan shift,
four-state reset, the clock check at SS, TT and FF, the constant
registers and the Vt mix passed on both bins. The final netlists of the
closure and of both bins ran in lockstep with the RTL over every case with
three seeds: 60 of 60 runs each, with no output or RAM access different in
411,866 compared cycles (a simulation, not a proof). The make of the own
checks first ran synthesis again, since an earlier run of two makes side
by side on one build folder had garbled the synthesis stage's hash file;
the netlist came out byte-equal (``1_synth.v``), so no later stage ran.

7. Figures of both bins against release 1.0
===========================================

The table is generated by ``scripts/bin_figures.py`` from the summaries in
``runs/release_2_0/figures/`` (each collected from a configuration's
``report.json``, the leakage ECO's reports and the clock check's logs).
Power, leakage and drop include the RAMs, whose views are typical only, so
those figures are estimates. The utilization row is sign-off's, over the
core with the RAMs and taps; the floorplan target of 56% is judged on the
placed standard cells (57.0%).

.. include:: ../doc/generated/bin_figures.rst

8. What was not run
===================

``make signoff`` did not run as one command from a clean checkout. Its
parts ran one by one on run d1's build folder: the flow of commit b0eb344
to the routed database (its stage scripts are byte-equal to those of
e6d3b85, which the stage hashes confirmed), then the ECO stage, fill,
final and GDS of e6d3b85, both leakage ECOs, both views, the four sign-off
configurations and the own checks. ``make signoff`` then ran as one
command in a clean clone of commit 7ff637a with an empty build folder
(``runs/release_2_0/clean_signoff.txt``). It ended with exit 0 after 185
min: all four configurations at SIGNOFF PASS and every own check passed
on both bins. Its routed, ECO-stage, final and both ECO databases and its
final netlist are byte-equal to run d1's, and its views equal the
committed ones. Only lock was not applicable there, since no lock folder
lies beside the clone. The views' rebuild check ran in the ECO
configurations only.
The timing models of both bins were checked against flat timing (``make
check-liberty`` and ``check-liberty-900``): 7,644 figures within 2.0 ps in
each. CI (``.ci/run`` on a clean clone of 7ff637a with an empty HOME)
passed in 15 min 46 s; its placed database came out at +44.7 ps, as run
d1's.

9. Rebuild after the stage hash fix
===================================

Two makes on one build folder had garbled a stage hash file (section 6),
because every make wrote the new hashes into one shared temporary file and
appended to it. ``scripts/stage_hash_race.sh`` runs four makes of the
synthesis stage's hash at once, 40 times, and fails when the file's
content changes. With the old recipe (``tests/faults/stage_hash_shared.patch``)
every round changed it or a make failed, since one make renamed the file
that another was still writing::

   stage hash   make failed in round 1  FAIL

Each make now writes its own temporary file and renames it only when the
hashes differ, and no round changed the file::

   stage hash   0 of 40 rounds changed the hash file  PASS

Both runs are in CI (``make check-stage-hash check-fault-stage-hash``).
Note that the fix does not make two makes safe when both find one stage
out of date: each then runs that stage into the same files.

Since ``flow/flow.mk`` is an input of every stage, ``make signoff`` at
commit 7e2beea ran every stage again on run d1's build folder
(``runs/release_2_0/rebuild_7e2beea.txt``). It ended with exit 0 after
167 min, with all four configurations at SIGNOFF PASS (lock compared and
passed) and every own check passed on the closure and both bins. Every
database, netlist, LEF and Liberty file is byte-equal to run d1's. The
GDS and SPEF files differ only in the time that they carry: ``strmcmp``
finds the same layouts as in the clean clone of 7ff637a, and the SPEF
files are equal to that clone's without their ``*DATE`` line. Run d1's own
GDS and SPEF files were overwritten by this run, so they were compared
through that clone.
