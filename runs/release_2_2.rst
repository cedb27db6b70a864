.. ===========================================================================
.. release_2_2.rst: release 2.2, the cycle-bound fix as a functional ECO
.. ===========================================================================

==========================================================
Run record: release 2.2, the cycle-bound fix as an ECO
==========================================================

1. Summary
==========

Release 2.2 corrects the sequencer so that every panel shape meets the
interface's cycle bound N(h, w), and carries the correction into release
2.1's signed-off layout as a functional ECO. Placement, clock tree and
wiring of everything that the fix does not touch stay as released: 433
cells added, 323 removed, none moved, and 1,178 nets with new wires (422
of release 2.1, 433 added, 323 removed), with every other net's wires and
vias held to release 2.1's by sign-off's ``[frozen]``. The deciding run is
run h2, ``make signoff`` from start to end at commit 7511cf6 (section 8).
On the way, run g1 (section 5) routed every net again and signed off; run
g2 (section 6) held the other wires as special shapes and failed
sign-off's routing and DRC checks on corner spacing; run h1 (section 7)
held them as routing obstructions, and its patched closure passed.

2. Every shape against the bound
================================

The every-shape run (``runs/every_shape.rst``) takes each of the 3,976
legal shapes once without stalls. On release 2.1's RTL, 15 two-column
shapes miss N(h, w), by 0.28 to 1.42 cycles (``runs/every_shape/misses_2_1.tsv``).
On release 2.2's RTL every shape meets it, with a least margin of 0.58
cycles at 18 x 2, and the 256 x 16 panel takes 11,114 cycles. The data
sweep of the 277 tightest shapes (``runs/worst_data.rst``, 292,860 panels)
found no panel above the bound and the same least margin.

3. The RTL change
=================

The change is ``eco/functional/rtl_2_2.patch``, to ``rtl/lu_sequencer.sv``
alone, with its reason in the specification's RTL-freeze section. It adds
and removes no flip-flop and changes no port. Synthesis of the corrected
RTL and equivalence of each compare point against release 2.1's netlist
(``eco/functional/cones.py``, Yosys ``equiv_simple``) give 37 changed
points out of the sequencer's 310: the next state of 36 registers and the
enable of the read clock gate ``u_gate_read/u_icg``.

The registers fall into three groups, as the table shows.

+------------------------------------------+------+------------------------------------------+
| Registers                                | Bits | Change of next state                     |
+==========================================+======+==========================================+
| ``reads_left``, ``read_column``,         | 18   | set up at the panel start instead of the |
| ``read_word``, ``read_buffer``           |      | unload's start; the read clock gate's    |
|                                          |      | enable gains ``panel_start``             |
+------------------------------------------+------+------------------------------------------+
| ``unload_addr``, ``unload_buffer``,      | 10   | follow the new read condition, true from |
| ``unload_read``                          |      | the cycle that begins the unload and in  |
|                                          |      | the cycle of a register's last beat      |
+------------------------------------------+------+------------------------------------------+
| ``buffer_busy``, ``buffer_full``,        | 8    | kept through the cycle that begins the   |
| ``buffer_count``                         |      | unload; a register is filled again from  |
|                                          |      | the cycle that takes its last beat       |
+------------------------------------------+------+------------------------------------------+

4. The functional ECO
=====================

4.1 Start database
------------------

The make builds release 2.1's layout itself. The flow's RTL is ``rtl/``
with the ECO's change taken out (``eco/functional/rtl_2_2.patch``
reversed), and the result is checked against the SHA-256 of release 2.1's
sequencer before synthesis. The flow's stages then run as in release 2.1.

4.2 Steps
---------

``make feco`` (``eco/functional/functional.mk``) runs these steps, each
hashed like a flow stage:

1. Synthesis of ``rtl/`` with the flow's settings. A whole new synthesis
   also restructures unchanged modules, because other names reach ABC (the
   four FMAs came out different), so only the sequencer and the modules
   inside it are taken from it and spliced into release 2.1's netlist
   (``build/feco/1_synth.v``, the netlist that the equivalence check
   compares with).
2. ``cones.py`` flattens the old and the new sequencer, cuts them at the
   flip-flops and clock gates, and proves each data input and output port
   of the new one equal to the old one's with Yosys. The fan-in cone of each
   point that is not proved equal is written out as a patch, back to
   register outputs, the module's inputs and gates whose structure matches
   a gate still in the layout.
3. ``patch.tcl`` reads ``build/flow/final.odb``, takes the filler cells
   out, creates the patch's cells and nets, rewires the changed inputs,
   sweeps the gates that then drive nothing, places the new cells near
   their neighbours with a free site on each side and legalizes them with
   every other cell locked. It then removes every signal wire and routes
   every net again from the guides that the flow's global route stored,
   with the detailed route stage's settings (section 4.3), and writes
   ``1_patch.odb``. With ``FECO_ROUTE=held`` it removes only the changed
   nets' wires instead, and ``route.tcl`` and ``splice.py`` route them
   with every other wire held (section 4.4); run g2 took that way and
   failed sign-off's routing check (section 6).
