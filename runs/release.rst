.. ===========================================================================
.. release.rst: run c4, from a clean checkout, and release 1.0
.. ===========================================================================

==========================================
Run record: run c4 from a clean checkout
==========================================

1. What was run
===============

A clean clone of commit 93bcd98 ran ``make build/flow/5_1_global_route.odb``
and then, once run c3's detailed route had ended, ``make build/eco/final.gds
views``; before the ECO stage started the clone was brought to 524530c, which
changes only ``flow/eco.tcl`` (a reroute when the detailed route stage leaves
router markers; c4's left none, so the change had no effect on this run).
The flow of this run is therefore that of 524530c. Its views were committed
(f8da454: LEF and the three Liberty files changed), the clone was brought to
f8da454, and ``make signoff SIGNOFF_ARGS=--record`` ran on the built files
(34 min 19 s), then ``make pin-table``, ``make picture``, ``make
check-liberty`` and ``make eco``. Changes against run c2 (``run_c2.rst``),
each judged first on a trial row of ``runs.csv``:

* the RTL (0ddb51e): the FMA's 104 constant stage-2 bits, which run c2's rtl
  check left unpaired, are wired to 1 instead of registered; the unit test
  (39,492 vectors), bench, coverage and mutants ran again with unchanged
  results (survivors 92, 97 and 107), and the rtl check passed (6 of 6) on
  the scan-swapped synthesis netlist (row rtl-c3-synth);
* a clock skew trim in the ECO stage (``flow/clock_trim.tcl``): Vt swaps of
  clock cells on the extracted routes at SS; on run c2's routed database two
  swaps took the skew from 41.6 / 32.8 / 30.5 ps to 34.0 / 26.8 / 27.1 ps at
  SS / TT / FF (row c2-trim);
* scan chains through one clock domain at a time (``flow/scan_stitch.tcl``):
  hold buffers after the tree 3,356 to 891 on run c3's global placement
  (row c3t-stitch).

Run c3 (0ddb51e, the first two changes only) was stopped in its ECO stage,
whose reroute held 24 GB beside run c4's detailed route (the rows named c3 in ``runs.csv``). Its
routed skew before the trim was 50.5 ps at SS, and 8 swaps took it to 36.0.

2. Figures
==========

+-------------------+---------+----------+------------------------------------+
| Stage             | Cells   | Area um2 | Note                               |
+===================+=========+==========+====================================+
| 1_synth           | 58,835  | 7,546.0  | c2: 59,072                         |
+-------------------+---------+----------+------------------------------------+
| 3_place           | 56,656  | 8,062.8  | setup +114.2 ps                    |
+-------------------+---------+----------+------------------------------------+
| 4_2_cts_repair    | 59,458  | 8,487.8  | 1,340 tree buffers and 571 tree    |
|                   |         |          | loads; 891 hold buffers: scan      |
|                   |         |          | inputs 421, functional 436, mixed  |
|                   |         |          | 34, RAM inputs 0 (c2: 3,277)       |
+-------------------+---------+----------+------------------------------------+
| 5_1_global_route  | 59,570  | 8,497.4  | overflow 0; 22 slew buffers in 17  |
|                   |         |          | nets; 90 hold buffers; setup +48.5 |
+-------------------+---------+----------+------------------------------------+
| 5_2_detail_route  | 59,570  | 8,497.4  | markers 19,735 / 2,708 / 1,894 /   |
|                   |         |          | 66 / 7 / 7 / 0; 86 min on 12       |
|                   |         |          | threads, 22.7 GB                   |
+-------------------+---------+----------+------------------------------------+
| 5_3_eco           | 59,570  | 8,497.4  | skew trim 44.4 to 35.6 ps at SS,   |
|                   |         |          | 16 clock-cell swaps; setup SS      |
|                   |         |          | +67.1, hold FF +3.4 ps; nothing to |
|                   |         |          | repair or route                    |
+-------------------+---------+----------+------------------------------------+

Sign-off (``runs/release/verdicts.txt``)::

    SIGNOFF FAIL aoraki_lu (not signed off): 26 passed; failed: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL aoraki_lu_eco (not signed off): 28 passed; failed: rtl; not applicable: lock, antenna, levels, faults, record

(lock is not applicable in the clone, which has no lock folder beside it;
the pending list was empty for this run.) Every check but rtl passes in both
configurations: setup at SS +67.1 ps (after the leakage ECO +1.0 ps), hold
+3.4 ps (after the ECO +5.5 ps), electrical, routing, DRC, LVS, IR drop
1.31% (8.3 mV), gate simulation 24 of 24, equiv, crossings, the ECO's
``[frozen]`` and ``[[rebuilt]]`` items. Power 62.1 mW (ECO 61.3 mW), cell
area 8,497.4 um2, wire 388,693 um (``runs/release/signoff_1_0.csv``, a copy of ``runs/signoff.csv`` at d309bd8); the power and drop
figures rest on the RAMs' typical-only views and are estimates.

rtl fails with::

    fail registers: 4 of 8653 registers' next states differ from the RTL: g_lane[0].u_lane.u_fma.g_gate[5].u_gate.enable, g_lane[1].u_lane.u_fma.g_gate[5].u_gate.enable, g_lane[2].u_lane.u_fma.g_gate[5].u_gate.enable, g_lane[3].u_lane.u_fma.g_gate[5].u_gate.enable
    note: 23 registers of the final netlist have no partner: g_lane[0].u_lane.op2[0][0], g_lane[0].u_lane.update_stall, ...

(all points in ``runs/release/rtl_points.txt``). The netlist's gate 5 takes
its enable from ``valid[4]`` through an inverter from the flip-flop's QN, as
the RTL does. The same check on run c4's databases: 2_2 (scan-swapped,
before stitching) passes 6 of 6 (run c3's, same synthesis); 3_3 (stitched),
3_place and 4_2_cts_repair fail with the same four points and 23 unpaired
registers. Run c2's final netlist showed the same four points among its
differences. Among the unpaired registers are ones read only by assertions
(``u_sequencer.turnaround``) and flip-flops that synthesis named after an
output port (``u_lane.update_stall``); whether any of them reaches gate 5's
enable in the check's model was not read. A trial took those 23 registers out of their chain hops on
run c4's stitched database (their successors' SI tied to ``scan_en`` as
before stitching): the 23 were then paired, but the same four gate-5
enables still differed (row rtl-unstitch23 of ``runs.csv``), so the
unpaired registers are not the cause. Section 4 finds what the verdict
follows; the item now stands in ``signoff/pending`` as a 'tool:' row.

