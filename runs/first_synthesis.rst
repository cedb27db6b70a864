.. ===========================================================================
.. first_synthesis.rst: first synthesis of the engine and the lane count
.. ===========================================================================

======================================
Run record: first synthesis, LANES set
======================================

1. Run
======

ORFS synthesis of the whole engine (``make synth``), Yosys with slang, CORNER
WC, LVT, RVT and SLVT libraries, an empty adder map and ``-noabc``, DFFHQx4
excluded. The first run used LANES = 4, a second LANES = 2.

2. Result
=========

The report of the first run (``build/flow/reports/1_synth.cells.rpt``)
read::

  cells 60782, area 7779.9 um2, LANES 4
  [stage] 1_synth  cells 60782  area 7779.9 um2  WNS 255.0 ps  TNS 0.0 ps  SLVT 19.4%

The units compare with the plan as follows. Lane figures include the FMA and
the running maximum.

+-----------------+----------------+-------------+
| Unit            | Cells, run     | Cells, plan |
+=================+================+=============+
| lu_lane (each)  | 11,740-11,978  | 10,300      |
+-----------------+----------------+-------------+
| lu_fma (each)   | 5,655-5,810    | 7,500       |
+-----------------+----------------+-------------+
| lu_permute      | 7,058          | 1,500       |
+-----------------+----------------+-------------+
| lu_reciprocal   | 2,080          | 2,500       |
+-----------------+----------------+-------------+
| lu_pivot_reduce | 1,105          | 400         |
+-----------------+----------------+-------------+
| lu_sequencer    | 1,250          | 1,500       |
+-----------------+----------------+-------------+
| lu_egress       | 1,046          | 1,500       |
+-----------------+----------------+-------------+
| lu_ingress      | 749            | 1,500       |
+-----------------+----------------+-------------+

The LANES = 2 run stopped in ORFS's ``check -assert`` on four memories in
``lu_lane`` that Yosys left unmapped (the operand and column read arrays of
the second bank). Its count before the stop was 44,582 cells.

3. Decision
===========

LANES stays at 4. The two-lane count lies nearer the planned 50,000 cells,
but the two-lane engine takes 19,829 cycles for a 256 x 16 panel in RTL
simulation against the 12,000-cycle limit, its netlist does not pass the
flow's synthesis check, and the lane regions of the floorplan assume one
lane per bank stripe. The four-lane cell area, 7,780 um2, is within 3% of
the plan's 8,000 um2, so the floorplan derived from it holds. The cell count
is higher than planned because the lanes (about 6,100 cells each outside the
FMA, against 2,500) and the permutation table (7,058 against 1,500) came out
larger, and the units map to smaller cells than the plan assumed.

4. Not checked
==============

The LANES = 2 netlist was not placed, and its bench at two lanes ran only in
a unit-level smoke bench, since the top-level bench cannot override
parameters.