4. ``timing.tcl`` extracts the patched layout and mends setup, hold with
   the 6 ps allowance (target 9 ps, new cells only below 7 ps), slew and
   load at SS and FF in both modes, as the routed stage does.
5. ``fill.tcl`` puts each of release 2.1's filler cells back where it was
   unless a cell now covers its place, and fills the gaps that are left.
   The flow's ``final.tcl`` and GDS step then write the final database.
6. ``compare.py`` lists the cells added, removed, moved and resized and the
   nets whose wires changed, against ``build/flow/final.odb``
   (``build/feco/reports/changes.txt``), and ``make feco-frozen`` writes
   ``signoff/feco_frozen.toml`` from it.

Both bins' leakage ECOs then run again on the patched closure. They only
swap Vt flavours of one footprint, so the bins keep the patched closure's
placement and wires, and one routing run serves both bins. The closure had
36.7 ps of setup slack at 1,111 ps to take the new logic, where each
bin's leakage ECO database had about 1 ps.

4.3 DRT-1231
------------

The router's rerun of a routed database stopped with DRT-1231 (a pin
without an access point) in runs d1 and e1 and in trial t2, and run g1's
first three reroutes of the changed nets stopped in the same way, at
``g_lane[0].u_lane/g_bank[0].panel_b[21]$_DFF_P_/SE`` and
``g_lane[1].u_lane/op2[0][1]$_SDFFCE_PN0P_/SE``, the two pins where run e1
stopped first. Each stop came in the router's second repair pass, after
the pass had ripped up the pin's scan-enable net, which no change had
touched. What was tried, in order:

+------------------------------------------+------------------------------+
| Attempt                                  | Result                       |
+==========================================+==============================+
| stored access points of the 75 cells     | stopped at both pins, pass 2 |
| swapped to another Vt after routing      |                              |
| cleared (they named the old master)      |                              |
+------------------------------------------+------------------------------+
| a free site beside each new cell, so     | stopped before routing, as   |
| that none joins a run of abutting cells  | neither failing flop had a   |
| of the layout (kept after)               | new cell in its run          |
+------------------------------------------+------------------------------+
| every stored access point cleared, with  | stopped at both pins, pass 2 |
| the free sites                           |                              |
+------------------------------------------+------------------------------+
| every signal wire removed, every net     | no stop; 29 markers left,    |
| routed again from its stored guides, 6   | all between the patch's own  |
| repair passes                            | nets                         |
+------------------------------------------+------------------------------+
| the same with up to 20 repair passes     | no stop; 0 markers after 8   |
|                                          | passes, in 48 min            |
+------------------------------------------+------------------------------+

A fresh ``pin_access`` on release 2.1's closure found an access point for
every pin (0 pins without one), so the cells are accessible. In trial t2
the router passed the named pins once their nets' wires were removed
before routing, and stopped at other untouched pins. The stops therefore
come from nets that enter the rerun already routed and are then ripped up
by a repair pass: the router has no access point for their pins. The
router's source is not on this machine, so this rests on the runs above
and was not traced in the code. Run g1's ECO therefore routed every net
again, and release 2.1's wiring was not kept. Section 4.4 gives the step
that replaced it.

4.4 Routing only the changed nets
---------------------------------

