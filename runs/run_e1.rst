.. ===========================================================================
.. run_e1.rst: run e1, hold allowance and clock spacing toward release 2.1
.. ===========================================================================

=====================================================================
Run record: run e1, hold allowance and clock spacing toward release 2.1
=====================================================================

1. What was run
===============

Run e1 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
1c4d129, beside the locked files, with an empty build folder. Its changes
against run d1 (release 2.0) are these:

* the routed stage (``flow/eco.tcl``) repairs hold to 9 ps at FF and SS,
  where run d1 repaired only below 0 ps and to 2 ps, and the four sign-off
  configurations hold ``hold_slack_ns`` to at least 6 ps with a
  ``[[goal]]``;
* the 64 free leaf clock nets have the default spacing (section 3);
* the abstract's obstruction covers the whole outline (section 5);
* every flow stage, leakage-ECO step, view and GDS step holds a lock
  (section 6).

Trial t1 ran the same flow from the clock tree on run d1's build folder.
Its databases to detailed routing are byte-equal to run e1's. Its routed
stage ran while run e1 routed, and the kernel ended it for lack of memory
after 31 min in the router (23 GB for each router). Run e1 reached the
routed stage, which stopped in the router twice (section 2). It was then
stopped by hand, so no leakage ECO, view or sign-off of release 2.1 exists
yet. The lines quoted below are in ``runs/run_e1/route_and_eco.txt``.

2. Hold allowance
=================

Placement and the tree repair hold to 10 ps on estimated parasitics, and
the extracted routes of run d1 lost up to 9.3 ps of that, which left +0.7
ps at FF on the port path from ``scan_in[0]`` and +5.2 ps inside lane 3's
FMA. The routed stage repaired hold only where it was below 0 ps, so
nothing was repaired. The stage now repairs to 9 ps: 6 ps for the
allowance and 3 ps for the difference between its session and sign-off's
timing and for the nets routed again. On the routed database of run e1 the
stage found 60 endpoints under 9 ps and added 60 BUFx2_ASAP7_75t_R
(4.4 um2, 0.05% of the cell area)::

    eco: before, read from SPEF, after the skew trim, setup at SS 36.7 ps, hold at FF 4.2 ps, hold at SS 14.9 ps
    [INFO RSZ-0046] Found 60 endpoints with hold violations.
    eco: 60 cells added, 0 resized or moved, 0 removed; 120 nets to route again, 0 wires removed

Routing the 120 nets again failed. The router's first pass on a routed
database visits every region, which left 885 markers on a layout that had
none, and its third pass stopped at the SE pin of a flip-flop that no edit
had touched::

    [INFO DRT-0199]   Number of violations = 885.
    [INFO DRT-0199]   Number of violations = 838.
    [ERROR DRT-1231] Pin g_lane\[0\].u_lane/g_bank\[0\].panel_b\[21\]$_DFF_P_/SE does not have access point
    eco: router stopped (DRT-1231); wires of 393 nets beside 62 cells removed
    [INFO DRT-0199]   Number of violations = 2488.
    [INFO DRT-0199]   Number of violations = 1696.
    [ERROR DRT-1231] Pin g_lane\[0\].u_lane/g_bank\[0\].panel_b\[21\]$_DFF_P_/SE does not have access point

The placed database of the stage was written again in a session of its own
and read. No new buffer sits in the row of either flip-flop named, and
their ``scan_en`` leaf nets and their wires are unchanged, so neither the
new cells nor the cleared wires explain the lost access point. Run d1's
routed stage stopped in the same way at an SI pin with no cell changed
(``runs/release_2_0.rst``, section 3). The repair itself is therefore not
the fault. The router's rerun of a routed database is, and any repair that
adds a cell after detailed routing meets it.

Two ways remain. Trial t1-eco2 recomputes the access points with
``pin_access`` before the rerun and runs the router with
``-no_pin_access`` (section 7). If the rerun cannot be made reliable, the
allowance must be met before detailed routing, with a larger hold margin
at global routing for the paths whose extracted hold falls furthest below
their estimate (the port paths from ``scan_in``), so that the routed stage
has no cell to add.

3. Clock spacing rule
=====================

All three of run d1's router markers lay at flip-flop clock pins on M2 of
the free leaf nets ``net_clkbuf_free_leaf_26`` and ``_29``, where the
router counted the clock's double spacing. The tree builder gives double
spacing (``CTS_NDR_0``) to its root net only. ``flow/cts.tcl`` then splits
the flip-flops that no clock gate drives off the root net with
``insert_buffer``, and each new net kept the root's rule. So 64 leaf nets
with 825 flip-flop clock pins carried double spacing into the pins' access
on M2, among the flip-flops' own M2 shapes, while the flip-flops under
the clock gates are reached by leaf nets of default spacing. The rule now
stays on the root net, the top tree, the delay and group buffers and the
RAM buffers (313 nets), and the free leaf nets get the default, like every
other leaf net (specification section 6.2).

