.. ===========================================================================
.. closure.rst: closure of the first pass's violation classes
.. ===========================================================================

=====================================
Run record: closure of the first pass
=====================================

1. Runs
=======

The first pass (``routing_and_signoff.rst``, flow of commit 53189da) ended
SIGNOFF OPEN with rtl, routing, ir, lvs, slack and electrical open and the
own clock checks failing. Each class was read at its cause, tried in a run
of its own on a copy of that pass's databases (the trial rows of
``runs.csv``), and all the fixes went into one run from synthesis to GDS on
the flow of commit 7043bd3 (rows ``c1-*``), with the RTL frozen at 6891464.
The stages ran with 8 threads, detailed routing with 12.

+----------------+-----------------------------------------------------------+
| Run            | What it judged                                            |
+================+===========================================================+
| synth-names    | register names, bits and state encoding through synthesis |
+----------------+-----------------------------------------------------------+
| pdn-trial      | the grid sized from the currents: IR on the first routed  |
|                | database with its grid rebuilt, and global route          |
+----------------+-----------------------------------------------------------+
| eco-trial      | the ECO's rerouting on the first routed database          |
+----------------+-----------------------------------------------------------+
| c1-place to    | all fixes together, RTL to GDS, then sign-off of both     |
| c1-final       | configurations and the own checks                         |
+----------------+-----------------------------------------------------------+

2. Register names (rtl check)
=============================

``points.txt`` of the first sign-off's rtl check showed three causes, none a
real difference: slang turned small register arrays into Yosys memories,
whose constant or unread bit columns Yosys then dropped and whose words it
merged, so that a flip-flop kept a name of another bit (the lane's
``op2[0][14]`` held the RTL's bit 15; ``displaced_row[w][b]`` held the RTL's
``displaced_row[8w + b/8][b mod 8]``); and three state machines were
re-encoded one-hot under their old names. ``flow/synth_canonicalize.tcl``,
sourced by ORFS after elaboration, maps the arrays to one flip-flop word
each (``memory_collect; memory_map``) and keeps the RTL's encoding
(``fsm_encoding none``). On the scan-swapped synthesis netlist the check then
read 204 points, all through 104 unpaired registers.

Those 104 are ``s2_rows[226:201]`` of each FMA: flip-flops without reset
whose next state is the constant 1 and which the random runs never load.
Synthesis removes them. A SAT proof on the RTL
(``scripts/constant_registers.py``, ``make check-constant-registers``)
shows the bits constant, and fails on bit 200, which is not. The command
pairs a removed constant-0 register but not a constant-1 one:
``tests/cases/rtl_constant_register/run.sh`` (three flip-flops, 9 s)::

    FAIL  rtl          4 of 5 items passed, 5 s
            fail registers: 1 of 5 registers' next states differ from the RTL: y_k1e
            note: 1 registers of the RTL have no partner: k1e
    case: registers of the RTL left unpaired: k1e

On the routed netlist of run c1 the check reads more (section 8).

3. Power grid
=============

Sign-off counts each RAM at its Liberty power plus the stated figure: 5.3 mW
for a panel RAM and 6.5 mW for a column RAM, not 3 and 2 mW. The old RAM
grid (M5 0.12 um every 2.16 um, two cuts a crossing) dropped 44.2 mV at
column RAM C2. ``flow/pdn.tcl`` now sizes every layer from these currents
and a split drop budget (specification section 6.1). The rails' via stacks
stop at M5 and are as wide as the strap, where the old ones reached M7 and
landed 0.27 um of metal on each of M3 to M6.

+------------------------------+--------------------+------------------------+
| Figure                       | First pass         | Run c1 (sign-off)      |
+==============================+====================+========================+
| IR drop VDD, worst           | 7.0% (44.2 mV, C2) | 1.10% (7.0 mV, C0)     |
+------------------------------+--------------------+------------------------+
| IR drop VSS, worst           | 5.9% (37.1 mV, C2) | 1.31% (8.3 mV, C2)     |
+------------------------------+--------------------+------------------------+
| panel RAMs, VDD / VSS        | 9.3-10.3 / 7.1-8.5 | 2.4-2.7 / 2.4-3.0 mV   |
+------------------------------+--------------------+------------------------+
| router markers after pass 5  | 24 (5 shorts)      | 0                      |
+------------------------------+--------------------+------------------------+

