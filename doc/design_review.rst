.. ===========================================================================
.. design_review.rst: review findings on the plan and their cover
.. ===========================================================================

========================
Aoraki-LU design review
========================

1. Findings
===========

The plan was read against the requirements by reviewers who had no part in
it, each taking one kind of failure: ordinary operation, limits and error
cases, and budgets. A second reading worked three more cases through the
schedule, the reset rules and the result format. Each finding below gives
the failing case, its severity, the change to the plan or the reason for
none, and the test or run that covers it. Run names refer to the testbench's
runs (``+test=NAME``) and to the records in ``runs/``.

+----+-----------------------------------------------+----------+-----------------------------------------------+-----------------------------------+
| #  | Failing case                                  | Severity | Change                                        | Covered by                        |
+====+===============================================+==========+===============================================+===================================+
| 1  | A 5 x 3 panel has rows 5 to 7 as padding in   | serious  | Slots at or above the height are never        | bench ``shapes``: heights 1, 5    |
|    | the last beat of each column. Fed to the      |          | issued, updated, scaled or searched, and the  | and 255 with large values,        |
|    | running maximum, a 1.0, an infinity or a NaN  |          | ingress stores padding as +0.                 | infinities and NaNs in padding    |
|    | there won column 0 and put a row that does    |          |                                               |                                   |
|    | not exist into logical row 0.                 |          |                                               |                                   |
+----+-----------------------------------------------+----------+-----------------------------------------------+-----------------------------------+
| 2  | At two lanes, one panel RAM per lane held     | serious  | The eight RAMs belong to four row banks at    | trial synthesis that sets LANES;  |
|    | half the panel, column RAM slots reached 127  |          | any lane count; at two lanes a lane serves    | the bench at the released value   |
|    | and banks 2 and 3 belonged to no lane.        |          | two banks on alternate cycles.                |                                   |
+----+-----------------------------------------------+----------+-----------------------------------------------+-----------------------------------+
| 3  | In a 16 x 16 panel, column 1's pass 0 read    | serious  | A pass that reads panel column k waits until  | bench ``short``: 8 x 2, 5 x 3 and |
|    | panel word 0 about 5 cycles after column 0's  |          | column k's last scale write has landed, and   | 16 x 16 with the RAM assertions   |
|    | scale pass ended, before its write of about   |          | the panel RAM wrapper asserts against a read  | on                                |
|    | 13 cycles had landed.                         |          | of a word with a write in flight.             |                                   |
+----+-----------------------------------------------+----------+-----------------------------------------------+-----------------------------------+
| 4  | A plain skid buffer took the next panel's     | serious  | ``in_ready`` stays low from a panel's last    | bench ``workload`` (three panels  |
|    | header during factorization: panels 2 and 3   |          | beat until its result's last trailer beat is  | back to back) and                 |
|    | measured about 21,700 cycles, and a           |          | accepted, and the configuration is latched at | ``config_after``                  |
|    | configuration packet sent behind a panel      |          | each panel header.                            |                                   |
|    | changed its size in flight.                   |          |                                               |                                   |
+----+-----------------------------------------------+----------+-----------------------------------------------+-----------------------------------+
| 5  | ``status_zero_pivot``'s clock gate is enabled | serious  | The clock gate of every bank with a reset     | four-state Icarus run and gate    |
|    | only by a panel-done strobe, so the register  |          | value opens while reset is asserted.          | simulation from random starts     |
|    | never sees reset and is unknown after it.     |          |                                               |                                   |
+----+-----------------------------------------------+----------+-----------------------------------------------+-----------------------------------+
| 6  | Edge strips of at least 16 um left bank       | serious  | No edge strips; C0 flush with the west core   | density map of the first          |
|    | stripes of 35.5 um and put the middle lanes   |          | edge and P3 with the east; stripes of about   | placement (``runs/``) and the     |
|    | and shared units near 88% before scan, tree   |          | 45 um; shared units under P1 and P2; out      | floorplan check in CI             |
|    | and repair.                                   |          | pins below P3; clock pin clear of C2.         |                                   |
+----+-----------------------------------------------+----------+-----------------------------------------------+-----------------------------------+
| 7  | With 14 U rows in one bank, pass 0 needs two  | minor    | Pass 0 may stretch by u cycles; the budget    | bench ``special``: a 256 x 16     |
|    | words per U row from one single-port RAM and  |          | carries 105 cycles for it and 10-cycle        | panel with every pivot in one     |
|    | lasts 78 cycles; a strict back-to-back        |          | drains; m0 is fetched during the previous     | bank; ``workload`` panel_cycles   |
|    | assertion fired on legal input.               |          | scale pass; the assertion allows the stretch. |                                   |
+----+-----------------------------------------------+----------+-----------------------------------------------+-----------------------------------+
| 8  | The unit sizes summed to 50,100 cells, not    | minor    | 50,100 cells, about 8,000 um2 after scan,     | first synthesis cell count and    |
|    | 48,000, and scan flops added about 500 um2.   |          | core about 180 x 129 um.                      | the utilization check             |
+----+-----------------------------------------------+----------+-----------------------------------------------+-----------------------------------+
| 9  | ``in_ready`` is registered, so a handshake    | minor    | Such a handshake is dropped with its packet,  | bench ``reset`` runs, with reset  |
|    | can complete on the edge that first samples   |          | and ``in_ready`` and ``out_valid`` are low    | asserted in each cycle of a       |
|    | ``rst_n`` low while the parser is reset.      |          | while reset lasts.                            | transfer                          |
+----+-----------------------------------------------+----------+-----------------------------------------------+-----------------------------------+
| 10 | Only a figure named ``cycles`` was thought to | none     | None: a line ``FIGURE panel_cycles N``        | workload run                      |
|    | reach the sign-off report.                    |          | becomes the figure ``bench_panel_cycles``.    |                                   |
+----+-----------------------------------------------+----------+-----------------------------------------------+-----------------------------------+
| 11 | A diagonally dominant 256 x 16 panel makes no | serious  | The scale pass issues its leading copy slots  | bench ``special``: the diagonally |
|    | exchange, so at column 15 slots 0 to 3 of     |          | while the reciprocal runs and waits only at   | dominant panel, with the          |
|    | every bank hold U rows that are only copied.  |          | the first slot that needs r.                  | turnaround assertion on           |
|    | A scale pass that waits for r issues its      |          |                                               |                                   |
|    | first x r at cycle 26 of the turnaround.      |          |                                               |                                   |
+----+-----------------------------------------------+----------+-----------------------------------------------+-----------------------------------+
| 12 | After an engine reset in mid-packet the       | serious  | Both stream partners abort their packets on   | bench ``reset`` runs resume at a  |
|    | sender, which saw only a stall, sent the rest |          | an engine reset: the sender restarts at a     | header; the rule is in the        |
|    | of the panel, whose last beat parsed as a     |          | header and the receiver drops a result        | interface document and the        |
|    | one-beat configuration packet. A partial      |          | without ``out_last``.                         | integration notes                 |
|    | result left the receiver without out_last.    |          |                                               |                                   |
+----+-----------------------------------------------+----------+-----------------------------------------------+-----------------------------------+
| 13 | When a displaced row is chosen again (column  | minor    | Trailer entry j is the physical row holding   | bench ``special``: a panel in     |
|    | 0 pivot at row 5, column 1 pivot at physical  |          | logical row j after column j's step, also for | which a displaced row becomes a   |
|    | row 0), a trailer read as LAPACK pivots gives |          | a zero pivot.                                 | later pivot                       |
|    | 5, 5 while physical rows give 5, 0.           |          |                                               |                                   |
+----+-----------------------------------------------+----------+-----------------------------------------------+-----------------------------------+

2. Runs on the routed design
============================

The four-state Icarus run of finding 5 (``scripts/four_state_sim.py``)
found ``out_last`` unknown after reset on the RTL; it was given a reset
value at commit 6891464, and on the routed design of the first pass no
control output is unknown after reset, on the RTL or the final netlist.
Sign-off's gate simulation from three random starts and from all ones
passed every run on both netlists (``runs/routing_and_signoff.rst``).

In run c1 (``runs/closure.rst``) the same four-state run passed again on the
leakage ECO's netlist, gate simulation passed 24 of 24 runs, and the scan
shift simulation passed all eight chains of the ECO's netlist. The
broadcast-register argument behind the surviving control mutant 97 is an
assertion bound into every lane and checked over every bench run
(``tb/lu_broadcast_check.sv``, ``make bound-checks``, in CI); it fails on
an RTL copy whose broadcast register is also loaded while a pass starts.

In run c4 (``runs/release.rst``) the four-state run passed on the leakage
ECO's netlist and the RTL, gate simulation passed 24 of 24 runs, and the
scan shift simulation passed all eight chains, which now run through one
clock domain at a time. The first layout's clock tree cost about 7,900 hold
buffers; run c4 has 891 after the tree and 90 on the global routes.

The sign-off command's rtl check fails on run c4's stitched netlists and
passes on the same netlists with every scan input tied back to
``scan_en`` (``runs/release.rst``, section 4); it stands as a 'tool:' row.
In its place, ``scripts/rtl_lockstep.py`` (``make check-rtl-lockstep``, part
of ``make own-checks``) runs each final netlist beside the RTL over every
case with three seeds and random scan inputs: on run c4 no output and no RAM
access differed in 400,274 compared cycles, on either netlist. It is a
simulation, not a proof.

2. Speed grade
==============

The changes of the layout for 1,111 ps (specification section 4) keep the
plan's units, pipeline stages, registers and schedule. The reciprocal forms
the same four quotient bits a cycle in one radix-16 step, each lane searches
two masks for their lowest slot where it searched one, and three clock
gates of the ingress open on every header beat. No stage or duplicated
register was added and no cycle moved, so the plan itself did not change
and was not reviewed again. Each change is covered as follows.

+---------------------------------+----------------------------------------------------------+
| Change                          | Covered by                                               |
+=================================+==========================================================+
| radix-16 reciprocal step        | ``make reciprocal-equiv`` (proof against 1.0's unit),    |
|                                 | unit vectors and fraction sweep, bench case              |
|                                 | ``reciprocal_pivots`` (extra bench)                      |
+---------------------------------+----------------------------------------------------------+
| lowest slot of both masks       | every bench run, the bound checkers (pass spacing), the  |
|                                 | mutant draw                                              |
+---------------------------------+----------------------------------------------------------+
| ingress gates on every header   | bench runs ``malformed``, ``config_after`` and ``reset`` |
+---------------------------------+----------------------------------------------------------+
