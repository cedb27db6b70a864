.. ===========================================================================
.. worst_data.rst: data-dependent cycle counts of the tight shapes
.. ===========================================================================

===========================================================
Run record: data-dependent cycle counts of the tight shapes
===========================================================

1. Where the count depends on the data
======================================

A stall-free panel's count from header to second trailer beat varies with
its data by a few cycles. Each data-dependent cycle found in the sequencer
and the units it waits on is a saving. A panel without any of them takes
the longest count of its shape, and no data adds a cycle to that count.

Update pass length
   Every pivot step removes the pivot's slot from its row bank's lower mask
   (``rtl/lu_lane.sv`` lines 547 to 549). Pass k of a column issues one
   operation a cycle (line 328), and bank B takes its slot count less the
   pivots of columns 0 to k that lie in B (line 278). The pivot search
   waits for the last result of every bank (line 980,
   ``rtl/lu_sequencer.sv`` line 123). A pass is one cycle shorter when
   every bank with the most slots holds one of these pivots. With two
   columns that happens only for h = 4m + 1 with the column-0 pivot in
   bank 0.

Scale pass ahead of the reciprocal
   Rows that a scale pass copies rather than scales are the step's own
   pivot, logical row 0 (copied raw in every later pass) and the earlier
   pivots (``rtl/lu_lane.sv`` lines 359 and 360). They issue without the
   reciprocal. The first scaled row issues, blocks its bank (lines 269 and
   442 to 443) and waits in stage 2 (lines 793 to 794). A bank whose lowest
   k slots are copied rows finishes k cycles early. It finishes one cycle
   more when a single scaled row follows them, because the held row leaves
   stage 2 a cycle after the reciprocal arrives while the next row needs
   three cycles from issue to get there. The last update pass of the next
   column and the unload wait for the last scale result of every bank
   (``rtl/lu_lane.sv`` lines 966 to 967 and 986 to 993,
   ``rtl/lu_sequencer.sv`` line 150), so only banks with the most slots
   count. A column-0 pivot at slot 0 of bank 0 saves in every scale pass.

Zero pivot
   A zero pivot starts no reciprocal and no row exchange
   (``rtl/lu_sequencer.sv`` lines 267 and 270), and every row of its scale
   pass is copied (``rtl/lu_lane.sv`` line 359), so that pass never waits
   for the reciprocal. A column of subnormals is flushed and acts alike.

The other units take a fixed time. The reciprocal gives done 8 cycles
after the pivot step for every operand, special values included
(``rtl/lu_reciprocal.sv`` lines 36 to 44 and 157). The pivot reduction
takes two cycles (``rtl/lu_pivot_reduce.sv`` lines 75 and 124), the FMA
pipeline has a fixed depth (``rtl/lu_fma.sv`` line 90) and a row exchange
is one write of the row table (``rtl/lu_permute.sv`` line 72). Ingress and
unload depend on the shape only. Infinities, NaNs and ties change only
which row wins, and whether a swap is needed does not matter apart from the
position of the winning row. The multiplier of a column's first pass is
taken from the prefetch at the slot of logical row 0 (``rtl/lu_lane.sv``
line 950), but that pass also waits for the whole prefetch. In the sweep of
section 2, moving the column-0 pivot among slots 3 and above of its bank,
with the other pivots held, changed no count (138,474 panels in 44,602
groups).

The counts of 17 x 2 over every pair of pivot rows are given below. Here
bank 0 holds 5 slots and banks 1 to 3 hold 4.

+----------------------------------------------+--------+--------------------------+
| Column-0 pivot p0, column-1 pivot p1         | Cycles | Savings                  |
+==============================================+========+==========================+
| p0 outside bank 0, p1 not row 0              | 101    | none                     |
+----------------------------------------------+--------+--------------------------+
| p0 outside bank 0, p1 = row 0                | 100    | scale pass of column 1   |
+----------------------------------------------+--------+--------------------------+
| p0 in bank 0 but not row 0, p1 not row 0     | 100    | update pass              |
+----------------------------------------------+--------+--------------------------+
| p0 in bank 0 but not row 0, p1 = row 0       | 99     | both of the above        |
+----------------------------------------------+--------+--------------------------+
| p0 = row 0                                   | 98     | update pass, both scale  |
|                                              |        | passes                   |
+----------------------------------------------+--------+--------------------------+
| column 0 all zero                            | 92     | zero pivot               |
+----------------------------------------------+--------+--------------------------+
| column 1 all zero                            | 93, 94 | zero pivot               |
+----------------------------------------------+--------+--------------------------+
| both columns all zero                        | 86     | two zero pivots          |
+----------------------------------------------+--------+--------------------------+