Own checks (``runs/release/own_checks.txt``, ``runs/release/clocks.txt``):
all pass. Floorplan (utilization 55.3% placed), scan shift (8 chains of
1,041 or 1,042), four-state, constant bits, Vt mix; clock insertion 262.0 ps
at SS, skew 35.6 / 30.1 / 29.1 ps at SS / TT / FF against 40, 89.9% gated.
The RAM clock pins arrive 65 to 85 ps before the flip-flop mean at SS (the
trim sped up the flip-flop branches only).

Leakage ECO: 11,162 swaps, none put back by the six mode and corner
checks; leakage SS 1.821 to 1.411 mW, TT 1.138 to 1.072 mW (RAM figures from
the typical-only views: estimates); RVT 64.8% to 82.5%, SLVT 12.9% to 0.8%
(``runs/leakage_eco/``). Liberty against flat timing: PASS, 7,644 figures
within 2 ps (``runs/leakage_eco/check_liberty.txt``).

3. Release 1.0
==============

See section 5.

4. The rtl check and the scan inputs
====================================

Trials on run c4's databases, each an rtl run of the sign-off command
(``--only rtl`` on a folder with the changed database, the synthesis netlist
and an empty GDS; rows of ``runs.csv``), with commit 23e70e7's
configuration. The only change in each is the connection of some scan
inputs (SI) of the SDFH flip-flops, which are tied back to ``scan_en`` as
before stitching. In the ECO's final netlist all 8,459 SE pins (8,332
flip-flops, 127 clock gates) are driven from the ``scan_en`` port through
buffers alone (read once from the netlist by a short script, which is not
kept as a check), and the check compares only with ``scan_en = 0`` (its
``[[inserted]]`` hold), so in what it compares no SI pin is read.

