.. ===========================================================================
.. integration.rst: notes for placing Aoraki-LU in a compute tile
.. ===========================================================================

===========================
Aoraki-LU integration notes
===========================

1. Block
========

Aoraki-LU is a flat hard block, ``aoraki_lu``, with one clock, one
synchronous reset and no power domains. Its outline is a rectangle of
aspect ratio 1.4:1, wide in x. Signals use M1 to M7 and the block's M8 and
M9 carry only power, so the tile may route over it on M8 and above only where
its own grid allows.

The pin sides are given in the following table.

+---------------------------------------------+-------+--------------------------------------------+
| Pins                                        | Edge  | Partner                                    |
+=============================================+=======+============================================+
| in_valid, in_ready, in_data, in_last        | west  | matrix store, alongside                    |
+---------------------------------------------+-------+--------------------------------------------+
| out_valid, out_ready, out_data, out_last,   | east  | network interface, across the tile         |
| status_*                                    |       |                                            |
+---------------------------------------------+-------+--------------------------------------------+
| clk, rst_n, scan_en, scan_in, scan_out      | south | tile clock and test controller             |
+---------------------------------------------+-------+--------------------------------------------+

2. Timing budgets
=================

The engine is signed off with the port budgets below, counted from the mean
arrival of the clock at its registers. The tile must meet the other side of
each budget.

+-----------------------------+------------------+------------------+
| Ports                       | Mode func        | Mode shift       |
+=============================+==================+==================+
| inputs, max / min           | 500 ps / 0 ps    | 2.5 ns / 0 ns    |
+-----------------------------+------------------+------------------+
| outputs, max / min          | 625 ps / 0 ps    | 2.5 ns / 0 ns    |
+-----------------------------+------------------+------------------+
| clock period                | 1.25 ns          | 10 ns            |
+-----------------------------+------------------+------------------+
| input driver, output load   | BUFx4_ASAP7_75t_R, 10 fF            |
+-----------------------------+-------------------------------------+

The clock pin is on the south edge near x = 80 um. The tile should allow for
the engine's own clock insertion delay, about 300 ps at SS.

3. Stream partners and reset
============================

An engine reset drops the packet in progress on both streams. Both partners
must therefore abort with it:

* the matrix store restarts at the header of a packet, never in the middle
  of one, because the engine parses the first beat after reset as a header;
* the network interface discards a result packet that has not ended with
  ``out_last``.

The partners learn of the reset from the tile's reset controller, not from
the stream, since the engine shows a reset only as ``in_ready`` and
``out_valid`` held low. ``rst_n`` must stay low for at least 4 cycles.

4. Power
========

The tile feeds VDD and VSS into the engine's M9 straps at a pitch of 40 um
along each strap. The engine's static IR drop is held to 3% of the supply
per rail at its own level, with 3 mW for each panel RAM and 2 mW for each
column RAM. The tile's own drop adds to this and must be budgeted apart.

5. Test
=======

The engine has eight scan chains whose lengths differ by at most one.
``scan_en`` selects shift and also forces every clock gate open. Each chain
inverts at every stage, because the scan flop has only an inverted output.
Shift runs at up to 100 MHz on ``clk``.