The cure follows from the cause above: no net that enters the router
already routed may be ripped up by it. ``route.tcl`` runs the router in a
scratch session built from the patched DEF, in which every routed net but
those to route is made special and its wire becomes special shapes
(segments and vias from ``dbWirePathItr``, and the router's patches from
the wire decoder, which that iterator skips: 1,312,155 shapes over 61,907
nets of release 2.1's closure, counted both ways). The router treats
special shapes as fixed: it routes around them and never rips them up. The
nets that it routes have no wires, so each of their pins gets its access
points afresh. ``splice.py`` then copies each routed wire into the patched
database entry by entry, reads it back and compares it with the scratch
wire, both decoded and as encoded; any difference stops it (fault
``check-fault-splice``). Every other net keeps release 2.1's wire
untouched, since no router runs on the patched database.

Three trials (t3 to t5) ran on the placed patch of run g1's ECO, with
eight threads and the flow's closure from run g1's clone:

+------------------------------------+------------------------------------+
| Trial                              | Result                             |
+====================================+====================================+
| t3: the 542 changed nets alone     | no DRT-1231; 28 markers after 20   |
|                                    | passes, 16 of them shorts on M2,   |
|                                    | each on a new cell, between a      |
|                                    | changed net and a held net whose   |
|                                    | M2 wire crossed the new cell's pin |
+------------------------------------+------------------------------------+
| t4: also every net of release 2.1  | 1 marker (spacing on M2 beside     |
| whose M2 wire crosses a new cell's | ``u_permute/_4325_``); the second  |
| pin, widened by 100 nm along M2    | attempt, with that net released    |
| and 50 nm across (351 nets)        | too, 0 markers. ``splice.py``      |
|                                    | stopped: 31 of the released nets   |
|                                    | were clock nets with a non-default |
|                                    | rule                               |
+------------------------------------+------------------------------------+
| t5: as t4, clock nets held (320    | 1 marker, the same; second attempt |
| nets released)                     | 0 markers in 11 min; 863 wires     |
|                                    | copied, each read back equal       |
+------------------------------------+------------------------------------+

Trial t5's database then went through the timing, fill and final steps by
hand: setup at SS +31.2 ps at 1,111 ps and hold at FF +7.5 ps after 9 Vt
swaps, 0 nets over the antenna ratio, 0 pins over the slew or load limit.
``compare.py`` against release 2.1's closure finds 0 cells moved and 420
nets of release 2.1 with new wires, where run g1 had 32,914; every other
net's wire is byte-equal. ``signoff run signoff/aoraki_lu_900.toml --only
timing,frozen`` on it passed, with setup +31.2 ps, hold +6.9 ps at FF and
``nets_rerouted`` 1,176: the 420 nets, the 433 new nets and the 323
removed ones. No DRT-1231 came in any of the five scratch sessions.

The make step (``FECO_ROUTE=held``) runs ``route.tcl`` several times: when
markers are left, the signal nets of release 2.1 that they name are
released for the next attempt (since trial t6 it also checks the spliced
database, section 6.4). ``reports/1_patch.nets.txt`` and ``reports/1_patch.released.txt``
name every net that the ECO routes, the latter with its reason. Run g2's
full sign-off of this step then failed on corner spacing between new and
held wires, which neither the scratch router nor the checks above judged
(section 6). With the held wires as routing obstructions and the router's
checker run on the spliced database (sections 6.4, 6.5 and 7), it passed,
and it is now the default (``make feco``, into ``build/feco``; run g1's
form is ``FECO_ROUTE=all``, into ``build/feco_all``).

5. Run g1
=========

Run g1 is ``make signoff`` in a clean clone with an empty build folder.
The clone was taken at commit caa7ddf, and its flow (``make
build/flow/final.gds``) rebuilt release 2.1's layout in 87 min, 50 min of
it in detailed routing, beside other runs. The clone then moved forward
to the commits of the ECO stage for ``make feco``. None of the commits in
between changes an input of a flow stage, so the flow's stages were not
run again.

5.1 Release 2.1's database
--------------------------

All 16 databases that the flow wrote, from ``2_1_floorplan.odb`` to
``final.odb``, and ``final.def`` and ``final.v`` are byte-equal to run
f2's (SHA-256). ``1_synth.v`` differs only in its ``src`` attributes, which
name each RTL file by its path in the clone (the sequencer's is now
``build/rtl_2_1/lu_sequencer.sv``).
``final.spef`` differs only in its ``*DATE`` line, and ``final.gds`` only
in the dates that KLayout writes into it: KLayout's ``LayoutDiff`` finds
the two layouts equal, 219 cells each.


5.2 The ECO so far
------------------

The cones, the patch and the sweep came out the same in every attempt:
433 cells added, 37 inputs rewired, 323 cells swept, no cell of release
2.1 moved, 542 nets with changed pins. The reroutes are those of section
4.3. The fifth attempt routed every net with 0 markers and no net over
the antenna ratio, and its timing step read, at 1,111 ps:

+--------------------------------+-------------------+---------------------+
| Check                          | After the reroute | After 82 Vt swaps   |
+================================+===================+=====================+
| setup at SS, func              | -333.0 ps         | -133.9 ps           |
+--------------------------------+-------------------+---------------------+
| hold at FF / SS, func          | +7.9 / +26.6 ps   | +9.0 ps (worst)     |
+--------------------------------+-------------------+---------------------+
| pins over the slew or load     | 26                |                     |
| limit                          |                   |                     |
+--------------------------------+-------------------+---------------------+

Every failing path ends at a changed register or the read clock gate's
enable, and most start at ``u_ingress/height``, through the new
``word_end`` term of the read condition. The cause was the patch step's
placement: a new cell's start place counted the new cells placed before it
in the same round at their unplaced origin, so the new cells lay a median
of 96 um from the sequencer's median place, against 9 um for its old
cells. The repair that followed sized 36 cells up in place, and the
legalizer, which held them, stopped on five overlaps (DPL-0033).

The placement now takes a new neighbour's given place, and sized cells
are legalized. The sixth attempt, with both fixes, placed the new cells
with 1.2 um of legalization on average, routed every net with 0 markers
after 8 passes in 56 min, and met timing with Vt swaps alone:

+--------------------------------+-------------------+---------------------+
| Check (1,111 ps)               | After the reroute | After 13 Vt swaps   |
+================================+===================+=====================+
| setup at SS, func              | +37.4 ps          | +37.4 ps            |
+--------------------------------+-------------------+---------------------+
| hold at FF / SS, func          | +8.1 / +27.5 ps   | +8.2 / +28.2 ps     |
+--------------------------------+-------------------+---------------------+
| hold at FF, shift              | +9.5 ps           | +9.5 ps             |
+--------------------------------+-------------------+---------------------+
| pins over the slew or load     | 0                 | 0                   |
| limit; nets over the antenna   |                   |                     |
| ratio                          |                   |                     |
+--------------------------------+-------------------+---------------------+

Release 2.1's closure had +36.7 ps of setup at SS and +6.8 ps of hold at
FF in sign-off. Hold stayed above the 7 ps floor, so no cell was added.
The worst paths through the patch's cells (``make feco-paths``,
``runs/release_2_2/g1/patch_paths/``) have +94.7 ps of setup at SS and
+32.8 ps of hold at FF in both modes.

5.3 Changes against release 2.1
-------------------------------

``compare.py`` lists these changes against ``build/flow/final.odb``
(``runs/release_2_2/g1/changes.txt``):

+---------------------------------------+-----------------------------------+
| Change                                | Count                             |
+=======================================+===================================+
| cells added (``u_sequencer/eco22_*``) | 433                               |
+---------------------------------------+-----------------------------------+
| cells removed (swept)                 | 323                               |
+---------------------------------------+-----------------------------------+
| cells of release 2.1 moved            | 0                                 |
+---------------------------------------+-----------------------------------+
| cells resized (Vt swaps of hold       | 13, 11 of them flip-flops         |
| repair)                               |                                   |
+---------------------------------------+-----------------------------------+
| filler cells removed / added          | 1,267 / 1,096                     |
+---------------------------------------+-----------------------------------+
| nets added / removed                  | 433 / 323                         |
+---------------------------------------+-----------------------------------+
| nets of release 2.1 with new wires    | 32,914 of 61,774; the other       |
|                                       | 28,860 came out unchanged or have |
|                                       | no wire                           |
+---------------------------------------+-----------------------------------+

The picture ``runs/release_2_2/g1/final_layout.png`` shows the patch's cells
in black, beside the sequencer in the middle of the south side.

5.4 Sign-off and own checks
---------------------------

The four configurations ran in the clean clone as ``make signoff`` runs
them, two at a time, but by hand: the closure pair at 91f10bc while the
leakage ECOs ran, and the leakage ECO pair at 01dec46, which adds the
views that this run wrote (``runs/release_2_2/g1/verdicts.txt``,
``runs/release_2_2/g1/worst_paths.txt``). No single ``make signoff`` ran from
start to end. The following table gives the verdicts and figures.

+-----------------------+---------+-----------+----------+------------------+
| Configuration         | Verdict | Setup, SS | Hold, FF | Leakage SS / TT  |
+=======================+=========+===========+==========+==================+
| aoraki_lu (closure,   | PASS    | +176.4 ps | +7.0 ps  |                  |
| 800 MHz)              |         |           |          |                  |
+-----------------------+---------+-----------+----------+------------------+
| aoraki_lu_900         | PASS    | +37.4 ps  | +7.0 ps  |                  |
+-----------------------+---------+-----------+----------+------------------+
| aoraki_lu_eco         | PASS    | +1.1 ps   | +7.0 ps  | 1.394 / 1.069 mW |
+-----------------------+---------+-----------+----------+------------------+
| aoraki_lu_eco_900     | PASS    | +1.2 ps   | +7.0 ps  | 1.410 / 1.071 mW |
+-----------------------+---------+-----------+----------+------------------+

Hold is least at FF in both modes, above the 6 ps goal in all four.
``[frozen]`` passed in the closure configurations with 433 cells added,
323 removed, 13 resized, 0 moved and 31,195 nets rerouted as sign-off
counts them, and in the ECO configurations against the patched closure
with every wire where it was. The equivalence check against
``build/feco/1_synth.v`` and the rtl check against ``rtl/`` passed. The
default mutants draw catches 28 of 30 and 18 of 20 in control logic, the
bench's 256 x 16 panel takes 11,137 cycles, and the RVT share after the
leakage ECOs is 83.7% (800 MHz) and 82.1% (900 MHz). Before them, the
patched closure leaks 1.957 mW at SS and 1.159 mW at TT.

``make own-checks`` ran in the clone. The final netlists of the closure
and both bins ran in lockstep with the RTL over every case, the shapes
that release 2.1 missed (``bound_misses_2_1``) and the slowest panels
(``worst_data_bound``) included, 102 of 102 each. The floorplan, scan
shift, four-state and Vt-mix checks passed. The clock check failed on both
bins without a verdict: ``report_parasitic_annotation lists 1456 drivers
but counts 1167``. The report of the rerouted layout has more lines than
its count of unannotated drivers, which the check's parser does not take;
the cause, found after run g1, is in section 6.4. Sign-off's own clock check passed.


6. Run g2: the held routing through make, failed at sign-off
============================================================

Run g2 carried the step of section 4.4 through ``make`` in a clean clone
(a fresh ``git clone``, ``build/`` linked to an empty folder, every make
with an empty ``HOME``). The clone was taken at be7f6cb and its flow
(``make build/flow/final.gds``) rebuilt release 2.1's layout in 69 min,
beside trials t4 and t5. The clone then moved to 29bedaa, whose changes
touch no input of a flow stage, for ``make feco`` (24 min), ``make eco
eco-900`` (12 min) and ``make views views-900`` (11 min). The views were
committed from the clone (a9f1142), since the leakage ECO configurations
hold the committed views to the rebuilt ones, and at that commit ``make
signoff SIGNOFF_ARGS=--record`` started. Its closure pair failed, and the
run was ended before the leakage ECO pair and the own checks finished.
That step then became ``FECO_ROUTE=held``, into ``build/feco_held``, with
run g1's ``FECO_ROUTE=all`` the default again, and the views committed at
a9f1142 were put back to run g1's, until run h1 (section 7).

6.1 Release 2.1's database
--------------------------

As in run g1, the 16 databases of the flow, ``final.def`` and ``final.v``
are byte-equal to run f2's (SHA-256); ``1_synth.v``, ``final.spef`` and
``final.gds`` differ as section 5.1 says.

6.2 The ECO
-----------

The cones, the patch, the sweep and the placement came out as in run g1:
433 cells added, 37 inputs rewired, 323 cells swept, no cell moved, 1.2 um
of legalization on average, 542 nets with changed pins. The route ran
twice at twelve threads with trial t5's outcome: 320 nets released for
M2 over a new cell's pin and 1 marker (beside ``u_permute/_4325_``) after
the first attempt (7 min), that net released too and 0 markers after the
second (7 min), and 863 wires copied and read back equal
(``runs/release_2_2/g2/feco_log.txt``). Every net routed is named, with its
reason, in ``runs/release_2_2/g2/1_patch.nets.txt`` and
``runs/release_2_2/g2/1_patch.released.txt``.

+--------------------------------+-------------------+---------------------+
| Check (1,111 ps)               | After the route   | After 9 Vt swaps    |
+================================+===================+=====================+
| setup at SS, func              | +31.2 ps          | +31.2 ps            |
+--------------------------------+-------------------+---------------------+
| hold at FF / SS, func          | +7.2 / +28.4 ps   | +7.5 / +28.4 ps     |
+--------------------------------+-------------------+---------------------+
| pins over the slew or load     | 0                 | 0                   |
| limit; nets over the antenna   |                   |                     |
| ratio                          |                   |                     |
+--------------------------------+-------------------+---------------------+

``compare.py`` (``runs/release_2_2/g2/changes.txt``, filler cells left out)
finds 433 cells added, 323 removed, 9 resized and 0 moved, and 420 nets of
release 2.1 with new wires: the 109 changed nets that had wires and 311 of
the 321 released ones. The other 10 released nets came out of the router
with their old wires, byte for byte, and so did every net that was held.
The worst paths through the patch's cells (``make feco-paths``,
``runs/release_2_2/g2/patch_paths/``) have +83.4 ps of setup at SS and
+31.6 ps of hold at FF in both modes. The leakage ECOs ended at +1.3 ps
(800 MHz) and +1.0 ps (900 MHz) of setup at SS, and +6.8 ps of hold at FF,
by their own timing.