+------------------------+------------------------------+-------------------------------+
| Row                    | SI tied back                 | rtl result                    |
+========================+==============================+===============================+
| rtl-tie-valid6         | ``valid[6]`` of each FMA,    | 4 gate-5 enables differ, 23   |
|                        | 3_3 database (4 pins)        | unpaired (8,653 compared)     |
+------------------------+------------------------------+-------------------------------+
| rtl-tie-valid4         | ``valid[4]`` of each FMA,    | lanes 0, 2, 3 differ, lane 1  |
|                        | 3_3 database (4 pins)        | agrees; 23 unpaired (8,657)   |
+------------------------+------------------------------+-------------------------------+
| rtl-tie-valid1to6      | ``valid[1]`` to ``valid[6]`` | lanes 2 and 3 differ, 0 and 1 |
|                        | of each FMA, 3_3 (24 pins)   | agree; 23 unpaired (8,661)    |
+------------------------+------------------------------+-------------------------------+
| rtl-untied-c4          | all 8,332, final database    | every item passes             |
+------------------------+------------------------------+-------------------------------+
| rtl-untied-c4-eco      | all 8,332, leakage ECO's     | every item passes             |
|                        | final database               |                               |
+------------------------+------------------------------+-------------------------------+

(With every SI tied back the check passes its six items and fails only on
the pending row, which then has nothing under it.) So on one netlist,
whose function with ``scan_en = 0`` is the same either way, the verdict
follows wiring that the check's own hold leaves unread: the command is
wrong on this design. The rows in ``signoff/pending`` are now 'tool:' rows.
equiv (the final netlist against the synthesis netlist) proves every
register in both configurations, and gate simulation passes.

In the check's place, ``scripts/rtl_lockstep.py`` (``make
check-rtl-lockstep``; ``make own-checks`` runs it on both final netlists)
builds the final netlist and the RTL into one Verilator bench and drives
both with every case of ``tests/cases`` under three seeds: random gaps in
both streams, random data while ``in_valid`` is low, random resets in the
reset case, ``scan_en = 0`` and random ``scan_in`` in every cycle. The
control outputs are compared in every cycle, ``out_data`` and ``out_last``
while ``out_valid`` is 1, and every RAM access (enable, write, address,
data, mask) in the cycle it happens. The cell models are written from the
kit's Liberty functions; the scan flip-flop and the clock gate are written
out. It is a simulation, not a proof. It fails on a netlist whose lane-0
stage-5 clock gate is enabled by ``valid[3]`` (635 of 3,507 cycles of the
short case differ, the first at cycle 82) and on a missing netlist
(``make check-fault-lockstep``).

5. Sign-off at commit 6d7e99c
=============================

The clone of run c4 was brought to commit 6d7e99c, which changes no input
of the flow, so ``make signoff SIGNOFF_ARGS=--record`` rebuilt nothing and
ran both configurations and the own checks (34 min 48 s). Verdicts
(``runs/release/verdicts_6d7e99c.txt``)::

    SIGNOFF OPEN aoraki_lu (not signed off): 26 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN aoraki_lu_eco (not signed off): 28 passed; open: rtl; not applicable: lock, antenna, levels, faults, record

rtl fails with the same four points and 23 unpaired registers as in section
2, all under the 'tool:' rows; every other check passes with the figures of
section 2 (``runs/signoff.csv`` came out unchanged, kept as ``runs/release/signoff_1_0.csv``). Own checks
(``runs/release/own_checks_6d7e99c.txt``): all pass, the lockstep run among
them on both final netlists: 54 of 54 items each, 21 simulations (7 cases,
seeds 1 to 3), 400,274 cycles compared with 37,765 input beats, 32,885
output beats and 27 resets, no difference in an output or a RAM access
(about 3 min each, run side by side).

