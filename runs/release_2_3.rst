.. ===========================================================================
.. release_2_3.rst: release 2.3, two-lane drop fix and scan_en timing
.. ===========================================================================

====================================================================
Run record: release 2.3, two-lane drop fix and scan_en in mode shift
====================================================================

1. Summary
==========

Release 2.3 mends two faults. At two lanes, a panel dropped by an early
``in_last`` in column 0 could leave its largest word as the next panel's
pivot. In sign-off, mode shift held ``scan_en`` at 1 by case analysis, so
no path from ``scan_en`` was timed in any mode. The first is an RTL change
in the two-lane branch of ``lu_lane.sv``, proven not to change the
four-lane design, so the layout keeps every cell. The second is a change
of ``constraints/shift.sdc``, which the flow's routed stage, the
functional ECO's timing step, both leakage ECOs, the views and sign-off
read. Run j1 is ``make signoff SIGNOFF_ARGS=--record`` from an empty
build folder, which rebuilt everything from RTL to the four sign-offs and
the own checks in one command.

2. Two-lane pivot scan after a dropped panel
============================================

2.1 Cause and change
--------------------

At two lanes each lane loads two banks at once, and their column-0 load
candidates meet in a pair register (``pair_valid``, ``pair_last``, with
the value and row) before ``lu_pivot_scan``. The four-lane path has no such
register. When a panel is dropped on a column-0 beat and the next header
is taken on the next edge, the dropped beat's candidate is in the load
register in the cycle of the new panel's ``panel_start``. At four lanes it
reaches the scan in that cycle and is discarded by the scan's clear. At two
lanes the pair register took it at that edge, and the scan took it as the
new panel's first candidate one cycle after its clear. ``pair_last``
could carry a last-beat flag into the new panel in the same way and set
its column's done state. Both now clear on ``panel_start`` as on reset
(commit affa2aa). The registers before the pair, ``load_scan`` and
``store_last``, are not cleared by a panel start, but outside the
two-lane branch they reach the scan and ``bank_done`` without a register
between, and both of those clear in the ``panel_start`` cycle, so a
stale value there is discarded.

2.2 Test
--------

Case ``column_zero_drops`` (``model/gen_cases.py``) opens with the
sequence in which the fault was found and then drops a panel at each beat
of column 0 of six shapes, 13 drops in all, each followed at once by a
good panel. The dropped words are larger than every word of the good
panels, so a stale candidate would take the pivot. ``tb/run_case.sh
--lanes 2`` builds the locked testbench with the top's default lane count
set to two, and ``--drops`` binds ``tb/lu_drop_log.sv``, which fails the
run unless every drop is followed by a header on the next edge.

+-----------------------------------+---------------------+--------------------------------------+
| Run                               | Result              | First difference                     |
+===================================+=====================+======================================+
| two lanes, ``lu_lane.sv`` before  | BENCH FAIL          | output beat 1: got ``40800000        |
| affa2aa                           |                     | 3b44051b 3b02ae12 3a82ae12``,        |
|                                   |                     | expected ``3f000000 3ec00000         |
|                                   |                     | 3e800000 3e000000``; trailer 0 entry |
|                                   |                     | 0 3, expected 7                      |
+-----------------------------------+---------------------+--------------------------------------+
| two lanes, present RTL            | BENCH PASS, 13 of   |                                      |
|                                   | 13 drops followed   |                                      |
|                                   | on the next edge    |                                      |
+-----------------------------------+---------------------+--------------------------------------+
| four lanes, both RTL files        | BENCH PASS          |                                      |
+-----------------------------------+---------------------+--------------------------------------+

``make lanes-two-drops``, ``lanes-four-drops`` and
``check-fault-lane-pair`` (which requires the two-lane run to fail on
the file before the change and the four-lane run to pass) are in CI
(``runs/release_2_3/lanes_drops.txt``).

The two-lane shapes stop at 9 rows (3 beats in column 0). The bench holds
each panel to the four-lane bound N(h, w) when it runs without stalls,
which a two-lane build misses from 10 rows, and with stalls the next header
is no longer taken on the next edge. No drop in a panel of more than 9
rows has run at two lanes. The bench stops a run after four errors, which
the first two groups give on the former file, so each of the 13 drops was
also run by hand as a case of its own: all 13 failed on the former file
and passed on the present one (those cases are not committed).

2.3 Four lanes unchanged
------------------------

``make lane-four-equiv`` elaborates the whole design at four lanes with
the former ``lu_lane.sv`` and with the present one, flattens both with the
RAM macros as ports and proves them equivalent with Yosys (``equiv_make``,
``equiv_struct``, ``equiv_induct``): 26,057 of 26,057 points proven. At
two lanes the same proof leaves 1 point unproven, the pair register's
reset, and ``check-fault-lane-four-equiv`` requires that. Both are in CI.
The flow's synthesized netlist of run j1 (``build/flow/1_synth.v``) and one
synthesized from the former file are equal once Yosys's ``src``
attributes, which carry source line numbers, are removed.