6.3 Sign-off
------------

Both closure configurations failed with the same two checks, and passed
the other 27 (``runs/release_2_2/g2/verdicts.txt``, and the violations in
``runs/release_2_2/g2/routing_violations_900.txt``)::

    FAIL  routing      5 of 8 items passed
          fail rules/Corner_Spacing/M2: 32, M3: 147, M4: 2 (181)
    FAIL  drc          3 of 5 items passed
          fail rule/M2.S.6: 12, M3.S.6: 56 of 'Min. corner-to-corner spacing ... : 20nm'
    SIGNOFF FAIL aoraki_lu_900 (not signed off): 27 passed; failed: routing, drc

``[frozen]`` passed with 433 cells added, 323 removed, 9 resized, 0 moved
and ``nets_rerouted`` 1,176. Setup at SS was +170.2 ps at 1,250 ps and
+31.2 ps at 1,111 ps, hold +6.9 ps at FF; equiv, rtl, the bench, coverage,
mutants and gate simulation passed.

Each of the 181 routing violations lies between a net routed in the
scratch session and a held net: corner-to-corner spacing, which the
scratch session's router did not report (0 markers), since it did not
judge its wires' corners against the held special shapes. The router's
own checker (``drt::check_drc``) on the spliced database, against the
same check on release 2.1's closure, finds 222 new markers, 182 of them
corner spacing between a routed and a held net.