2. What was run
===============

``model/worst_data.py`` builds ``tb/aoraki_lu_tb.sv`` with the flags of
the every-shape run, writes cases of the tight shapes and runs them without
stalls, six at a time, with the bench checking every result as usual. A
chunk of panels is written, run and then deleted when its log is clean.
The tight shapes are every height with two columns (255 shapes) and the
three-column heights 3 to 8, 17 to 20, 65 to 68, 81 to 84 and 97 to 100
(22 shapes). Those are the groups of four heights with one ceil(h/4) whose
every-shape margin lies within 2 cycles of the least three-column margin.

The panels of each shape are listed in the following table.

+---------------------+------------------------------------------------------------+
| Panels              | Content                                                    |
+=====================+============================================================+
| worst               | pivots on the highest rows of the banks with fewer slots,  |
|                     | at slot 0 of a bank with the most slots only below 5 rows  |
+---------------------+------------------------------------------------------------+
| pivot rows          | every pair of rows at 2 to 40, 49 to 52 and 65 to 68 rows  |
|                     | (two columns), every triple at 3 to 8 and 17 to 20 rows    |
|                     | (three columns), elsewhere slots 0, 1, 3, 4 and the last   |
|                     | slot of each bank (up to 20 rows)                          |
+---------------------+------------------------------------------------------------+
| zero columns        | every non-empty set of columns all +0, and all -0          |
+---------------------+------------------------------------------------------------+
| special pivots      | +inf, -inf, quiet and signalling NaN on the worst pivot    |
|                     | row of each column, a column of subnormals                 |
+---------------------+------------------------------------------------------------+
| padding             | worst pivots, padding words NaN and infinity (h not a      |
|                     | multiple of 4)                                             |
+---------------------+------------------------------------------------------------+
| random              | 200 panels, seed 1,000,000w + 1,000h + n                   |
+---------------------+------------------------------------------------------------+

The run was made at commit caa7ddf with this record's files added, on the
RTL of that commit (``rtl/lu_sequencer.sv`` SHA-256 cc99997e...), with
Verilator 5.046 and Python 3. It took 356 s with 6 jobs (32 CPU minutes)
on a shared machine (load average about 13). The command was::

    model/worst_data.py --jobs 6 --work build/worst_data

3. Results
==========

No panel exceeds N(h, w). The summary
(``build/worst_data/summary.txt``) reads::

    292860 panels of 277 shapes counted, 0 above N(h, w)
    least margin at 2 columns: 0.58 cycles at 17 x 2 (101 cycles, bound 101.58, panel worst 15,14)
    least margin at 3 columns: 4.48 cycles at 65 x 3 (296 cycles, bound 300.48, panel worst 63,62,61)
    277 of 277 shapes reach their longest count with the worst-pivot panel
    11995 of 11995 panels without a zero pivot at the every-row shapes take the count of the enumerated panel with their pivot rows

The longest count depends on ceil(h/4) alone, except at 2 x 2 against 3 x 2
and 4 x 2, and at 3 x 3 against 4 x 3. The groups of least margin are given
below, and ``build/worst_data/worst_data.tsv`` holds every shape.