``runs/ir_map.png`` (``scripts/ir_map.py`` on the sign-off ir reports) shows
the drop per rail with the worst figure of each RAM. The feed points did not
move (``make power-sources``).

4. Clock tree
=============

The first pass's tree builder put the 127 clock gates on a macro tree of
their own and delayed the register tree by five BUFx12 at its root
(insertion 354.9 ps at SS), and the RAMs hung 22 to 52 ps after the
flip-flop mean at FF. ``flow/cts.tcl`` with ``flow/cts_balance.tcl`` now
builds the tree by levels: the gated subtrees and free-flip-flop groups are
built first, each clock gate, free group and RAM buffer becomes a top sink
with its own delay to its flip-flops, the top tree drives them with no root
delay, delay pads balance the early top sinks, and the RAM clock pins are
planned about 35 ps ahead of the flip-flops (hold at the RAM inputs needs
50 ps; the read paths gain). The tree's cells are then held in place.

+--------------------------------------+-----------------+--------------------+
| Own clock check (extracted)          | First pass      | Run c1             |
+======================================+=================+====================+
| latest arrival at SS (limit 300 ps)  | 354.9 ps        | 267.2 ps           |
+--------------------------------------+-----------------+--------------------+
| skew SS / TT / FF (limit 40 ps)      | 88.3/72.2/63.4  | 35.8/26.9/25.0     |
+--------------------------------------+-----------------+--------------------+
| RAM clock against the flop mean, SS  | +22 to +52 (FF) | about -35 ps       |
+--------------------------------------+-----------------+--------------------+
| flip-flops behind clock gates        | 90.0%           | 90.1%              |
+--------------------------------------+-----------------+--------------------+
| tree buffers                         |                 | 1,460              |
+--------------------------------------+-----------------+--------------------+

Hold buffers from post-tree repair fell from 8,341 to 3,839, and global
route added 137 (10 ps margin). By path class, from the repair's own log
(the first pass logged no classes): scan SI hops 2,473, functional 716, RAM
inputs 316, mixed 334. The SI hops dominate: consecutive flip-flops of a
chain are joined QN to SI with no logic, and the hold margin of 10 ps is
larger than the clock-to-output less the SI hold time. Ordering the chains
by the tree's leaf groups was not tried.

The setup miss at the panel-pin clock gate of lane 0 (-6.5 ps) came from the
gate being clocked 140 ps before its launching flip-flop, 125 ps of it the
root delay buffers. With the tree by levels the gate leads its flip-flops by
its own delay only, and the path has no miss in run c1.

5. scan_en
==========

The old ``scan_en`` tree came from the repair inside global placement, while
``scan_en`` still drove the SI pins, and was never repaired again on routed
wires. ``flow/scan_enable.tcl``, run after stitching, removes it and builds
a tree per bank stripe (4 stripe drivers, 37 branch buffers, 354 leaf
buffers of 23 or 24 SE pins each) held in place. Worst SE slew at SS: 316 ps
on global routes before, 124 ps after (trial); in run c1 no SE pin is among
the sign-off's slew misses.

6. ECO stage
============

The first pass's ECO extracted the routed database before repairing it. In
a session with two corners, ``extract_parasitics`` leaves the timer with no
wire parasitics (the flow then read +214.1 ps of setup where sign-off read
-6.5), and extraction rewrites the wires in memory (7.3 to 3.3 million wire
entries), so the router found the whole design changed (833,375 markers).
The ECO now measures in sessions of its own (SPEF written and read back),
edits a session that has read only the routed database, tries swaps between
Vt flavours first (no routing), and only then repairs with new cells,
destroys the touched nets' wires and reroutes. ``flow/final.tcl`` reads its
SPEF back for the same reason.

