.. ===========================================================================
.. every_shape.rst: every panel shape against the cycle bound
.. ===========================================================================

======================================================
Run record: every panel shape against the cycle bound
======================================================

1. What was run
===============

The interface allows a configuration of height h and width w when
1 <= h <= 256, 1 <= w <= 16 and w <= h (section 3.2). A configuration with
w > h is malformed and dropped, so no panel of that shape exists. That
leaves 3,976 shapes. ``model/every_shape.py`` writes each of them once, as
a configuration packet and one random panel (seed 5000 + 1000w + h), into
107 cases under ``build/every_shape/tests/cases`` (about 75 MB). Each case
stays below the testbench's 65,536 words a file and 2,000,000 cycles a run.

``scripts/every_shape.py`` builds ``tb/aoraki_lu_tb.sv`` once with the
flags of ``tb/run_case.sh`` and runs the cases without ``+seed``, six at a
time. In such a run the testbench reports an error when a panel takes more
than N(h, w) cycles from header to second trailer beat, and also when a
256 x 16 panel takes more than 12,000. The script reads every line of every
log, recomputes N(h, w) from section 4.4 of the interface and compares it
with the bench's, and fails on any line it cannot place, any shape without
exactly one count, a run without its verdict, a crash or a time-out. The
bench stops after four errors, so a case that stops is run again from the
panel after the last result. A panel's count does not depend on the panel
before it: case 00 run again from panels 1, 150, 275, 279 and 291 on
release 2.2 gave the same count for every panel.

Both runs were made at commit 331ed10 with the RTL and testbench of that
commit and this record's files added. Release 2.1 is rtl/ with
``build/rtl_2_1/lu_sequencer.sv`` (SHA-256 cb324a6e...). The tools were
Verilator 5.046 and Python 3. The commands were::

    scripts/every_shape.py --jobs 6 --work build/every_shape
    scripts/every_shape.py --jobs 6 --work build/every_shape_2_1 --sequencer build/rtl_2_1/lu_sequencer.sv

2. Release 2.1
==============

Release 2.1 meets the bound at 3,961 of the 3,976 shapes. All 15 misses
are two-column panels, and the bench stopped three times on them::

    every_shape: 110 runs (3 after a bench stop) in 39 s
    every_shape: 3961 of 3976 shapes within the bound
    every_shape: least margin -1.42 cycles at 18 x 2 (103 cycles, bound 101.58), 3 shapes at that margin

The misses are listed below with the count of release 2.2 on the same
panel (``runs/every_shape/misses_2_1.tsv``).

+--------+-----------+-----------+-----------+------------+
| Shape  | Bound     | 2.1       | 2.2       | 2.1 over   |
+========+===========+===========+===========+============+
| 17 x 2 | 101.58    | 102       | 100       | 0.42       |
+--------+-----------+-----------+-----------+------------+
| 18 x 2 | 101.58    | 103       | 101       | 1.42       |
+--------+-----------+-----------+-----------+------------+
| 19 x 2 | 101.58    | 103       | 101       | 1.42       |
+--------+-----------+-----------+-----------+------------+
| 20 x 2 | 101.58    | 103       | 101       | 1.42       |
+--------+-----------+-----------+-----------+------------+
| 21 x 2 | 108.72    | 109       | 107       | 0.28       |
+--------+-----------+-----------+-----------+------------+
| 22 x 2 | 108.72    | 109       | 107       | 0.28       |
+--------+-----------+-----------+-----------+------------+
| 23 x 2 | 108.72    | 109       | 107       | 0.28       |
+--------+-----------+-----------+-----------+------------+
| 24 x 2 | 108.72    | 109       | 107       | 0.28       |
+--------+-----------+-----------+-----------+------------+
| 33 x 2 | 130.14    | 131       | 129       | 0.86       |
+--------+-----------+-----------+-----------+------------+
| 34 x 2 | 130.14    | 131       | 129       | 0.86       |
+--------+-----------+-----------+-----------+------------+
| 35 x 2 | 130.14    | 131       | 129       | 0.86       |
+--------+-----------+-----------+-----------+------------+
| 36 x 2 | 130.14    | 131       | 129       | 0.86       |
+--------+-----------+-----------+-----------+------------+
| 50 x 2 | 158.70    | 159       | 157       | 0.30       |
+--------+-----------+-----------+-----------+------------+
| 51 x 2 | 158.70    | 159       | 157       | 0.30       |
+--------+-----------+-----------+-----------+------------+
| 52 x 2 | 158.70    | 159       | 157       | 0.30       |
+--------+-----------+-----------+-----------+------------+

The cause is the unload of ``runs/width_two_bound.rst``. The panels of
``tests/cases/width_two_bound`` miss at the same 15 heights on release
2.1. No width other than two misses, and the least margin at three columns
is 1.48 cycles (65 x 3).

