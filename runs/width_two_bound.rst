.. ===========================================================================
.. width_two_bound.rst: two-column panels against the cycle bound
.. ===========================================================================

==========================================================
Analysis record: two-column panels against the cycle bound
==========================================================

1. The miss
===========

``make bound-width-two`` runs ``tests/cases/width_two_bound`` without
stalls. Panels of 17 to 20 rows and two columns take 103 cycles from
header to second trailer beat, against N(h, 2) = 101.58 of the interface
(section 4.4); heights 22 to 24, 33 to 36 and 49 to 52 also exceed it::

    ERROR cycle 1390: 17 x 2 panel took 103 cycles, above its bound of 101.58
    BENCH FAIL: 17 x 2 panel took 103 cycles, above its bound of 101.58 (4 errors)

The RTL of releases 1.0, 2.0 and 2.1 behaves alike here, since none of
them changed the sequencer's unload.

2. Cause
========

For w = 2 the bound's schedule term is S = 44 + 7b. A Verilator trace of
the 17 x 2 panel (b = 5) gives the account below, in cycles from the edge
that accepts the header.

+-----------------------------------------------+--------+------------+
| Segment                                       | Actual | Bound term |
+===============================================+========+============+
| load, 10 data beats                           | 10     | 11         |
+-----------------------------------------------+--------+------------+
| column 0 search, reduce and reciprocal        | 15     | 14         |
+-----------------------------------------------+--------+------------+
| column 0 scale pass issue                     | 4      | 5          |
+-----------------------------------------------+--------+------------+
| drain before the last update pass may start   | 13     | 0          |
+-----------------------------------------------+--------+------------+
| update pass and its FMA latency               | 14     | 17         |
+-----------------------------------------------+--------+------------+
| column 1 search, reduce and reciprocal        | 12     | 14         |
+-----------------------------------------------+--------+------------+
| column 1 scale pass issue                     | 4      | 5          |
+-----------------------------------------------+--------+------------+
| drain before the unload starts                | 12     | 0          |
+-----------------------------------------------+--------+------------+
| unload, header to second trailer              | 19     | 13         |
+-----------------------------------------------+--------+------------+
| total                                         | 103    | 79         |
+-----------------------------------------------+--------+------------+

Two costs have no term in S. The last update pass of column 1 waits for
column 0's scale pass to reach the panel RAM, and the unload waits for
column 1's. With more columns, later passes hide these drains, but at
w = 2 they add 25 cycles, more than the 21 cycles of the margin. The
unload also idles: three cycles of read latency after the header, and
4 - L cycles at each column boundary where a column spans more than one
panel word and its last word holds L < 4 beats, because only two read
registers alternate and a register is freed one cycle after its last beat.
Over every height from 2 to 256, the actual count exceeds S by 21 cycles
where L = 4 and by 22 to 24 where L = 3 to 1. The 2% share of the margin
covers that only once S is about 150.

3. Proposed fix
===============

``eco/functional/rtl_2_2.patch`` changes ``rtl/lu_sequencer.sv``
alone and adds no flip-flop. A read register counts as free in the cycle
that takes its last beat, since the next word lands three edges later, and
the read counters are set up at the panel start, so the first word is read
in the cycle that begins the unload. It saves two cycles at 180 of the 255
heights and one at the rest, and 17 x 2 then takes 101 cycles.

The patch was applied to a scratch copy of the RTL and simulated only:

* ``width_two_bound`` passes, every height from 2 to 256 with two columns
  passes, and the workload's ``FIGURE panel_cycles`` moves from 11,138 to
  11,137;
* ``tb/run_bound_checks.sh`` over the 12 bench runs and the four seeded
  cases without stalls: 16 of 16 pass, turnaround at most 14 cycles, and
  the same with the RAM access checker bound;
* stall seeds 7 to 9 on the two-column case pass.

It was not synthesized or timed. The new free condition feeds the read
clock gate's enable (``u_gate_read``), so it needs a layout at 1,111 ps.
The fix leaves 0.58 cycles at 17 x 2, since the drains of section 2 stay
outside S. The other way out is a change of the bound: a margin of 23
cycles instead of 21 covers every two-column height with the present RTL,
and a term for each scale pass that the next step must wait for would
describe the schedule exactly. Either changes the interface of 1.0, so
neither is part of release 2.1.