eco-trial, on the first routed database: 100 hold buffers and one Vt swap,
202 nets rerouted, router markers 1,372 / 897 / 877 / 51 / 23 / 20 / 20 (the
20 are the grid's markers of the input), 66 min on 5 threads, 22 GB; setup
at SS -6.5 to +3.5 ps, hold at FF -10.4 to +1.7 ps. The Vt step alone, on
the same database: 8 swaps in 14 s took setup at SS from -6.5 to +51.1 ps.

In run c1 the stage found nothing to repair::

    eco: 5_2_detail_route.odb with func.sdc, setup at SS 91.9 ps, hold at FF 1.8 ps, hold at SS 13.3 ps
    eco: 5_2_detail_route.odb with shift.sdc, setup at SS 6906.2 ps, hold at FF 7.5 ps, hold at SS 25.7 ps
    eco: nothing to repair

7. Run c1
=========

+-------------------+---------+----------+------------------------------------+
| Stage             | Cells   | Area um2 | Note                               |
+===================+=========+==========+====================================+
| 1_synth           | 58,898  | 7,574.7  |                                    |
+-------------------+---------+----------+------------------------------------+
| 3_place           | 56,372  | 8,020.2  | scan-inserted, utilization 55.0%   |
+-------------------+---------+----------+------------------------------------+
| 4_2_cts_repair    | 62,085  | 8,650.7  | setup +112.3 ps (60 ps margin)     |
+-------------------+---------+----------+------------------------------------+
| 5_1_global_route  | 62,222  | 8,660.7  | overflow 0, setup +56.1 ps         |
+-------------------+---------+----------+------------------------------------+
| 5_2_detail_route  | 62,222  | 8,660.7  | markers 19,664 / 2,572 / 1,890 /   |
|                   |         |          | 72 / 14 / 0; 73 min, 22.9 GB peak  |
+-------------------+---------+----------+------------------------------------+
| final             | 62,222  | 8,660.7  | setup +91.9 ps SS, hold +1.8 ps FF |
+-------------------+---------+----------+------------------------------------+

Sign-off of ``signoff/aoraki_lu.toml`` on it (``--record``; the lines are in
``runs/closure_signoff/verdict.txt``, the worst paths beside it)::

    SIGNOFF FAIL aoraki_lu (not signed off): 22 passed; failed: routing, ir, lvs, slack; open: rtl, electrical

routing, ir, lvs and slack failed only because their pending rows no longer
matched a miss; the rows were removed, and those four checks run again with
the new list (``--only slack,lvs,routing,ir``) passed::

    PASS  lvs          7 of 7 items passed, 129 s
    PASS  slack        36 of 36 items passed, 220 s
    PASS  routing      6 of 6 items passed, 380 s
    PASS  ir           2 of 2 items passed, 452 s

The verdict with the present list is therefore SIGNOFF OPEN, with rtl and
electrical open. Setup at SS +91.9 ps, hold +2.0 ps, IR 1.31%, power
62.1 mW, no router marker, DRC and LVS clean.

8. Open
=======

* Slew: 19 pins over 0.32 ns at SS (worst 0.373 ns at
  ``g_lane[3].u_lane/_6633_/Y``), 14 at TT, 32 at FF (worst 0.344 ns at
  ``place3225/A``), on functional nets. ``repair_design`` runs only at
  placement; a repair on the global routes' parasitics, with a slew margin,
  is the next fix. Mending them now would need cells of another footprint,
  so a reroute of about an hour.
* rtl: 542 of 8,748 register next states, all through 109 unpaired RTL
  registers: the 104 constant FMA bits (section 2), and
  ``s1_booth_one[12]`` of each lane (merged with ``s1_booth_negative[11]``)
  and ``u_reciprocal.divisor[0]``, which the check paired on the
  scan-swapped synthesis netlist but not on the routed one. Not read
  further.
* Hold buffers: 3,976 in all, 2,473 of them on scan SI hops.
* Cells: 62,222 placed against the corrected plan of 58,898 at synthesis,
  with 1,460 tree buffers, 3,976 hold buffers and 399 ``scan_en`` buffers
  counted apart.
