.. ===========================================================================
.. run_c2.rst: run c2, from a clean checkout (the release attempt before run c4)
.. ===========================================================================

==========================================
Run record: run c2 from a clean checkout
==========================================

1. What was run
===============

A clean clone of commit 0fba1f3 ran ``make build/eco/final.gds views``
(synthesis to GDS, leakage ECO, views: 120 min 43 s; detailed routing 66 min
on 12 threads, 23.1 GB peak). Its views were committed (686eb0d: the three
Liberty files changed, the LEF did not; no flow input changed), the clone
was brought to 686eb0d, and ``make signoff SIGNOFF_ARGS=--record`` ran on the
built files (27 min 37 s), then ``make check-liberty``, ``make pin-table``,
``make picture`` and ``make eco``. The RTL is frozen at 6891464. Changes of
the flow against run c1 (``runs/closure.rst``), each judged first on trial
rows of ``runs.csv``:

* every RTL flip-flop kept through synthesis (``keep`` in
  ``flow/synth_canonicalize.tcl``): 59,072 cells (+174), 8,332 flip-flops
  (+24), and the rtl check pairs every RTL register but the 104 constant
  bits (trial synth-keep);
* ``repair_design`` with slew margins at placement (20%) and on the global
  routes (15%); the ECO stage also repairs slew and load misses on the
  extracted routes (tried on run c1's database: 13 buffers in 8 nets; the
  trial was stopped in the router to free memory);
* the tree script's next version (trials c2t-tree and c2t-tree-c1 on one
  placement: hold buffers after the tree 3,077 against 3,891, none on RAM
  inputs, estimated SS skew 28.7 against 30.3 ps).

2. Figures
==========

+-------------------+---------+----------+------------------------------------+
| Stage             | Cells   | Area um2 | Note                               |
+===================+=========+==========+====================================+
| 1_synth           | 59,072  | 7,573.0  |                                    |
+-------------------+---------+----------+------------------------------------+
| 3_place           | 56,753  | 8,077.0  | setup +97.8 ps (c1: +126.8)        |
+-------------------+---------+----------+------------------------------------+
| 4_2_cts_repair    | 61,908  | 8,668.5  | 1,452 tree buffers; 3,277 hold     |
|                   |         |          | buffers: SI hops 2,724, functional |
|                   |         |          | 264, mixed 289, RAM inputs 0       |
+-------------------+---------+----------+------------------------------------+
| 5_1_global_route  | 62,099  | 8,684.0  | overflow 0; 30 buffers and 12      |
|                   |         |          | resizes for slew in 21 nets; 161   |
|                   |         |          | hold buffers; setup +12.1 ps       |
+-------------------+---------+----------+------------------------------------+
| 5_2_detail_route  | 62,099  | 8,684.0  | markers 19,071 / 2,746 / 1,996 /   |
|                   |         |          | 74 / 8 / 8 / 0                     |
+-------------------+---------+----------+------------------------------------+
| 5_3_eco           | 62,099  | 8,684.0  | nothing to repair: setup SS +58.3, |
|                   |         |          | hold FF +5.6 ps, 0 pins over the   |
|                   |         |          | slew or load limit                 |
+-------------------+---------+----------+------------------------------------+

Sign-off (``runs/run_c2/verdicts.txt``)::

    SIGNOFF OPEN aoraki_lu (not signed off): 26 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN aoraki_lu_eco (not signed off): 28 passed; open: rtl; not applicable: lock, antenna, levels, faults, record

(lock is not applicable in the clone, which has no lock folder beside it.)
electrical passes in both: the slew class is closed. The only open item is
rtl, a 'tool:' row in ``signoff/pending``: every difference comes through
the 104 constant-1 FMA bits, and ``tests/cases/rtl_constant_register``
shows the command leaving such a register unpaired while it pairs a
constant-0 one (signoff 1.6d). Setup at SS +58.3 ps (after the leakage ECO
+1.2 ps), hold +3.6 ps (after the ECO +6.5 ps), power 62.1 mW (ECO
61.3 mW, estimates), cell area 8,684.0 um2, wire 382,203 um
(``runs/signoff.csv``).

Own checks (``runs/run_c2/own_checks.txt``, ``runs/run_c2/clocks.txt``):
floorplan, scan shift (8 chains of 1,041 or 1,042), four-state, constant
registers and Vt mix pass; **the clock check fails at SS**: skew 41.6 ps
against 40 ps (TT 32.8, FF 30.5 ps); insertion 275.4 ps at SS, 89.9% gated.
The routed tree of run c1 had 35.8 ps at SS: the new tree, better on
placement estimates, is worse on the extracted routes. ``make signoff``
therefore ended "signoff failed: own-checks".

Leakage ECO: 11,218 swaps (SL to R 6,861, SL to L 487, L to R 3,870);
leakage SS 1.822 to 1.403 mW, TT 1.138 to 1.071 mW (RAM figures from the
typical-only views: estimates); RVT 66.2% to 83.5%, SLVT 12.6% to 0.7%
(``runs/leakage_eco/``). Liberty against flat timing: PASS, 7,644 figures
within 2 ps.

3. Release 1.0
==============

Not released and not tagged: the sign-off verdicts are OPEN (rtl, a 'tool:'
row), so ``signoff run --release`` cannot pass, and the own clock check
fails at SS. Next: bring the tree's routed skew at SS under 40 ps (for
example the tree of run c1 with this run's other changes, whose routed skew
was 35.8 ps), then rerun ``make signoff`` from a clean checkout.
