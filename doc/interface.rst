.. ===========================================================================
.. interface.rst: ports, packets and status of Aoraki-LU
.. ===========================================================================

==========================
Aoraki-LU interface
==========================

1. Overview
===========

Aoraki-LU has one clock, one synchronous reset, a 128-bit input stream, a
128-bit output stream, three status outputs and eight scan chains. Every
output is driven from a register. Both streams use a valid/ready handshake:
a beat is transferred at a rising edge of ``clk`` at which both valid and
ready are high. A beat carries four 32-bit words, word q in bits
32q+31:32q.

2. Ports
========

The ports are listed in the following table.

+-------------------+-----+-------+------+------------------------------------------------+
| Port              | Dir | Width | Edge | Function                                       |
+===================+=====+=======+======+================================================+
| clk               | in  | 1     | S    | core clock, 1.25 ns (func), 10 ns (shift)      |
+-------------------+-----+-------+------+------------------------------------------------+
| rst_n             | in  | 1     | S    | synchronous reset, active low                  |
+-------------------+-----+-------+------+------------------------------------------------+
| in_valid          | in  | 1     | W    | input beat valid                               |
+-------------------+-----+-------+------+------------------------------------------------+
| in_ready          | out | 1     | W    | input beat accepted at the next edge           |
+-------------------+-----+-------+------+------------------------------------------------+
| in_data           | in  | 128   | W    | input beat                                     |
+-------------------+-----+-------+------+------------------------------------------------+
| in_last           | in  | 1     | W    | last beat of an input packet                   |
+-------------------+-----+-------+------+------------------------------------------------+
| out_valid         | out | 1     | E    | output beat valid                              |
+-------------------+-----+-------+------+------------------------------------------------+
| out_ready         | in  | 1     | E    | receiver takes the beat at the next edge       |
+-------------------+-----+-------+------+------------------------------------------------+
| out_data          | out | 128   | E    | output beat                                    |
+-------------------+-----+-------+------+------------------------------------------------+
| out_last          | out | 1     | E    | last beat of a result packet                   |
+-------------------+-----+-------+------+------------------------------------------------+
| status_busy       | out | 1     | E    | a panel is held                                |
+-------------------+-----+-------+------+------------------------------------------------+
| status_zero_pivot | out | 1     | E    | the last result had a zero pivot               |
+-------------------+-----+-------+------+------------------------------------------------+
| status_error      | out | 1     | E    | a packet was rejected                          |
+-------------------+-----+-------+------+------------------------------------------------+
| scan_en           | in  | 1     | S    | scan shift enable, clock gate test enable      |
+-------------------+-----+-------+------+------------------------------------------------+
| scan_in           | in  | 8     | S    | scan chain inputs                              |
+-------------------+-----+-------+------+------------------------------------------------+
| scan_out          | out | 8     | S    | scan chain outputs                             |
+-------------------+-----+-------+------+------------------------------------------------+

In functional mode ``scan_en`` must be held low. In the RTL ``scan_out`` is
tied low and ``scan_in`` is unread; the chains are stitched after placement.

3. Packets
==========

3.1 Header word
---------------

The first beat of every packet is its header. Word 0 bits 7:0 hold the packet
kind. The header fields are given below. Bits not listed are reserved, are
ignored on input and are sent as zero on output.

+--------+-----------------+-------------+-------------------------------------+
| Kind   | Packet          | Direction   | Fields                              |
+========+=================+=============+=====================================+
| 0x01   | configuration   | in          | bits 40:32 height, bits 68:64 width |
+--------+-----------------+-------------+-------------------------------------+
| 0x02   | panel           | in          | bits 127:96 tag                     |
+--------+-----------------+-------------+-------------------------------------+
| 0x03   | result          | out         | bits 40:32 height, bits 68:64       |
|        |                 |             | width, bits 127:96 tag              |
+--------+-----------------+-------------+-------------------------------------+

3.2 Configuration packet
------------------------

A configuration packet is one beat, with ``in_last`` high. It is legal when
1 <= height <= 256, 1 <= width <= 16 and width <= height. A legal
configuration is stored and applies to every later panel. After reset the
stored configuration is 256 x 16.

3.3 Panel packet
----------------

A panel packet is a header beat followed by width x ceil(height/4) data beats,
with ``in_last`` on the last data beat only. The height and width are those
of the stored configuration when the header is accepted, and they are latched
with the tag for this panel. Data beats come column by column. Beat m of
column c holds rows 4m to 4m+3 of that column, row 4m+q in word q. In the
last beat of a column, words whose row is at or above the height are
padding: their content is ignored and they are stored as +0.