3. ``scan_en`` in mode shift
============================

Mode func holds ``scan_en`` at 0 and mode shift held it at 1. OpenSTA
removes every path that starts at a port held by case analysis, so the
paths through the ``scan_en`` tree to the SE pin of every scan flip-flop
and the test enable of every clock gate were timed in no sign-off mode,
and the leakage ECO saw them as unconstrained. The flow's own constraints
(``flow/aoraki_lu.sdc``) leave ``scan_en`` free, so the tree was built and
repaired with these paths timed. Mode shift now leaves it free: it is an
input with the reset and test group's budget (2.5 ns, hold at 0 ns, from
the registers' mean clock arrival), and both inputs of each scan
flip-flop are timed at 10 ns (commit 8885ed1). The hand-off
``aoraki_lu.shift.sdc`` is written from the same file and carries no
constant either.

``make scan-enable-paths`` (``eco/scan_enable_paths.tcl``) times the paths
from ``scan_en`` on a bin's ECO database in the leakage ECO's session of
mode shift, once as the mode now stands and once with the former case
analysis put back. It fails when the free ``scan_en`` reaches no endpoint,
and it did fail with the former ``constraints/shift.sdc``
(``runs/release_2_3/scan_enable_fault.txt``).

The table gives the paths from ``scan_en`` on run j1's databases
(``runs/release_2_3/j1/scan_enable.txt``; the worst setup and hold paths at
SS of the 800 MHz bin in ``scan_enable_paths_ss.txt``). With the former
case analysis put back, none of the 8,440 endpoints is reached.

+----------------------------------+-----------+----------------+----------------+
| Database                         | Endpoints | Setup, SS / FF | Hold, SS / FF  |
+==================================+===========+================+================+
| patched closure (``build/feco``) | 8,440     | +6,894.5 /     | +198.8 /       |
|                                  |           | +7,155.7 ps    | +100.7 ps      |
+----------------------------------+-----------+----------------+----------------+
| 800 MHz, after the leakage ECO   | 8,440     | +6,786.1 /     | +254.1 /       |
|                                  |           | +7,122.1 ps    | +121.5 ps      |
+----------------------------------+-----------+----------------+----------------+
| 900 MHz, after the leakage ECO   | 8,440     | +6,786.1 /     | +280.9 /       |
|                                  |           | +7,122.1 ps    | +127.9 ps      |
+----------------------------------+-----------+----------------+----------------+
| any, ``scan_en`` held at 1       | 0         |                |                |
+----------------------------------+-----------+----------------+----------------+

The worst setup path runs from the port through the port buffer and the
feed, stripe, branch and leaf buffers of ``flow/scan_enable.tcl`` to a
clock gate's test enable, 433 ps after the 2.5 ns budget at SS. At SS
the worst hold path reaches an SE pin 272 ps after the clock reaches that
flop, and at FF its slack is +121.5 ps, far above the block's 6 ps hold
allowance. No path needed repair. Sign-off agrees: ``timed_endpoints``
rose from 36,014 to 44,454 in every configuration, ``exceptions`` fell
from 2 to 1 (the case analysis of mode func), and the worst setup path of
mode shift now starts at ``scan_en`` in every configuration
(``runs/release_2_3/j1/worst_paths.txt``). Before, mode shift's worst setup was a stream port's path, +6,840.3 ps at
SS after the 800 MHz leakage ECO; now it is the ``scan_en`` path at
+6,786.1 ps. Hold in mode shift is unchanged, +7.3 ps at FF, on a path
from ``scan_in[0]``.

The leakage ECO judges every swap in mode shift at SS, TT and FF
(``eco/check.tcl``), now with these paths timed; no session put a swap
back (14,301 swaps kept at 800 MHz, 13,935 at 900 MHz), and both bins
ended with release 2.2's leakage and Vt mix. The swap lists were not compared one by one with
release 2.2's, which no longer exist on this machine.

4. Run j1
=========

Run j1 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone with an
empty build folder, started at commit 8885ed1 (both changes). During the
functional ECO's routing the clone was moved to 529d32d, whose changes
(the two-lane run, the equivalence proof, documents) are read by no
flow, ECO or view step; the sign-offs and own checks ran there.

4.1 Stages
----------