``signoff run signoff/aoraki_lu_eco.toml --release`` on the same build
(``runs/release/release_bars_6d7e99c.txt``; 14 min)::

    SIGNOFF FAIL aoraki_lu_eco (not signed off): 29 passed; failed: rtl; not applicable: lock, antenna, levels, faults

At a release the pending rows do not excuse a failure, so rtl fails there.

Release 1.0 is the commit that adds this record, d309bd8. The repository
holds no release tag, so releases are named by their commit. It is not
signed off: both verdicts are SIGNOFF OPEN and the release bars fail, on the
rtl check alone, which is wrong on this design (section 4) and for which the
own lockstep check stands in.

6. Worst paths of the release run
=================================

The paths below come from the sign-off at commit 6d7e99c (section 5). Its
reports are kept outside the repository, in the run's clone under
``build/signoff/aoraki_lu/`` and ``build/signoff/aoraki_lu_eco/``
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``). Both folders are from
that run. Each ``report.json`` holds the verdict OPEN, with 26 and 28 checks
passed as in ``verdicts_6d7e99c.txt``, whereas the run at f8da454 gave FAIL.
The run at f8da454 wrote to the same folders, so its path reports were
overwritten and are not kept. Its worst slacks, in ``runs/signoff.csv`` of
commit c17a88a, equal those of the run at 6d7e99c to 1 fs in both
configurations. The ``--release`` run of section 5 wrote a folder of its
own, and its twelve setup and hold reports are identical to those of the
ECO configuration here. Trimmed excerpts of every path are in
``runs/release/worst_paths.txt``.

The worst path of each configuration, mode and check is listed in the table
below. Setup is taken at SS, with a period of 1,250 ps in func and 10,000 ps
in shift. Hold is worst at FF in every case. At SS and TT the worst hold
slack is +15.7 and +8.6 ps on the closure and +20.1 and +14.6 ps after the
leakage ECO.

+----------+-------+-----------+----------+----------------------------------------------------------+
| Database | Mode  | Check     | Slack ps | Path                                                     |
+==========+=======+===========+==========+==========================================================+
| closure  | func  | setup, SS | +67.1    | ``u_sequencer/cmd_pass`` to the enable of                |
|          |       |           |          | ``g_lane[0].u_lane/g_bank[0].u_gate_panel_pins/u_icg``   |
+----------+-------+-----------+----------+----------------------------------------------------------+
| closure  | func  | hold, FF  | +3.4     | port ``scan_in[3]`` to the SI pin of                     |
|          |       |           |          | ``g_lane[0].u_lane/g_bank[0].panel_a[64]``               |
+----------+-------+-----------+----------+----------------------------------------------------------+
| closure  | shift | setup, SS | +6,838.0 | port ``in_data[6]`` to the enable of                     |
|          |       |           |          | ``u_ingress/u_gate_tag/u_icg``                           |
+----------+-------+-----------+----------+----------------------------------------------------------+
| closure  | shift | hold, FF  | +3.4     | the path of func, on ``scan_clk``                        |
+----------+-------+-----------+----------+----------------------------------------------------------+
| ECO      | func  | setup, SS | +1.0     | ``u_reciprocal/value_fraction[0]`` to the D pin of       |
|          |       |           |          | ``u_reciprocal/remainder[11]``                           |
+----------+-------+-----------+----------+----------------------------------------------------------+
| ECO      | func  | hold, FF  | +5.5     | ``g_lane[3].u_lane/u_fma/s3_operation[15]`` to the D pin |
|          |       |           |          | of ``g_lane[3].u_lane/u_fma/s4_operation[15]``           |
+----------+-------+-----------+----------+----------------------------------------------------------+
| ECO      | shift | setup, SS | +6,785.7 | port ``in_data[6]`` to the enable of                     |
|          |       |           |          | ``u_ingress/u_gate_tag/u_icg``                           |
+----------+-------+-----------+----------+----------------------------------------------------------+
| ECO      | shift | hold, FF  | +5.5     | the path of func, on ``scan_clk``                        |
+----------+-------+-----------+----------+----------------------------------------------------------+

