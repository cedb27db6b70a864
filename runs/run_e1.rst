.. ===========================================================================
.. run_e1.rst: run e1, hold allowance and clock spacing toward release 2.1
.. ===========================================================================

=======================================================================
Run record: run e1, hold allowance and clock spacing toward release 2.1
=======================================================================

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

A larger hold margin at global routing would avoid the routed stage's
cells, but the estimate and the extraction differ by up to 10.2 ps at an
endpoint (median 1.6 ps), and 3,836 endpoints lie under 16 ps on the global
routes (``runs/run_e1/hold_estimate_gap.txt``). Of the 70 endpoints under 9
ps after routing, 41 are scan inputs (SI) and most others are lane 3's FMA
stage 3 to 4 (``s4_operation``), paths from one register to the next with
no cell between them, which the stage's Vt step did not touch because it
left registers out. Section 7 gives the two trials that followed.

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

Trial t1-eco2 ran the routed stage of 1c4d129 on trial t1's routed
database (byte-equal to run e1's) with the access points computed by
``pin_access`` before the rerun and the router run with ``-no_pin_access``.
It stopped at the same pin in the same pass
(``runs/run_e1/trial_eco2.txt``), so the stored access points lack it too.

Trial t1-eco3 ran the stage of commit 17a560c on the same database. Its Vt
step now counts the launching register of a failing hold path, so a path
with no cell between two registers is slowed by its first register. New
cells are added only below a floor of 7 ps, the allowance and the session's
difference from sign-off, since Vt swaps move no wire. Fill, the final
database and GDS followed (``runs/run_e1/trial_eco3.txt``; its final
database by unit in ``runs/run_e1/final_layout.png``, from
``scripts/unit_picture.py``)::

    eco: 70 Vt swaps, setup at SS 36.7 ps, hold 8.0 ps
    [stage] 5_3_eco          cells  61731  area   8742.6 um2  WNS    36.7 ps  TNS       0.0 ps  SLVT 16.3%
    eco: 5_3_eco.odb with func.sdc, setup at SS 36.7 ps, hold at FF 7.5 ps, hold at SS 28.1 ps

Sign-off's timing and routing checks of ``aoraki_lu_900`` on that final
database (``--only slack,goals,routing``) passed. The hold goal passed and
the two goals that those checks do not measure stood unjudged, as
expected with ``--only``.

+------------------------------+---------------------+---------------------+
| Figure at 1,111 ps           | Run d1 (closure)    | Trial t1-eco3       |
+==============================+=====================+=====================+
| setup at SS                  | +16.5 ps            | +36.7 ps            |
+------------------------------+---------------------+---------------------+
| hold at FF / TT / SS         | +0.7 / +11.7 /      | +6.8 / +16.3 /      |
|                              | +13.7 ps            | +28.1 ps            |
+------------------------------+---------------------+---------------------+
| router markers, final        | 3 in the router's   | 0, no rerun         |
| database                     | report              |                     |
+------------------------------+---------------------+---------------------+
| cells, cell area             | 61,729, 8,742.3 um2 | 61,731, 8,742.6 um2 |
+------------------------------+---------------------+---------------------+

The hold goal of 6 ps is met with 0.8 ps to spare, and sign-off read 0.7
ps less at FF than the stage's own session (7.5 ps with the func
constraints). No hold buffer was added, so the allowance costs no area.
The leakage ECO of each bin then ran on that final database, and sign-off's
timing check of each ECO configuration (``--only slack,goals``) passed with
the hold goal met. The ECO's hold margin of 6 ps, judged at SS, TT and FF
in sessions of one corner, keeps the allowance. It recovers about what it
recovered on run d1.

+------------------------------+---------------------+---------------------+
| Figure                       | 800 MHz, t1-eco3    | 900 MHz, t1-eco3    |
|                              | (run d1)            | (run d1)            |
+==============================+=====================+=====================+
| setup at SS                  | +1.3 ps (+1.3)      | +1.0 ps (+1.1)      |
+------------------------------+---------------------+---------------------+
| hold at FF / TT / SS         | +6.8 / +16.5 /      | +6.8 / +16.5 /      |
|                              | +28.1 ps (+3.1 at   | +28.1 ps (+3.1 at   |
|                              | FF)                 | FF)                 |
+------------------------------+---------------------+---------------------+
| RVT share                    | 83.7% (83.4%)       | 82.2% (82.1%)       |
+------------------------------+---------------------+---------------------+
| leakage at SS, before and    | 1.953 to 1.394 mW   | 1.953 to 1.408 mW   |
| after (estimate)             | (1.955 to 1.396)    | (1.955 to 1.410)    |
+------------------------------+---------------------+---------------------+


8. What was not run
===================

``make signoff`` has not run at commit 17a560c, so there is no clean-clone
run of the new routed stage, no full sign-off of any configuration, and no
own check, view or layout picture of release 2.1. Trial t1's figures rest
on databases that were built stage by stage, with its ECO stage run by
hand after two stopped runs. The release 2.0 views stay committed. CI
(``.ci/run`` on a clean clone, empty HOME) passed on 6fe251e in 14 min 47
s, beside other runs, and on 19268d1 in 11 min 25 s.
