.. ===========================================================================
.. release_2_1.rst: runs f1 and f2, release 2.1 of both speed bins
.. ===========================================================================

==============================================================
Run record: runs f1 and f2, release 2.1 of both speed bins
==============================================================

1. What was run
===============

Run f1 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
ecb1ff0, beside the locked files, with an empty build folder. It took 160
min, 41 of them in detailed routing on 12 threads. Its changes against run
d1 (release 2.0) are those judged on run e1 and trial t1-eco3
(``runs/run_e1.rst``):

* the routed stage mends hold to 9 ps at FF and SS by Vt swaps that include
  the launching register of each path, and adds cells only below 7 ps;
* the four sign-off configurations hold ``hold_slack_ns`` to at least 6 ps
  with a ``[[goal]]``;
* the 64 free leaf clock nets have the default spacing;
* the abstract's obstruction covers the whole outline;
* every flow stage and every ECO, view and GDS step holds a lock.

Its global-routed and detailed-routed databases are byte-equal to run e1's,
and its routed stage did what trial t1-eco3 did on that database. The
views of release 2.0 were still committed, so the ECO configurations failed
the views' rebuild check (section 5). The views of run f1 were then
committed (7bc35bd), and run f2 is ``make signoff SIGNOFF_ARGS=--record`` in
a new clean clone of 7bc35bd with an empty build folder. During its
detailed routing the clone was moved forward to c9a71f1, whose only change
is the four-state check's script (section 7), which no stage or sign-off
configuration reads. Run f2 is the run of release 2.1.

2. Figures to the routed database
=================================

The stages are compared below with run d1. Setup is at SS, on placement
estimates up to the tree, on the global routes after it and on extracted
parasitics after detailed routing.

+------------------+------------------------------+------------------------------+
| Stage            | Run d1 (release 2.0)         | Runs f1 and f2               |
+==================+==============================+==============================+
| 1_synth          | 61,153 cells, 7,811.7 um2    | the same, but for the source |
|                  |                              | paths in its attributes      |
+------------------+------------------------------+------------------------------+
| 3_place          | +44.7 ps, SLVT 16.5%,        | byte-equal database          |
|                  | utilization 57.0%            |                              |
+------------------+------------------------------+------------------------------+
| 4_2_cts_repair   | +63.3 ps, 914 hold buffers   | +63.3 ps, 914 hold buffers   |
+------------------+------------------------------+------------------------------+
| 5_1_global_route | +10.0 ps, overflow 0, 43     | +0.6 ps, overflow 0, 47 hold |
|                  | hold buffers, 61,729 cells   | buffers, 61,731 cells        |
+------------------+------------------------------+------------------------------+
| 5_2_detail_route | 3 markers after pass 6 (M2   | 0 markers after pass 5, the  |
|                  | spacing on two clock leaf    | clock rule counted (19,279,  |
|                  | nets)                        | 2,559, 1,937, 73, 0)         |
+------------------+------------------------------+------------------------------+
| 5_3_eco          | +16.5 ps, hold +0.9 ps at FF | +36.7 ps, hold +7.5 ps at FF |
|                  | (func), 0 swaps              | (func), 70 Vt swaps          |
+------------------+------------------------------+------------------------------+

Placement is that of run d1, byte for byte, and the tree's repair ends
with the same slack and hold buffers. From global routing on the
layouts differ, since the free leaf clock nets no longer reserve double
spacing next to 825 flip-flop clock pins. Setup at global route read
-14.3 ps before its repair (run d1: -35.8 ps), and the detailed routes
ended at +36.7 ps (run d1: +16.5 ps).

3. Routed stage
===============

