.. ===========================================================================
.. clock_tree_and_global_route.rst: first clock tree and global route
.. ===========================================================================

=========================================
Run record: first clock tree, global route
=========================================

1. Run
======

``flow/cts.tcl``, ``flow/cts_repair.tcl`` and ``flow/global_route.tcl`` on
``3_place.odb``, with 8 threads. The tree is built on the registers and the
clock gates with BUFx12 at the root and BUFx4 to BUFx12 below, level
balancing and clock wires estimated on M5 (about 19 ohm/um, against the
platform's 51 ohm/um estimate). The twelve RAM clock pins (four panel RAMs,
and the read and write clocks of four column RAMs) are disconnected before
the tree and then hung, each through its own BUFx8, on the nearest leaf
buffer that no clock gate follows. The constraints are read again with
``::clock_tree_built`` set, so the port budgets follow the tree, and setup is
repaired at SS and hold at FF with a 10 ps margin.

2. Result
=========

The stage reports read::

  [stage] 4_1_cts          cells 58267  area 8396.4 um2  WNS -97.2 ps  TNS -296.7 ps
  [stage] 4_2_cts_before   cells 58267  area 8396.4 um2  WNS  42.9 ps  TNS    0.0 ps
  [stage] 4_2_cts_repair   cells 66608  area 9004.4 um2  WNS  42.9 ps  TNS    0.0 ps  SLVT 13.1%
  [stage] 5_1_global_route cells 66608  area 9004.4 um2  WNS  -0.8 ps  TNS   -1.4 ps  SLVT 13.1%

The -97.2 ps of the tree stage is measured before the constraints are read
again. The clock arrivals after repair, on placement parasitics, are given
below.

+--------+----------------------+------+--------+-------------+
| Corner | Registers (8,316)    | Mean | Spread | RAM pins    |
+========+======================+======+========+=============+
| SS     | 295 to 355 ps        | 328  | 59 ps  | 360-379 ps  |
+--------+----------------------+------+--------+-------------+
| FF     | 169 to 210 ps        | 188  | 41 ps  | 203-226 ps  |
+--------+----------------------+------+--------+-------------+

Registers behind the 127 clock gates average 327 ps at SS and the 832 free
ones 334 ps. The tree has 1,401 buffers, 41 balancing delay buffers and 8
RAM buffers. The RAMs are clocked about 40 ps after the register mean at SS,
which drives much of the hold repair (8,341 buffers, about 4% of area) on
their address and write-data inputs. Hold at FF after repair was +6.5 ps.

Global route left no overflow on any layer. Usage was M2 44%, M3 53%,
M4 27%, M5 31%, M6 13% and M7 5%, with layer adjustments of 0.50 on M2,
0.35 on M3 and 0.20 above. The worst setup paths at SS are again inside the
reciprocal, from ``value_fraction[6]`` to ``remainder[*]`` through about 26
cells (-0.8 to +2.8 ps).

3. Failures and open points
===========================

* Hold at SS after global route is -32.4 ps, on the paths from ``scan_in[2]``
  and ``scan_in[3]`` straight to the first flop's SI pin. The stitching
  script joins chain heads to the ports with no buffer; a port buffer would
  also meet sign-off's rule of a buffer at each switching port. Hold at FF
  after global route was not measured.
* The router warns that ``clk`` lies outside the die (GRT-0036); the pin
  placement of the floorplan needs correcting.
* Detailed routing was stopped after 21 minutes, 30% into its first pass,
  with 5,058 violations and 14.7 GB in use. It is not in any default target.
* The arrival table comes from a separate session on ``4_2_cts_repair.odb``
  and counts only the eight RAM clock pins that the measurement reached.
* ``report_clock_skew`` gives 239 ps at SS because it counts the clock gates'
  own clock pins and the RAMs as sinks, so the table above is used instead.