On the closure the worst setup path runs from the sequencer's ``cmd_pass``
flip-flop through 17 cells of lane 0 to the enable of the clock gate of bank
0's panel RAM pins. It is launched at 270.4 ps and arrives at 1,265.1 ps.
The clock gates are sinks of the tree's top levels, so the gate's clock
arrives at 162.2 ps, 108.2 ps before the launch clock, and the gating check
adds 54.7 ps of setup time. The largest stages are ``load_slew5037``
(BUFx16f, fanout 59, 103.8 ps), ``_06782_`` (INVx1, 80.3 ps) and
``_07695_`` (OR5x2, 78.4 ps)::

    Startpoint: u_sequencer/cmd_pass$_SDFF_PP0_
    Endpoint: g_lane[0].u_lane/g_bank[0].u_gate_panel_pins/u_icg
                                            1.3322   data required time
                                           -1.2651   data arrival time
                                            0.0671   slack (MET)

After the ECO the worst setup path lies in the reciprocal unit, from
``value_fraction[0]`` through both digit stages (25 cells) to
``remainder[11]``. Its slack of +1.0 ps sits at the ECO's setup margin of
1 ps (``ECO_SETUP_MARGIN`` in ``eco/eco.mk``), which the Vt swaps may use
up::

    Startpoint: u_reciprocal/value_fraction[0]$_DFF_P_
    Endpoint: u_reciprocal/remainder[11]$_SDFF_PP0_
                                            1.4496   data required time
                                           -1.4486   data arrival time
                                            0.0010   slack (MET)

The closure's worst hold path runs from port ``scan_in[3]`` through a hold
buffer and the port buffer to a scan input in lane 0, 35.8 ps after the
reference clock of its input delay (142.7 ps). After the ECO the worst hold
path is inside lane 3's FMA, between stage registers behind two different
clock gates. The capture clock arrives 38.5 ps after the launch clock
(170.5 against 132.0 ps), against 57.4 ps of data path through two hold
buffers and an inverter. Its slack was the same on the closure, because
it was under the ECO's hold margin of 6 ps at the start and the ECO lets no
such endpoint lose slack::

    Startpoint: scan_in[3] (input port clocked by core_clk)
    Endpoint: g_lane[0].u_lane/g_bank[0].panel_a[64]$_DFF_P_
                                            0.1751   data required time
                                           -0.1785   data arrival time
                                            0.0034   slack (MET)

    Startpoint: g_lane[3].u_lane/u_fma/s3_operation[15]$_DFF_P_
    Endpoint: g_lane[3].u_lane/u_fma/s4_operation[15]$_DFF_P_
                                            0.1838   data required time
                                           -0.1894   data arrival time
                                            0.0055   slack (MET)

In shift the worst setup path starts at port ``in_data[6]``, whose input
delay is 2,500 ps, and ends at the enable of the ingress tag clock gate.
The hold reports of shift list the same paths with the same figures as
those of func. Both clocks are defined on port ``clk`` with a hold
uncertainty of 10 ps, and the hold check does not depend on the period.

The slack at the four endpoints above is given for both databases in the
table below, from the per-endpoint slacks that the sign-off command writes
beside its reports (``sta.tsv``).

+--------------------------------------------------------+-----------+---------+-------+
| Endpoint                                               | Check     | Closure | ECO   |
+========================================================+===========+=========+=======+
| ``g_lane[0].u_lane/g_bank[0].u_gate_panel_pins/u_icg`` | setup, SS | +67.1   | +7.4  |
+--------------------------------------------------------+-----------+---------+-------+
| ``u_reciprocal/remainder[11]``, D                      | setup, SS | +85.2   | +1.0  |
+--------------------------------------------------------+-----------+---------+-------+
| ``g_lane[0].u_lane/g_bank[0].panel_a[64]``, SI         | hold, FF  | +3.4    | +6.7  |
+--------------------------------------------------------+-----------+---------+-------+
| ``g_lane[3].u_lane/u_fma/s4_operation[15]``, D         | hold, FF  | +5.5    | +5.5  |
+--------------------------------------------------------+-----------+---------+-------+

The figures were read from the kept reports, and no timing was run again.
The reports of the run at f8da454 could not be compared path by path.