The routed stage found hold at FF of 4.2 ps after the clock skew trim and
mended it with Vt swaps alone, so no wire was routed again::

    eco: before, read from SPEF, after the skew trim, setup at SS 36.7 ps, hold at FF 4.2 ps, hold at SS 14.9 ps
    eco: before, 0 router markers left by the detailed route stage, 0 of them found afresh
    eco: Vt round 0, 68 swaps, before it setup at SS 36.7 ps, hold 4.2 ps
    eco: Vt round 1, 2 swaps, before it setup at SS 36.7 ps, hold 8.0 ps
    eco: 70 Vt swaps, setup at SS 36.7 ps, hold 8.0 ps
    eco: 5_3_eco.odb with func.sdc, setup at SS 36.7 ps, hold at FF 7.5 ps, hold at SS 28.1 ps
    eco: 5_3_eco.odb with shift.sdc, setup at SS 6979.8 ps, hold at FF 9.6 ps, hold at SS 28.4 ps

Hold stayed at 8.0 ps, under the 9 ps target and over the 7 ps floor, so
the stage added no cell. The hold repair after routing therefore cost 0
buffers and 0 um2. The tree's repair and global routing had added 961
hold buffers before it (914 and 47; run d1: 914 and 43). Placed
utilization stays at 57.0%. Sign-off then read 0.7 ps less at FF than the
stage did, +6.8 ps in every configuration (section 5).

4. Leakage ECO of each bin
==========================

The leakage ECO ran once for each bin on the final database, at the bin's
own period (``make eco``, ``make eco-900``, 4 threads each). The table
below gives the figures before and after, from ``build/eco*/reports``.
Leakage includes the RAMs' 1.031 mW at SS and TT, which rest on their
typical-only views.

+-------------------------+-----------+-----------------+-----------------+-----------------+
| Figure                  | Closure   | 800 MHz bin     | 900 MHz bin     | Release 2.0,    |
|                         |           | (1,250 ps)      | (1,111 ps)      | 800 / 900 MHz   |
+=========================+===========+=================+=================+=================+
| swaps                   |           | 14,234          | 13,887          | 14,228 / 13,892 |
+-------------------------+-----------+-----------------+-----------------+-----------------+
| RVT / SLVT              | 61.2% /   | 83.7% / 0.5%    | 82.2% / 0.8%    | 83.4% / 82.1%   |
|                         | 16.3%     |                 |                 | RVT             |
+-------------------------+-----------+-----------------+-----------------+-----------------+
| leakage at SS           | 1.953 mW  | 1.394 mW        | 1.408 mW        | 1.396 / 1.410   |
|                         |           |                 |                 | mW              |
+-------------------------+-----------+-----------------+-----------------+-----------------+
| leakage at TT           | 1.158 mW  | 1.069 mW        | 1.071 mW        | 1.069 / 1.071   |
|                         |           |                 |                 | mW              |
+-------------------------+-----------+-----------------+-----------------+-----------------+
| setup at SS, ECO's own  | +36.7 ps  | +1.3 ps         | +1.0 ps         | +1.3 / +1.1 ps  |
| timing                  |           |                 |                 |                 |
+-------------------------+-----------+-----------------+-----------------+-----------------+
| hold at FF, ECO's own   | +8.0 ps   | +7.0 ps         | +7.0 ps         |                 |
| timing                  |           |                 |                 |                 |
+-------------------------+-----------+-----------------+-----------------+-----------------+

The ECO keeps the hold that the routed stage reached: sign-off reads +6.8
ps at FF on both ECO databases, as on the closure, so the 6 ps allowance
holds through both ECOs. Leakage after the ECOs lies within 0.002 mW of
release 2.0's in both bins.

5. Sign-off
===========