Each 32-bit word is a binary32 number. A subnormal input is replaced by a
zero of the same sign as it is accepted, so no subnormal is stored.

3.4 Result packet
-----------------

For each panel the engine sends a result packet. It is a header beat, the
same number of data beats as the panel in the same layout, and two trailer
beats, with ``out_last`` on the second trailer beat only.

The data beats carry the factored panel in physical row order: the rows stay
where they arrived, and the trailer gives the permutation. A word at row p
and column c holds U(i, c) when p is the physical row of logical row i and
i <= c, and L(i, c) when i > c. The unit diagonal of L is not sent. Padding
words are sent as +0.

The trailer beats are defined in the following table.

+-----------+--------------+--------------------------------------------------------+
| Beat      | Bits         | Content                                                |
+===========+==============+========================================================+
| trailer 0 | 8j+7:8j      | physical row that holds logical row j after column j's |
|           |              | pivot step, for j < width; zero for j >= width         |
+-----------+--------------+--------------------------------------------------------+
| trailer 1 | 15:0         | bit j: column j had a zero pivot, for j < width; zero  |
|           |              | for j >= width                                         |
+-----------+--------------+--------------------------------------------------------+
| trailer 1 | 31:16        | bit 16+j: column j's pivot was an infinity or a NaN,   |
|           |              | for j < width; zero for j >= width                     |
+-----------+--------------+--------------------------------------------------------+
| trailer 1 | 127:32       | zero                                                   |
+-----------+--------------+--------------------------------------------------------+

Trailer entry j is the row of the permutation, not the row exchanged at step
j. For example, if column 0's pivot is at physical row 5 and column 1's
pivot is the row that now holds logical row 5 (physical row 0), the trailer
starts 5, 0. A LAPACK-style pivot vector for the same panel starts 5, 5. A
zero pivot exchanges no rows, so its entry is the physical row that already
held logical row j.

3.5 Malformed packets
---------------------

A packet is malformed, and is dropped, when:

* its kind is not 0x01 or 0x02;
* it is a configuration packet whose first beat has ``in_last`` low, or whose
  height or width is illegal;
* it is a panel packet whose ``in_last`` is high on the header or on any data
  beat before the last, or low on the last data beat.

Beats of a malformed packet are accepted and discarded up to and including
the beat with ``in_last`` high, even if that beat looks like a legal
configuration packet. A panel packet whose ``in_last`` comes early ends at
that beat. A panel packet whose ``in_last`` is low on its last data beat is
dropped at that beat, and the beats that follow are discarded up to
``in_last``. No result is sent for a dropped panel. A dropped packet changes
neither the stored configuration nor ``status_zero_pivot``.

The height field is 9 bits wide and the width field 5 bits, so heights of
257 to 511 and widths of 17 to 31 are illegal. Reserved bits are never
checked.

4. Operation
============

4.1 Input stream
----------------

``in_ready`` is high while the engine can take a beat. It goes low after the
last beat of a well-formed panel packet and stays low until the second
trailer beat of that panel's result has been accepted. It rises again at most
two cycles after that edge. While a panel packet is being loaded,
``in_ready`` may fall for single cycles; the cycle budget of section 4.4
bounds the total. Configuration packets
wait in the same way, so a configuration sent straight after a panel applies
to the next panel only. While no panel is held, ``in_ready`` may also be low
for at most two cycles after the last beat of any packet. Otherwise
``in_ready`` is high.

4.2 Output stream
-----------------

The result packet starts once the last column has been scaled. ``out_valid``
stays high until the beat is taken, and ``out_data`` and ``out_last`` do not
change while ``out_valid`` is high and ``out_ready`` is low. While
``out_valid`` is low, ``out_last`` keeps the value of the last beat sent, or
0 after reset, and ``out_data`` is undefined. ``out_ready``
may be held low for any number of cycles, and ``in_valid`` may fall and rise
in any cycle. A stall on either stream delays the engine and changes no
result.

4.3 Status outputs
------------------

The status outputs are defined in the following table. Each is a register.