6.4 Trial t6: releasing the nets that the checker names
-------------------------------------------------------

``eco/functional/check.tcl`` runs that checker on the spliced database and
on release 2.1's closure (845 markers, which sign-off does not count
against it), takes the markers of the first that the second lacks, and
adds the held nets that they name to the nets that ``route.tcl`` releases
in the next attempt; the make step of ``FECO_ROUTE=held`` now loops over
route, splice and check, six times at most. Trial t6 ran the loop by hand
from trial t5's databases, eight threads:

+---------+------------------------------+----------------------------------+
| Attempt | Nets routed                  | New markers of the checker       |
+=========+==============================+==================================+
| t5      | 542 changed, 321 released    | 222, of which 182 corner spacing |
|         |                              | between a routed and a held net  |
|         |                              | (168 held nets)                  |
+---------+------------------------------+----------------------------------+
| t6, 1   | 542 changed, 489 released    | router: 1 marker, its held net   |
|         | (169 by the checker and the  | released                         |
|         | router)                      |                                  |
+---------+------------------------------+----------------------------------+
| t6, 2   | 542 changed, 490 released    | router: 0; checker: 270 new, 230 |
|         |                              | of them corner spacing with a    |
|         |                              | held net (218 held nets)         |
+---------+------------------------------+----------------------------------+