Run f1 ran the four configurations with ``--record``. Both closure
configurations ended with SIGNOFF PASS, the hold goal among their goals.
Both ECO configurations passed every check but the views' rebuild check,
which compares the committed views with those that the run wrote::

    FAIL  rebuilt      0 of 4 items passed, 0 s
            fail views/aoraki_lu.lef: differs from build/views/aoraki_lu.lef
            fail views/aoraki_lu_SS.lib: 773 entries differ from build/views/aoraki_lu_SS.lib: ...
    SIGNOFF FAIL aoraki_lu_eco (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record

The committed views were still those of release 2.0, so a new layout must
fail this check until its views are committed. They were committed as
7bc35bd, and run f2 ran the four configurations again from a clean clone
(``runs/release_2_1/verdicts.txt``, figures in ``runs/signoff.csv``).
Each one passed.

+----------------------------------+------------------+---------+-----------------------------------------------+
| Configuration                    | Database, period | Verdict | Items                                         |
+==================================+==================+=========+===============================================+
| ``signoff/aoraki_lu.toml``       | closure, 1,250   | PASS    | 28 passed, goals 3 of 3 (hold_slack_ns        |
|                                  | ps               |         | +6.8 ps against 6)                            |
+----------------------------------+------------------+---------+-----------------------------------------------+
| ``signoff/aoraki_lu_900.toml``   | closure, 1,111   | PASS    | 28 passed, goals 4 of 4 (period and hold)     |
|                                  | ps               |         |                                               |
+----------------------------------+------------------+---------+-----------------------------------------------+
| ``signoff/aoraki_lu_eco.toml``   | ``build/eco``,   | PASS    | 30 passed, frozen (26), rebuilt (4) and       |
|                                  | 1,250 ps         |         | goals (3 of 3) included                       |
+----------------------------------+------------------+---------+-----------------------------------------------+
| ``signoff/aoraki_lu_eco_900``    | ``build/eco_900``| PASS    | 30 passed, frozen (26), rebuilt (4) and       |
| ``.toml``                        | , 1,111 ps       |         | goals (4 of 4) included                       |
+----------------------------------+------------------+---------+-----------------------------------------------+

The routing check passed in every configuration with 0 violations and 0
shorts. It still notes that nets with a non-default rule were held to the
LEF's spacing, not to that rule's. The router's own count after the last
routing stage, which judges the clock tree's double spacing, is 0: its
marker report (``build/flow/reports/5_2_detail_route.drc.rpt``) is empty,
and no later stage routed a wire. The rtl check passed (6 of 6), and
``signoff/pending`` stays empty.

The release bars (``signoff run --release``) were applied to both
leakage-ECO configurations on run f1's databases, which are byte-equal to
run f2's, in run f1's clone moved forward to c9a71f1: SIGNOFF PASS for
each, 31 items passed (``runs/release_2_1/release_bars.txt``).

The table below is generated by ``scripts/bin_figures.py`` from the
summaries in ``runs/release_2_0/figures/`` and ``runs/release_2_1/figures/``
(each collected from a configuration's ``report.json``, the leakage ECO's
reports and the clock check's logs). Power, leakage and drop include the
RAMs, whose views are typical only, so those figures are estimates.

.. include:: ../doc/generated/bin_figures.rst

6. Worst paths
==============

The worst path of each configuration, mode and check is trimmed into
``runs/release_2_1/worst_paths.txt`` (``scripts/worst_paths.py``). The
table below lists them, slack in ps.

+----------+-------+-----------+--------+--------------------------------------------------------------+
| Database | Mode  | Check     | Slack  | Path                                                         |
+==========+=======+===========+========+==============================================================+
| closure  | func  | setup, SS | +175.7 | ``u_reciprocal/remainder[0]`` to ``remainder[4]``            |
| 1,250 ps |       |           |        |                                                              |
+----------+-------+-----------+--------+--------------------------------------------------------------+
| closure  | func  | setup, SS | +36.7  | the same path at 1,111 ps                                    |
| 1,111 ps |       |           |        |                                                              |
+----------+-------+-----------+--------+--------------------------------------------------------------+
| closure  | func  | hold, FF  | +6.8   | port ``scan_in[0]`` to ``g_lane[0].u_lane/column_read[22]``  |
| both     |       |           |        | (SS +28.1, TT +16.3)                                         |
+----------+-------+-----------+--------+--------------------------------------------------------------+
| closure  | shift | setup, SS | +6,972 | port ``in_valid`` to the enable of                           |
| both     |       |           |        | ``u_ingress/u_gate_load/u_icg``                              |
+----------+-------+-----------+--------+--------------------------------------------------------------+
| closure  | shift | hold, FF  | +6.8   | the path of func, on ``scan_clk``                            |
| both     |       |           |        |                                                              |
+----------+-------+-----------+--------+--------------------------------------------------------------+
| ECO, 800 | func  | setup, SS | +1.3   | ``g_lane[3].u_lane/u_fma/s4_magnitude[30]`` to               |
|          |       |           |        | ``g_lane[3].u_lane/u_fma/s5_inexact``                        |
+----------+-------+-----------+--------+--------------------------------------------------------------+
| ECO, 900 | func  | setup, SS | +1.0   | ``g_lane[3].u_lane/u_fma/s4_magnitude[38]`` to               |
|          |       |           |        | ``g_lane[3].u_lane/u_fma/s5_fraction[22]``                   |
+----------+-------+-----------+--------+--------------------------------------------------------------+
| ECO,     | func  | hold, FF  | +6.8   | port ``scan_in[0]`` to ``g_lane[0].u_lane/column_read[22]``  |
| both     |       |           |        | (SS +28.1, TT +16.5)                                         |
+----------+-------+-----------+--------+--------------------------------------------------------------+
| ECO, 800 | shift | setup, SS | +6,840 | port ``in_data[35]`` to ``u_ingress/height[4]``              |
+----------+-------+-----------+--------+--------------------------------------------------------------+
| ECO, 900 | shift | setup, SS | +6,891 | port ``in_data[3]`` to ``u_egress/status_busy``              |
+----------+-------+-----------+--------+--------------------------------------------------------------+
| ECO,     | shift | hold, FF  | +6.8   | the path of func, on ``scan_clk``                            |
| both     |       |           |        |                                                              |
+----------+-------+-----------+--------+--------------------------------------------------------------+

The closure's worst setup path moved from the sequencer's ``cmd_pass``
(release 2.0) to the reciprocal's remainder, with 36.7 ps left at 1,111
ps. The worst hold path is release 2.0's, from ``scan_in[0]``, now at +6.8
ps instead of +0.7 ps.

7. Own checks
=============

In run f1 the own checks failed in one place on both bins: the RTL half
of the four-state reset check did not compile, since Yosys writes the RAM
models' assertion localparam (added in 6fe251e) as a parameter override on
each black-box instance, which iverilog rejects::

    rtl      compile            iverilog failed: 9 error(s) during elaboration.                          FAIL
    build/checks/eco/four_state/rtl_elaborated.v:3027: error: Cannot override localparam `ARM_IDLE` in `four_state_tb.dut.u_bank[0].u_column.u_macro`.

The models have no parameters, so ``scripts/four_state_sim.py`` now drops
those overrides from the elaborated RTL (c9a71f1). On run f1's three
netlists the check then passed, 14 of 14 each. Its bad input, a netlist
with the reset of one register tied off, is unchanged.

In run f2 ``make own-checks`` passed on the closure and on both ECO
databases (``runs/release_2_1/clean_signoff.txt``). The floorplan check
passed on the placed database (10 of 10, utilization 57.0%, every pin as in
``flow/pins.tsv``) and on the final database (9 of 9). Scan shift (8 of 8),
four-state reset (14 of 14), the clock check at SS, TT and FF (5 of 5
each) and the Vt mix passed on both bins, and the constant-register check
on the closure. The
final netlists of the closure and of both bins ran in lockstep with the
RTL over 13 cases with three seeds: 90 of 90 items each, with no output or
RAM access different in 836,586 compared cycles (a simulation, not a
proof).

8. Mutants by draw
==================

The mutants check draws its mutants from a seed. It ran on the default
draw and on seeds 11 to 16 for the bench and RTL of release 2.1 (commit
6fe251e, ``runs/run_e1/mutant_draws.txt``) and of release 2.0 (commit
21949eb, ``runs/release_2_1/mutant_draws_2_0.txt``), one draw at a time
with ``signoff run signoff/aoraki_lu.toml --only mutants --seed N``. The
table gives the mutants caught by the design's own bench, which is what
binds at a release, against bars of 85% (26 of 30) and 70% (14 of 20).

+---------+------------------------+------------------------+
| Draw    | Release 2.1, all /     | Release 2.0, all /     |
|         | control                | control                |
+=========+========================+========================+
| default | 29 of 30 / 18 of 20    | 28 of 30 / 17 of 20    |
+---------+------------------------+------------------------+
| 11      | 27 / 15                | 25 (fails) / 15        |
+---------+------------------------+------------------------+
| 12      | 26 / 18                | 24 (fails) / 16        |
+---------+------------------------+------------------------+
| 13      | 27 / 17                | 25 (fails) / 16        |
+---------+------------------------+------------------------+
| 14      | 27 / 19                | 27 / 18                |
+---------+------------------------+------------------------+
| 15      | 28 / 18                | 23 (fails) / 18        |
+---------+------------------------+------------------------+
| 16      | 29 / 19                | 27 / 18                |
+---------+------------------------+------------------------+

Every draw of release 2.1 passes both bars, and runs f1 and f2 found the
default draw at 29 of 30 and 18 of 20 again. The survivors and the answer
for each (a case, a RAM model assertion, a checker outside the sign-off
bench, a proof or a written reason) are in ``runs/mutants_control.rst``.

9. Router rerun after new cells
===============================

Trial t2 took up the DRT-1231 stop of run e1 (``runs/run_e1.rst``). It ran
run e1's routed stage (``flow/eco.tcl`` of 1c4d129, which adds 60 hold
buffers) on run e1's routed database, with a retry that also removes the
wires of the nets of the pins that the router names, not only those beside
their cells. In run e1 the router had stopped twice at the same SE pin,
whose own net kept its wire. With the change the second attempt passed
that pin and the other one, and stopped at two new untouched pins::

    [ERROR DRT-1231] Pin g_lane\[0\].u_lane/g_bank\[0\].panel_b\[21\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin g_lane\[1\].u_lane/op2\[0\]\[1\]$_SDFFCE_PN0P_/SE does not have access point
    eco: router stopped (DRT-1231); wires of 394 of 426 nets removed: 2 nets of the pins without access, the rest beside 62 cells
    [INFO DRT-0199]   Number of violations = 2498.
    [INFO DRT-0199]   Number of violations = 1696.
    [ERROR DRT-1231] Pin g_lane\[0\].u_lane/u_fma/s2_operation\[14\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin g_lane\[3\].u_lane/g_bank\[0\].g_quarter\[2\].quarter\[5\]$_DFF_P_/SE does not have access point

The third attempt was ended by the kernel for lack of memory, beside
sign-off's runs of f1, as intended by its raised OOM score. The stop moves
from pin to pin, so clearing nets one attempt at a time does not converge
here, and the change was not adopted. The next candidate is to remove every
signal wire at the first stop and route again from the kept guides, about
the cost of a full detailed route. Release 2.1 needs no new cells after
routing, so none of this affects it (``runs/release_2_1/trial_t2.txt``).

10. What was not run
====================

Run f2 did not run from start to finish at one commit: its clone was
moved from 7bc35bd to c9a71f1 during detailed routing. The change is
``scripts/four_state_sim.py`` alone, which only the own checks read, so
every stage and sign-off input of the run is that of both commits. Its
routed, ECO-stage, final and both ECO databases are byte-equal to run
f1's, and its views equal the committed ones.

The release bars ran on run f1's databases, not on run f2's, and the
timing models (``make check-liberty``, ``check-liberty-900``: 7,644
figures within 2.0 ps of flat timing in each bin), the pin table and the
least flip-flop hold of ``doc/integration.rst`` were made on run f1's
views. The mutants by draw ran on 6fe251e, whose RTL, bench, cases, RAM
models and sign-off configurations equal those of c9a71f1; only the
scripts of ``make bound-checks`` differ. No flat timing at a tile was run,
so the allowance rests on the 4 to 6 ps that such timing has read on other
blocks. CI (``.ci/run`` on a clean clone of c9a71f1 with an empty HOME)
passed in 13 min 24 s; the commits after it change only records and
documents. Trial t2 ended unfinished (section 9).