+-----------+--------+----------+--------+-----------+
| Heights   | Width  | Longest  | Bound  | Margin    |
+===========+========+==========+========+===========+
| 17 to 20  | 2      | 101      | 101.58 | 0.58      |
+-----------+--------+----------+--------+-----------+
| 33 to 36  | 2      | 129      | 130.14 | 1.14      |
+-----------+--------+----------+--------+-----------+
| 49 to 52  | 2      | 157      | 158.70 | 1.70      |
+-----------+--------+----------+--------+-----------+
| 21 to 24  | 2      | 107      | 108.72 | 1.72      |
+-----------+--------+----------+--------+-----------+
| 5 to 8    | 2      | 78       | 80.16  | 2.16      |
+-----------+--------+----------+--------+-----------+
| 65 to 68  | 3      | 296      | 300.48 | 4.48      |
+-----------+--------+----------+--------+-----------+
| 81 to 84  | 3      | 344      | 349.44 | 5.44      |
+-----------+--------+----------+--------+-----------+
| 17 to 20  | 3      | 160      | 165.84 | 5.84      |
+-----------+--------+----------+--------+-----------+
| 4         | 3      | 111      | 116.88 | 5.88      |
+-----------+--------+----------+--------+-----------+
| 5 to 8    | 3      | 123      | 129.12 | 6.12      |
+-----------+--------+----------+--------+-----------+
| 97 to 100 | 3      | 392      | 398.40 | 6.40      |
+-----------+--------+----------+--------+-----------+

At 27 shapes the every-shape panel was below the longest count, so the
every-shape margins there were optimistic. The difference is 1 cycle at 22
of them (13, 17, 29, 49, 57 and 16 more heights of the form 4m + 1 with two
columns, and 81 x 3). It is larger at the five shapes below.

+--------+-------------+---------+--------+--------+
| Shape  | Every shape | Longest | Bound  | Margin |
+========+=============+=========+========+========+
| 5 x 2  | 73          | 78      | 80.16  | 2.16   |
+--------+-------------+---------+--------+--------+
| 37 x 2 | 132         | 135     | 137.28 | 2.28   |
+--------+-------------+---------+--------+--------+
| 5 x 3  | 116         | 123     | 129.12 | 6.12   |
+--------+-------------+---------+--------+--------+
| 6 x 3  | 120         | 123     | 129.12 | 6.12   |
+--------+-------------+---------+--------+--------+
| 97 x 3 | 389         | 392     | 398.40 | 6.40   |
+--------+-------------+---------+--------+--------+

No panel was slower than the worst-pivot panel of its shape. Zero and
subnormal columns saved up to 21 cycles. They equalled the longest count
only at 2 x 2 and 3 x 3 with the last column zero, where that column has a
single candidate row.

The last line covers the 57 shapes where every pair or triple of pivot
rows was run. There the script computes the pivot rows of every other panel
with ``model/lu.py``, and each of the 11,995 without a zero pivot (random,
special, padded and worst) took exactly the count of the enumerated panel
with the same pivot rows. The count therefore follows from the pivot rows
and the zero pivots alone, as section 1 describes.

4. Case and bad input
=====================

The case ``worst_data_bound`` of ``model/gen_cases.py`` holds the
worst-pivot construction at 5 x 2, 17 to 24 x 2, 33 to 36 x 2,
49 to 52 x 2, 5 x 3 and 65 to 68 x 3 (22 panels). Each panel's count equals
the longest of the sweep. ``tb/run_case.sh worst_data_bound`` passes on
rtl/. The same bench built with release 2.1's sequencer
(``build/rtl_2_1/lu_sequencer.sv``) stops on its first four two-column
panels of 17 rows or more::

    ERROR cycle 194: 17 x 2 panel took 103 cycles, above its bound of 101.58
    BENCH FAIL: 17 x 2 panel took 103 cycles, above its bound of 101.58 (4 errors)

On release 2.1's sequencer the script fails as well. Run with
``--sequencer build/rtl_2_1/lu_sequencer.sv --shapes 18x2,3x3 --random 20``
it runs the chunk again after each of 84 bench stops and reports::

    worst_data: 401 panels of 2 shapes counted, 336 above N(h, w)
    worst_data: least margin at 2 columns: -1.42 cycles at 18 x 2 (103 cycles, bound 101.58, panel worst 15,14)
    worst_data: FAIL

5. Not covered
==============

The analysis comes from reading the RTL and from sequencer event traces of
a few panels, not from a proof. Pivot rows were tried exhaustively only at
the heights of section 2, and elsewhere only at the slot classes and in
random panels. Widths of four and more columns were not run, although both
pivot-row savings apply at every width. Runs with stalls are not held to
the bound. The case ``worst_data_bound`` has no make target and is not part
of CI or of the netlist lockstep check.
