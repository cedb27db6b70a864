.. ===========================================================================
.. first_placement.rst: first placement of the full engine
.. ===========================================================================

==============================
Run record: first placement
==============================

1. Run
======

``make place`` on the four-lane netlist: floorplan, scan swap, taps, power
grid, lane regions, global placement, scan stitching, repair and detailed
placement, with 8 threads. Timing is at SS with the func constraints, 5%
derates and 30 ps setup uncertainty, on ideal clocks.

2. Failed attempts
==================

The first global placements failed. With timing-driven placement the placer
diverged::

  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
  resulting in an invalid step length (Inf or NaN).

After the scan swap ``scan_en`` drove the SE and SI pins of 8,308 scan flops
unbuffered, and the stage report read::

  [stage] 2_4_pdn  cells 58887  area 8163.7 um2  WNS -26286.1 ps

so the timing weights of the placer were dominated by one net. Detailed
placement then failed on the lane regions (``DPL-0017``, ``DPL-0036``),
because the legalizer treats a region as its bounding box and the lane
rectangles crossed macro halos. The density report of the global placement
stage also stopped on a wrong box method.

3. Fixes
========

Each lane region became one rectangle west of its panel RAM and north of its
column RAM, used to guide global placement and removed before repair and
legalization. Global placement now removes the synthesis buffers, gives
every port its own buffer and runs timing-driven at a target density of
0.75, and its timing-driven repair buffers ``scan_en``. The runs did not
separate which of these changes cured the divergence. The density report
was corrected.

4. Result
=========

The stage reports of the run that decided it read::

  [stage] 3_2_global_place cells 56258  area 8000.9 um2  WNS  22.2 ps  TNS 0.0 ps  SLVT 15.0%
  [stage] 3_3_scan_stitch  cells 56258  area 8001.2 um2  WNS 218.4 ps  TNS 0.0 ps  SLVT 15.0%
  [stage] 3_place          cells 56359  area 8032.3 um2  WNS  59.7 ps  TNS 0.0 ps  SLVT 14.9%

The density per bank stripe after global placement is given below, against
the plan's estimate.

+--------+----------+----------+---------+------+
| Stripe | Cells    | Free     | Density | Plan |
|        | (um2)    | (um2)    |         |      |
+========+==========+==========+=========+======+
| 0      | 1,757.2  | 3,748.8  | 46.9%   | 55%  |
+--------+----------+----------+---------+------+
| 1      | 2,219.6  | 3,576.8  | 62.1%   | 61%  |
+--------+----------+----------+---------+------+
| 2      | 2,316.5  | 3,576.8  | 64.8%   | 61%  |
+--------+----------+----------+---------+------+
| 3      | 1,826.4  | 3,638.8  | 50.2%   | 55%  |
+--------+----------+----------+---------+------+

The worst placed paths are inside the reciprocal, from its operand register
through two radix-4 digit steps into the remainder (+59.7 ps, 26 cells), then
the pass command from the sequencer across the die to lane 1's panel address
and clock gate enable (+239 ps), then the FMA's stage 5 (+249 ps). The
floorplan check passed every item: utilization 55.1% of the free core,
aspect ratio 1.399:1, no cell in a halo, pins on their edges, panel RAMs R0
and column RAMs MY, macros flush within 0.04 um, chains of 1,039 and 1,040
flops, SLVT 14.9%.

The picture of the placed design is ``3_place.png``, and that of global
placement, coloured by lane region, ``3_2_global_place.png``.

5. Not checked
==============

No clock tree was built, so the slack is on ideal clocks, and hold was not
analysed. Only the SS corner was loaded. The M6 straps cover the RAMs only,
because pdngen's channel repair failed (PDN-0179) with core-wide M6 straps.