+-------------------------------+----------------------------+-----------------------------+
| Figure                        | Run d1                     | Run e1                      |
+===============================+============================+=============================+
| nets with double spacing      | 377, of them 64 ending at  | 313, none ending at a       |
|                               | 825 flip-flop clock pins   | flip-flop                   |
+-------------------------------+----------------------------+-----------------------------+
| router markers by pass        | 20,273, 2,707, 2,223, 115, | 19,279, 2,559, 1,937, 73, 0 |
|                               | 32, then 3 after pass 6    | (done after pass 5)         |
+-------------------------------+----------------------------+-----------------------------+
| detailed routing              | 54 min                     | 60 min, part of it beside   |
|                               |                            | trial t1's router           |
+-------------------------------+----------------------------+-----------------------------+
| setup at SS after routing     | +11.1 ps                   | +33.0 ps                    |
+-------------------------------+----------------------------+-----------------------------+
| hold at FF after routing      | +0.2 ps                    | +3.5 ps                     |
+-------------------------------+----------------------------+-----------------------------+

The router's report after detailed routing is empty, the rule's spacing
counted. The routed stage that should keep it so is the one of section 2,
so the final database of release 2.1 does not exist yet.

4. Bench on other mutant draws
==============================

New cases follow the locked cases in the seeded runs, the RAM models
assert their access rules, and ``make mutant-proofs`` proves one survivor
equivalent (specification sections 7.2 and 7.3,
``runs/mutants_control.rst``). On commit 6fe251e the mutants check passed
both bars on the default draw and on each of seeds 11 to 16
(``runs/run_e1/mutant_draws.txt``):

+---------+----------+----------+-------------+----------+
| Draw    | All, 2.0 | All, now | Control,    | Control, |
|         |          |          | 2.0         | now      |
+=========+==========+==========+=============+==========+
| default | 28       | 29       | 17          | 18       |
+---------+----------+----------+-------------+----------+
| 11      | 25       | 27       | 15          | 15       |
+---------+----------+----------+-------------+----------+
| 12      | 24       | 26       | 16          | 18       |
+---------+----------+----------+-------------+----------+
| 13      | 25       | 27       | 16          | 17       |
+---------+----------+----------+-------------+----------+
| 14      | 27       | 27       | 18          | 19       |
+---------+----------+----------+-------------+----------+
| 15      | 23       | 28       | 18          | 18       |
+---------+----------+----------+-------------+----------+
| 16      | 27       | 29       | 18          | 19       |
+---------+----------+----------+-------------+----------+

The bars are 26 of 30 and 14 of 20. Writing the new cases showed that the
engine misses the interface's cycle bound for some two-column panels:
``tb/run_case.sh width_two_bound`` (``make bound-width-two``) fails with
17 x 2 to 20 x 2 panels at 103 cycles against 101.58. Heights 22 to 24,
33 to 36 and 49 to 52 were also seen over the bound in single-panel runs
during case writing. The case is kept out of the bench runs and listed as a
miss.

5. LEF obstruction
==================

``write_abstract_lef -bloat_occupied_layers`` bloats each layer to the
block's bounding box, and nothing of the block lies above y = 128.543 um
(the core ends at 128.520 um and the north edge has no pin), so every
obstruction of release 2.0's views ends 0.517 um short of the 129.060 um
outline. ``flow/views.tcl`` now adds an M1 obstruction over the die in the
writing session only, which widens the box to the outline, and stops if any
obstruction then differs from the die. Run on copies of run d1's two ECO
databases, it changes only the 15 obstruction rectangles
(``RECT 0 0 180.576 128.543`` to ``RECT 0 0 180.576 129.06``). With the
check's M1 line removed it failed as intended. The committed views are
still release 2.0's.

6. One make per stage
=====================

Each stage takes a lock file while its hash is written and while it runs,
and each step of the leakage ECO, the views and the GDS takes one beside
its output. A make that waited finds the output newer than its inputs and
skips the step. ``make check-stage-hash`` (in CI) runs four makes at once,
with stub tools, on a stage and on the ECO, views and GDS steps::

    stage hash   0 of 40 rounds changed the hash file  PASS
    stage run    1 run in each of 5 rounds of four makes, 42 waits for the lock  PASS
    step run     24 steps, each run once in each of 3 rounds of four makes, 170 waits for a lock  PASS

With a lock taken out (``tests/faults/stage_lock_removed.patch``,
``step_lock_removed.patch``) the checks fail, as ``make
check-fault-stage-hash`` shows::

    fault stage-lock: caught: stage run    round 1 ran the stage 4 times
    fault step-lock: caught: step run     round 1 ran eco/leakage.tcl 4 times

7. Trial t1-eco2
================

@@TRIAL@@

8. What was not run
===================

No final database, leakage ECO, view, sign-off run or own check of
release 2.1 exists. The hold goal of the four configurations is therefore
not yet judged, and the release 2.0 views stay committed. CI (``.ci/run``
on a clean clone of 6fe251e, empty HOME) passed in 14 min 47 s, beside
other runs.