The loop does not converge: each net released and routed again meets new
held wires at its corners, and the count grew from 182 to 230. It was
ended there. The 40 new markers that name only routed nets (end-of-line
and spacing of one net, the kinds that make up most of the closure's own
845) are listed, not acted on. Releasing nets cannot cure the scratch
router's blind spot; the held shapes need a form whose corners the router
judges, or the new wires a repair that knows the held ones. The held
routing stays open, and the make step now fails on it instead of writing
a database that sign-off then fails.

6.5 Trial t7: the held wires as obstructions
--------------------------------------------

Trial t7 ran ``route.tcl`` with one change, by a copy outside the
repository: each held wire's segments, patches and via boxes become
routing obstructions (``dbObstruction_create``) in place of special
shapes, and the held nets are made special with no wire. It started from
trial t5's placed patch with the same 321 released nets and
``u_permute/_4325_``, at eight and then twelve threads (the same pass
counts both times). The router kept 2 markers after 20 passes, both
end-of-line keep-out between a routed net and obstructions, in 16 min;
its peak memory was 32.8 GB, against about 8 GB with special shapes. With
the database written regardless and spliced (863 wires, read back
equal), ``check.tcl`` found 32 new markers against release 2.1's
closure: 1 corner spacing and 1 end-of-line spacing with a held net
(``clknet_2_1__leaf_u_reciprocal/digit_clock``, a clock net, and
``u_sequencer/net3268``), and 30 of routed nets alone, against 182
corner-spacing markers with held nets in trial t5. The router judges
corner spacing against obstructions, not against special shapes. What
remains for this form: its router markers name obstructions, not nets,
so the held net behind each must be found by place before it can be
released; and the memory. Sign-off did not run on it.

6.6 Own clock check
-------------------

The own clock check had read release 2.1's SPEF with each bin's patched
database (``CLOCKS_SPEF`` was not passed), so drivers were left
unannotated and the report could not be parsed, in run g1. It now reads
the bin's own SPEF. On run g1's databases it passes at SS, TT and FF in
both bins, 5 of 5 items at each: the latest clock at a flip-flop 275.6 ps
at SS against the plan's 300, skew 36.6 ps at SS against 40, no clock
net driver without parasitics, and 90.1% of the flip-flops behind a clock
gate (``runs/release_2_2/g1/clock_check.txt``).

7. Run h1: the held wires as obstructions, through make
=======================================================

Run h1 is ``make feco`` with trial t7's form in the make step (commit
64f9c18: ``route.tcl`` makes each held wire's segments, patches and via
boxes routing obstructions, lists the router's markers with the held nets
near them, and leaves the judgement to ``check.tcl``), in run g2's clone.
That clone's flow had rebuilt release 2.1's database byte-equal to run
f2's (section 6.1), and no input of a flow stage has changed since, so the
flow's stages were not run again. It ran with ``FECO_ROUTE=held
FECO_DIR=build/feco`` on make's command line, which is now the default.
``make feco`` took 47.5 min (``runs/release_2_2/h1/feco_log.txt``).

7.1 The route
-------------

The cones, the patch, the sweep and the placement came out as in runs g1
and g2: 433 cells added, 37 inputs rewired, 323 cells swept, no cell
moved, 542 nets with changed pins. The route, splice and check ran twice:

+---------+------------------------------+-----------------------+------------------------------+
| Attempt | Nets routed                  | Router (20 passes)    | Checker: new markers against |
|         |                              |                       | release 2.1's closure        |
+=========+==============================+=======================+==============================+
| 1       | 542 changed, 320 released    | 1 marker, 14 min:     | 30 new; 28 name only routed  |
|         | for M2 over a new cell's pin;| end-of-line keep-out  | nets; 1 corner spacing on M2 |
|         | 61,155 nets held as          | on M2 between         | with the clock net           |
|         | obstructions (1,173,073      | ``net3296`` and       | ``clknet_2_1__leaf_u_recipro |
|         | segments and vias, 109,405   | obstructions of four  | cal/digit_clock``, 1         |
|         | patches)                     | ``u_permute`` nets    | end-of-line spacing on M3    |
|         |                              |                       | with ``u_sequencer/net3268`` |
+---------+------------------------------+-----------------------+------------------------------+
| 2       | 542 changed, 322 released    | 1 marker, the same,   | 36 new, each naming only     |
|         | (those two as well)          | 16 min                | routed nets; 0 held nets     |
+---------+------------------------------+-----------------------+------------------------------+

The second splice copied 864 wires (133,356 entries, each read back
equal). The router's one marker is not among the checker's new markers on
the spliced database. The 36 new markers of the checker
(``runs/release_2_2/h1/check_attempt_2.txt``) are end-of-line keep-out,
end-of-line spacing and metal spacing of one net each, on seven nets, the
kinds that make up most of the closure's own 845; sign-off's routing check
found none of them (below). The clock net released in the second attempt, a
leaf net of the tree with no non-default rule in release 2.1 either, was
routed again; its buffer and sinks did not change.