+-------------------+---------------------------------------------+----------------------------------------------+
| Output            | Set                                         | Cleared                                      |
+===================+=============================================+==============================================+
| status_busy       | edge that accepts a panel header with       | edge that accepts the second trailer beat,   |
|                   | ``in_last`` low                             | or that takes the beat that drops the panel  |
+-------------------+---------------------------------------------+----------------------------------------------+
| status_zero_pivot | edge that accepts the second trailer beat   | same edge, when trailer 1 bits 15:0 are zero |
|                   | of a result with any zero pivot             |                                              |
+-------------------+---------------------------------------------+----------------------------------------------+
| status_error      | edge that takes the beat that makes a       | edge that accepts a legal configuration      |
|                   | packet malformed                            | packet                                       |
+-------------------+---------------------------------------------+----------------------------------------------+

Each output changes in the cycle after the edge named in the table. All three
are low after reset. ``scan_out`` carries the scan chains and has no defined
value in functional mode.

4.4 Throughput
--------------

A 256 x 16 panel takes at most 12,000 cycles from the edge that accepts its
header to the edge that accepts its second trailer beat, when neither stream
stalls. A stall is a cycle in which ``in_valid`` is low between the header
and the last data beat, or ``out_ready`` is low while ``out_valid`` is high.

Over the same interval and with no stall, a panel of height h and width w
takes at most N(h, w) cycles, given below with b = ceil(h/4). The schedule
term S counts 1 + wb beats in and 1 + wb + 2 beats out, a turnaround of 14
cycles and a scale pass of b cycles for every column, and j update passes
for column j. The last pass of a column is counted with its FMA latency
(b + 12 cycles), because the pivot search waits for its last result. The
other passes start s cycles apart. A pass of 17 cycles or more runs back to
back, and a shorter one is followed by the next 17 cycles after its start,
or b + 12 cycles after it once it has drained. The margin of 2% and 21
cycles covers pass boundaries and pipeline latencies. A 256 x 16 panel gives
S = 11,160 and N = 11,404.2.

::

   s       = max(b, min(b + 12, 17))
   S(h, w) = 4 + 3wb + 14w + (w - 1)(b + 12) + s (w - 1)(w - 2) / 2
   N(h, w) = 1.02 S(h, w) + 21

The bounds hold at four lanes. At two lanes a panel takes at most
2N(h, w) - 4 - 2wb cycles.

5. Reset
========

``rst_n`` is sampled at the rising edge of ``clk``. It must be held low for at
least 4 cycles. The edge that first samples it low is called R0, and the
first edge that samples it high again is called E0.

* ``in_ready``, ``out_valid`` and ``out_last`` are low after R0. A transfer that completes
  at R0 is dropped together with the packet it belongs to.
* ``in_ready`` rises at E2, so the first input transfer after reset can
  complete at E3. A beat held valid through reset is taken once, at E3 or
  later, and is parsed as a header.
* The panel being loaded, factored or unloaded is dropped. No result beat is
  sent for it after reset.
* The stored configuration returns to 256 x 16, and the status outputs are
  low after R0.
* The scan chains and the memories are not cleared. No result depends on a
  memory word that was not written after reset.

Both stream partners must abort their packets when the engine is reset. The
sender restarts at the header of a packet, and the receiver discards a result
packet that has not ended with ``out_last``. A sender that resumes mid-packet
would have the remaining beats parsed as new packets.

6. Requests that meet
=====================

The outcome where requests meet on one resource is given below.

+--------------------------------------------------+-------------------------------------------------+
| Case                                             | Outcome                                         |
+==================================================+=================================================+
| configuration packet while a panel is held       | waits with ``in_ready`` low; applies to the     |
|                                                  | next panel only                                 |
+--------------------------------------------------+-------------------------------------------------+
| panel header straight after a panel              | waits until the first panel's result has left   |
+--------------------------------------------------+-------------------------------------------------+
| ``out_ready`` low during the result              | the engine holds the beat; no input is taken    |
+--------------------------------------------------+-------------------------------------------------+
| ``in_valid`` low during a panel packet           | loading pauses; the panel is not dropped        |
+--------------------------------------------------+-------------------------------------------------+
| reset in any cycle of a transfer                 | section 5                                       |
+--------------------------------------------------+-------------------------------------------------+
| ``in_valid`` high in the first cycle after reset | the beat waits for ``in_ready``; it is taken    |
|                                                  | once and parsed as a header                     |
+--------------------------------------------------+-------------------------------------------------+
| malformed packet while another is dropped        | dropping ends at the first ``in_last``          |
+--------------------------------------------------+-------------------------------------------------+