+------------------------------------------+---------------+----------+
| Part of ``make signoff``                 | Ended         | Minutes  |
+==========================================+===============+==========+
| flow, RTL to the final database          | 12:13         | 85       |
| (detailed routing 55)                    |               |          |
+------------------------------------------+---------------+----------+
| functional ECO (``make feco``)           | 12:59         | 46       |
+------------------------------------------+---------------+----------+
| leakage ECOs, 800 then 900 MHz           | 13:23         | 24       |
+------------------------------------------+---------------+----------+
| views, 800 then 900 MHz                  | 13:51         | 28       |
+------------------------------------------+---------------+----------+
| sign-off, closure pair                   | 14:09         | 18       |
+------------------------------------------+---------------+----------+
| sign-off, leakage ECO pair               | 14:21         | 12       |
+------------------------------------------+---------------+----------+
| own checks on both bins                  | 14:29         | 8        |
+------------------------------------------+---------------+----------+

The command ended with exit 0 after 220 min
(``runs/release_2_3/j1/make_log.txt``). The flow's figures repeat run f2's
(``runs/release_2_1.rst``, section 2): 61,153 cells after synthesis, +44.7
ps after placement, 914 hold buffers and +63.3 ps after the tree repair,
overflow 0 and +0.6 ps at global route, detailed-route markers 19,279,
2,559, 1,937, 73 and 0, and 70 Vt swaps in the routed stage (+36.7 ps at
SS, hold +8.0 ps at FF). The routed stage now measures mode shift with
``scan_en`` free (+6,887.4 ps of setup at SS before its swaps, hold as in
mode func), and needed nothing more. The functional ECO took run h1's
course: 320 then 322 nets released, 30 then 36 new checker markers, 864
wires copied, 13 Vt swaps; its routed and released net lists are equal to
run h1's (``runs/release_2_2/h1``). The views of both bins are byte-equal
to those committed, and so is the layout picture.

4.2 Sign-off
------------

All four configurations reached SIGNOFF PASS
(``runs/release_2_3/j1/verdicts.txt``; worst paths in
``runs/release_2_3/j1/worst_paths.txt``):

+-----------------------+---------+-----------+-----------------+----------+------------------+
| Configuration         | Verdict | Setup, SS | Setup, SS,      | Hold, FF | Leakage SS / TT  |
|                       |         | func      | shift           |          |                  |
+=======================+=========+===========+=================+==========+==================+
| aoraki_lu (closure,   | PASS    | +169.1 ps | +6,894.5 ps     | +7.3 ps  |                  |
| 800 MHz)              |         |           |                 |          |                  |
+-----------------------+---------+-----------+-----------------+----------+------------------+
| aoraki_lu_900         | PASS    | +30.1 ps  | +6,894.5 ps     | +7.3 ps  |                  |
+-----------------------+---------+-----------+-----------------+----------+------------------+
| aoraki_lu_eco         | PASS    | +1.3 ps   | +6,786.1 ps     | +7.3 ps  | 1.394 / 1.069 mW |
+-----------------------+---------+-----------+-----------------+----------+------------------+
| aoraki_lu_eco_900     | PASS    | +1.0 ps   | +6,786.1 ps     | +7.3 ps  | 1.410 / 1.071 mW |
+-----------------------+---------+-----------+-----------------+----------+------------------+

The closure configurations passed 29 checks each, ``[frozen]`` with 21 of
21 items and ``nets_rerouted`` 1,178; the leakage ECO configurations
passed 30, ``[[rebuilt]]`` among them. Mutants (28 of 30, 18 of 20 in
control logic) and coverage (99.6% of lines, 99.5% of branches) are as in
release 2.2. The full set of figures by mode and corner is below, run h2
beside run j1; power, leakage and drop include the RAMs, whose views are
typical only, so those figures are estimates.

.. include:: ../doc/generated/bin_figures_2_3.rst

4.3 Own checks
--------------

``make own-checks`` ran inside ``make signoff`` and passed on both bins:
floorplan and pins, scan shift, four-state reset, constant registers, the
Vt mix, the clock check at SS, TT and FF (latest clock 278.0 ps and skew
38.4 ps at SS, as in run h2; ``runs/release_2_3/j1/clock_check.txt``), and
the final netlists of the closure and both bins in lockstep with the RTL
over every case, 108 of 108 each, ``column_zero_drops`` among them at four
lanes.

5. What failed or went unchecked
================================

* The first form of ``eco/scan_enable_paths.tcl`` stopped on the former
  constraints with a Tcl error (an empty slack passed to ``format``)
  rather than its own message; it now reports the count and fails with
  ``scan_en reaches no endpoint in mode shift``.
* The two-lane run of dropped panels stops at 9 rows, and no other bench
  run covers the two-lane build (section 2.2).
* The equivalence of section 2.3 assumes equal register states at the
  start and leaves out the RTL's immediate assertions.
* Nothing else failed. ``make check-own-faults`` ran after run j1 in the
  same clone and caught each of its 30 bad inputs
  (``runs/release_2_3/j1/own_faults.txt``).