The timing step read setup at SS +30.1 ps at 1,111 ps, hold at FF +7.5 ps
and at SS +26.0 ps before its Vt swaps, and +30.1, +8.3 and +28.4 ps after
13 of them; no net over the antenna ratio, no pin over the slew or load
limit. ``compare.py`` (``runs/release_2_2/h1/changes.txt``) finds 433
cells added, 323 removed, 13 resized, 0 moved, and 422 nets of release 2.1
with new wires (the 109 changed nets that had wires and 313 of the 322
released ones), against 32,914 in run g1. Every other net's wire is
byte-equal to release 2.1's.

7.2 Sign-off of the patched closure
-----------------------------------

``signoff run --only`` on ``build/feco``
(``runs/release_2_2/h1/verdicts_only.txt``):

+----------------------+------------------------------------------------------+
| Check                | Result                                               |
+======================+======================================================+
| routing              | PASS, 6 of 6: 0 violations, 0 opens, 0 shorts        |
+----------------------+------------------------------------------------------+
| drc                  | PASS, 3 of 3 (the deck on 50 of 247 windows); a      |
|                      | second draw of 50 windows (``--seed 2``): PASS       |
+----------------------+------------------------------------------------------+
| frozen               | PASS, 8 of 8: 433 cells added, 323 removed, 13       |
|                      | resized, 0 moved, ``nets_rerouted`` 1,178            |
+----------------------+------------------------------------------------------+
| equiv                | PASS, 6 of 6                                         |
+----------------------+------------------------------------------------------+
| timing (both bins)   | PASS: setup at SS +30.1 ps at 1,111 ps and +169.1 ps |
|                      | at 1,250 ps, hold +7.3 ps at FF                      |
+----------------------+------------------------------------------------------+

The leakage ECOs on it (``make eco eco-900``) ended at +1.3 ps (800 MHz)
and +1.0 ps (900 MHz) of setup at SS by their own timing, hold +7.3 ps at
FF, RVT 83.7% and 82.1%, SLVT 0.5% and 0.8%, and leakage 1.394 and
1.410 mW at SS, 1.069 and 1.071 mW at TT. The views of both bins were
written from them and committed at 7511cf6 (check-liberty: 7,644 figures
within 2.0 ps in each bin), with the ``[frozen]`` table below.

7.3 Wires held in sign-off
--------------------------

Sign-off's ``[frozen]`` can hold the wires and vias of named layers
(``layers``). ``eco/functional/frozen.py`` now lists M1 to M7 and V1 to V6
and excepts the nets that ``compare.py`` finds with new wires, each of
which must be in ``reports/1_patch.nets.txt`` or
``reports/1_patch.released.txt`` (the script stops otherwise; fault
``check-fault-frozen``), and the nets that the ECO added or removed. A
first run with the layers and no nets excepted failed on 1,178 nets
(M2), the same count as ``nets_rerouted``; with them excepted the check
passed 21 of 21 items, every layer at 0 changes. So sign-off itself
shows that no net but those 1,178 changed a wire or via.

8. Run h2: ``make signoff`` at 7511cf6
======================================

Run h2 is ``make signoff SIGNOFF_ARGS=--record``, one command with an
empty ``HOME``, in run g2's clone after it moved to commit 7511cf6, which
makes the held routing the default, adds the wires to ``[frozen]`` and
commits run h1's views. No input of a flow stage changed since run g2
rebuilt release 2.1's database there (section 6.1), so the flow's stages
were not run again; every later step was, since ``functional.mk``, an
input of each ECO step, had changed.

8.1 The ECO again
-----------------

The route, splice and check took the same course as in run h1: 30 new
markers of the checker after the first attempt, 2 of them with held nets,
and 36 after the second, none with a held net (14 and 14 min).
``1_patch.odb``, ``2_timing.odb``, ``final.odb``, ``final.def`` and
``final.v`` are byte-equal to run h1's (SHA-256), and ``compare.py`` gives
the same changes. ``final.spef`` and ``final.gds`` differ from run h1's:
the SPEF carries the time of its writing in its ``*DATE`` line, and
KLayout writes dates into the GDS. Since the SPEF is an input of the
leakage ECO steps, they and the views ran again, one bin after the
other. The rebuilt Liberty views and LEF of both bins are byte-equal to
those committed from run h1.

+------------------------------------------+---------------+----------+
| Part of ``make signoff``                 | Ended         | Minutes  |
+==========================================+===============+==========+
| functional ECO (``make feco``)           | 02:50         | 40       |
+------------------------------------------+---------------+----------+
| leakage ECOs, 800 then 900 MHz           | 03:18         | 28       |
+------------------------------------------+---------------+----------+
| views, 800 then 900 MHz                  | 03:48         | 30       |
+------------------------------------------+---------------+----------+
| sign-off, closure pair                   | 04:07         | 18       |
+------------------------------------------+---------------+----------+
| sign-off, leakage ECO pair               | 04:25         | 18       |
+------------------------------------------+---------------+----------+
| own checks on both bins                  | 04:36         | 11       |
+------------------------------------------+---------------+----------+