The case ``bound_misses_2_1`` of ``model/gen_cases.py`` holds these 15
panels. ``tb/run_case.sh bound_misses_2_1`` passes on rtl/. The same bench
built with release 2.1's sequencer stops on the first four::

    result 1: 17 x 2, 102 cycles from header to last trailer beat, bound 101.58
    ERROR cycle 111: 17 x 2 panel took 102 cycles, above its bound of 101.58
    BENCH FAIL: 17 x 2 panel took 102 cycles, above its bound of 101.58 (4 errors)

Run again from each stop, all 15 panels of the case miss on release 2.1
with the counts of the table.

3. Release 2.2
==============

Release 2.2 meets the bound at every shape. Every count is 1 to 16 cycles
below that of release 2.1. The summary is in
``runs/every_shape/summary_2_2.txt``::

    3976 of 3976 shapes ran exactly once
    3976 of 3976 shapes within the bound
    least margin 0.58 cycles at 18 x 2 (101 cycles, bound 101.58), 3 shapes at that margin
    256 x 16: 11114 cycles, limit 12000

The least margin at each width is given in the following table, in cycles.

+-------+------------------+------------------+
| Width | 2.1              | 2.2              |
+=======+==================+==================+
| 1     | 7.48 at 5 x 1    | 8.48 at 5 x 1    |
+-------+------------------+------------------+
| 2     | -1.42 at 18 x 2  | 0.58 at 18 x 2   |
+-------+------------------+------------------+
| 3     | 1.48 at 65 x 3   | 4.48 at 65 x 3   |
+-------+------------------+------------------+
| 4     | 3.04 at 67 x 4   | 7.04 at 67 x 4   |
+-------+------------------+------------------+
| 5     | 4.94 at 66 x 5   | 9.94 at 66 x 5   |
+-------+------------------+------------------+
| 6     | 7.18 at 66 x 6   | 13.18 at 66 x 6  |
+-------+------------------+------------------+
| 7     | 9.76 at 68 x 7   | 16.76 at 68 x 7  |
+-------+------------------+------------------+
| 8     | 12.68 at 67 x 8  | 20.68 at 67 x 8  |
+-------+------------------+------------------+
| 9     | 15.94 at 66 x 9  | 24.94 at 66 x 9  |
+-------+------------------+------------------+
| 10    | 19.54 at 65 x 10 | 29.54 at 65 x 10 |
+-------+------------------+------------------+
| 11    | 25.48 at 67 x 11 | 36.48 at 67 x 11 |
+-------+------------------+------------------+
| 12    | 27.76 at 68 x 12 | 39.76 at 68 x 12 |
+-------+------------------+------------------+
| 13    | 35.38 at 68 x 13 | 48.38 at 68 x 13 |
+-------+------------------+------------------+
| 14    | 47.34 at 65 x 14 | 61.34 at 65 x 14 |
+-------+------------------+------------------+
| 15    | 49.64 at 68 x 15 | 64.64 at 68 x 15 |
+-------+------------------+------------------+
| 16    | 48.28 at 65 x 16 | 64.28 at 65 x 16 |
+-------+------------------+------------------+

The 256 x 16 panel takes 11,114 cycles, against N = 11,404.2 and the
limit of 12,000 (release 2.1: 11,115).

4. Run times
============

The run times at ``--jobs 6`` are listed below, measured beside a running
layout flow (load average about 12).

+-----------------------------+----------+-------------------------------------+
| Target                      | Time     | Parts                               |
+=============================+==========+=====================================+
| ``every-shape``             | 70 s     | cases 17 s, build 12 s, runs 41 s   |
+-----------------------------+----------+-------------------------------------+
| ``every-shape-2-1``         | 68 s     | cases 18 s, build 11 s, runs 39 s   |
+-----------------------------+----------+-------------------------------------+
| ``every-shape-sample``      | 19 s     | 584 shapes, 44 heights              |
+-----------------------------+----------+-------------------------------------+
| ``check-fault-every-shape`` | 22 s     | two sample runs, build reused       |
+-----------------------------+----------+-------------------------------------+

The full run fits in CI. ``every-shape-2-1`` fails by design.

5. Bad input
============

``--fault truncate`` cuts the first log of case 00 after its third result
line, and ``--fault garble`` changes that line (``3 x 1`` becomes
``3 * 1``). ``make check-fault-every-shape`` runs the sample with each, and
both runs fail::

    fault every-shape-truncate: caught: every_shape: problem: every_shape_00: log ends without BENCH PASS or BENCH FAIL (exit status 0)
    fault every-shape-garble: caught: every_shape: problem: every_shape_00: line 5: unparsed line: result 3: 3 * 1, 33 cycles from header to last trailer beat, bound 42.42

Release 2.1's sequencer is the bad input for the bound itself (section 2).

6. Not checked
==============

Each shape runs with one random panel, and the count depends on the data.
With 60 other panels, 17 x 2 took 98 to 101 cycles on release 2.2, 21 x 2
took 104 to 107 and 49 x 2 took 154 to 157. No panel was searched for the
longest count of its shape, so the margins above hold for these panels
only. Runs with stalls are not held to the bound, since the interface
gives it without stalls. The case ``bound_misses_2_1`` has not yet run in
the netlist lockstep check.