The command ended with exit 0 after 146 min
(``runs/release_2_2/h2/make_log.txt``).

8.2 Sign-off
------------

All four configurations reached SIGNOFF PASS
(``runs/release_2_2/h2/verdicts.txt``; worst paths of each configuration
and mode in ``runs/release_2_2/h2/worst_paths.txt``):

+-----------------------+---------+-----------+----------+------------------+
| Configuration         | Verdict | Setup, SS | Hold, FF | Leakage SS / TT  |
+=======================+=========+===========+==========+==================+
| aoraki_lu (closure,   | PASS    | +169.1 ps | +7.3 ps  |                  |
| 800 MHz)              |         |           |          |                  |
+-----------------------+---------+-----------+----------+------------------+
| aoraki_lu_900         | PASS    | +30.1 ps  | +7.3 ps  |                  |
+-----------------------+---------+-----------+----------+------------------+
| aoraki_lu_eco         | PASS    | +1.3 ps   | +7.3 ps  | 1.394 / 1.069 mW |
+-----------------------+---------+-----------+----------+------------------+
| aoraki_lu_eco_900     | PASS    | +1.0 ps   | +7.3 ps  | 1.410 / 1.071 mW |
+-----------------------+---------+-----------+----------+------------------+

Hold is least at FF in both modes and above the 6 ps goal in all four.
The closure configurations passed 29 checks each, routing (0 violations)
and drc among them, and ``[frozen]`` with 21 of 21 items: 433 cells
added, 323 removed, 13 resized, 0 moved, ``nets_rerouted`` 1,178, and
every wire and via on M1 to M7 and V1 to V6 as release 2.1's but on the
excepted nets. The leakage ECO configurations passed 30 checks each,
``[[rebuilt]]`` among them. The equivalence check against
``build/feco/1_synth.v`` and the rtl check against ``rtl/`` passed. The
default mutants draw catches 28 of 30 and 18 of 20 in control logic, and
the bench's 256 x 16 panel takes 11,137 cycles. Against run g1, setup at
SS at the closure is 7.3 ps lower (+30.1 against +37.4 ps at 1,111 ps;
the worst paths of the two runs were not compared), and the leakage
after the leakage ECOs is the same to the digits shown (1.394 and 1.410
mW at SS). The full
set of figures by mode and corner is below; power, leakage and drop
include the RAMs, whose views are typical only, so those figures are
estimates.

.. include:: ../doc/generated/bin_figures_2_2.rst

8.3 Own checks
--------------

``make own-checks`` ran inside ``make signoff`` on both bins and passed:
floorplan and pins, scan shift, four-state reset, constant registers,
the Vt mix, the clock check at SS, TT and FF with each bin's own SPEF
(latest clock 278.0 ps and skew 38.4 ps at SS, against 300 and 40;
``runs/release_2_2/h2/clock_check.txt``), and the final netlists of the
closure and both bins in lockstep with the RTL over every case, 102 of
102 each, with the shapes that release 2.1 missed
(``bound_misses_2_1``) among them. ``make check-own-faults`` ran after
it in the same clone and stopped at ``check-fault-splice`` (section 9);
with that fault's patch written again, every bad input was caught, 30
faults, the new ``check-fault-frozen`` among them.

9. What failed on the way
=========================

* ``make check-own-faults`` after run h2 stopped at ``check-fault-splice``:
  ``1 out of 1 hunk FAILED``. Its patch (``tests/faults/splice_drop.patch``)
  was written against ``splice.py`` before the copy of non-default rules
  changed the loop that it edits, so it no longer applied, and the fault
  had not run since. The patch now edits the present loop; the fault is
  caught (``splice: the copy of net column\[0\] differs from its scratch
  wire``), and so is every other.
* The first trial of the wire-holding ``[frozen]`` (section 7.3) named
  ``via`` as a layer, as the help's example does for another kit;
  sign-off answered ``error layer/via: the layers are V0, M1, V1, ...``.
  The table now names V1 to V6.
* Trial t1 ran the patch step on run f2's closure with six threads while
  run g1's flow routed. Its router passed its first iteration (2,921
  violations) without DRT-1231 and was ended in its second, to keep the
  memory for run g1. Its placed database served the smoke tests below.
* A smoke test of the fill step on that placed database failed with 76
  overlaps: the step had recorded each filler cell's origin, which for a
  flipped row is its upper edge, and checked overlaps as if it were the
  lower one. The patch step now records the lower-left corner, and the
  fill step places by it (1,625 filler cells dropped, 1,376 new, no
  overlap). On the same database ``signoff run --only frozen,equiv,rtl``
  with the generated frozen table passed.
* Run g1's fifth attempt missed setup by 333 ps after routing, from the
  placement fault of section 5.2.
* Run g1's first ``make feco`` stopped at once: a step's hash rule opened
  its lock in a folder that did not exist yet. The rules now make it.
* The first CI run on a75f71d failed: that commit took in the sign-off
  configurations' include of ``signoff/feco_frozen.toml`` before the file
  was committed, so the bench's ``signoff run`` stopped with SIGNOFF
  ERROR. The file was committed next, generated from the smoke test's
  changes.
