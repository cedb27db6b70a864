.. ===========================================================================
.. integration.rst: notes for placing Aoraki-LU in a compute tile
.. ===========================================================================

===========================
Aoraki-LU integration notes
===========================

These notes describe the hard block as the tile sees it. Sections 1 to 8
give the rules and how each figure is made; every figure of a particular
layout is in section 9, which is generated from the layout and names the
run that made it. The power grid and the clock tree are described here by
the scripts that build them, so that a new grid or tree changes section 9
only.

1. Block
========

Aoraki-LU is a flat hard block, ``aoraki_lu``, with one clock, one
synchronous reset and no power domains. Its outline is a rectangle of
aspect ratio 1.4:1, wide in x. Signals use M1 to M7; the block's M8 and M9
carry only its own power grid. The abstract (section 7) obstructs M1 to M9
over the whole outline, so the tile routes no signal across it. In the
views of release 2.0 the obstruction ended at y = 128.543 um, 0.517 um
short of the north edge, because the writer bloats it to the block's
bounding box. That strip holds none of the block's shapes (the core ends
at y = 128.520 um and the north edge has no pin), so a tile wire there
met nothing of the block. The views of release 2.1 obstruct the whole
outline, and ``flow/views.tcl`` stops if any obstruction does not.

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

The west and east pins are on M4, the south pins on M5. Every signal pin
is fixed where release 1.0 has it (section 9.1). For that release OpenROAD's
pin placer ordered the pins inside each edge segment by the cells that they
connect to, so the bits of a bus are not in index order along the edge. The
side, layer, position and size of every pin are in section 9.1, which
``scripts/pin_table.py`` writes from the routed database.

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
| clock period                | 1.25 ns (800     | 10 ns            |
|                             | MHz), 1.111 ns   |                  |
|                             | (900 MHz)        |                  |
+-----------------------------+------------------+------------------+
| input driver, output load   | BUFx4_ASAP7_75t_R, 10 fF            |
+-----------------------------+-------------------------------------+

The budgets are those of ``constraints/func.sdc`` and
``constraints/shift.sdc``: 30 ps of setup and 10 ps of hold uncertainty,
5% on-chip variation on every cell and net, early and late, and 10% on
the RAMs (section 8). Every input and every output, ``in_ready`` and
``out_ready`` included, is held to them, with no false or multicycle path.

The output slews at the budgets' load are in section 9.2. In the present
run the output buffers of ``in_ready``, ``status_error`` and the
``scan_out`` ports stand far from their pins (section 9.1, cell distance),
and their slews are several times those of the other outputs: the tile
should receive them with a short wire or buffer them next to the pins.

A budget counts from the mean clock arrival at the engine's flip-flops, not
from the clock edge at the ``clk`` pin. Seen from the ``clk`` pin, an input
may therefore change up to the mean arrival plus 500 ps after the launching
edge, and must hold until the mean arrival after the capturing edge; an
output is valid at most the mean arrival plus 625 ps after the edge and
holds at least until the mean arrival after it. A tile register that
exchanges data with the engine meets the budgets when its own clock arrives
at the engine's mean arrival. Sign-off counts that mean with the budgets'
driver on ``clk``, so it holds the driver's delay and the effect of its
slew on the block's tree. Section 9.2 gives the mean both from a clock edge
with no slew at the ``clk`` pin and with that driver; the integration SDC
files of section 7 name the flip-flop that stands for the mean, and their
headers give the mean that sign-off counts from (also in section 9.3).

3. Stream partners and reset
============================

``rst_n`` is a synchronous, active-low reset (``doc/interface.rst``,
section 5). It is sampled at the rising edge of ``clk`` and timed as an
ordinary input with the input budget of section 2, so the tile must drive
it from a register on the tile clock, both when it falls and when it rises.
The engine has no asynchronous reset: no ASAP7 scan flip-flop has one.

* ``rst_n`` must stay low for at least 4 cycles, and ``clk`` must run
  throughout: the reset acts only at clock edges, and the clock gates of
  every register bank with a reset value open while it is low.
* The edge that first samples ``rst_n`` low is R0, the first edge that
  samples it high again is E0. ``in_ready``, ``out_valid``, ``out_last``
  and the three status outputs are low after R0. A transfer that completes
  at R0 is dropped together with its packet.
* The handshake registers, ``out_last`` and the three status registers
  take ``rst_n`` directly. The rest of the engine takes a copy retimed
  through two registers, so the units are held in reset from the third
  edge that samples it low to the second edge that samples it high
  (``doc/specification.rst``, section 6.3).
* ``in_ready`` rises at E2, so the first input transfer after reset can
  complete at E3. A beat held valid through reset is taken once, at E3 or
  later, and is parsed as a header.
* The stored configuration returns to 256 x 16. The scan chains and the
  memories are not cleared; no result depends on a memory word that was not
  written after reset.
* ``scan_en`` stays low in functional mode, during reset too.

An engine reset drops the packet in progress on both streams. Both partners
must therefore abort with it:

* the matrix store restarts at the header of a packet, never in the middle
  of one, because the engine parses the first beat after reset as a header;
* the network interface discards a result packet that has not ended with
  ``out_last``.

The partners learn of the reset from the tile's reset controller, not from
the stream, since the engine shows a reset only as ``in_ready`` and
``out_valid`` held low.

Release 2.2 changes no port, pin or protocol rule, and the result beats
and their order are those of release 2.1. Only cycles move. The sequencer
reads the first panel word for the unload in the cycle that begins the
unload and refills each read register in the cycle that takes its last
beat, so a panel's result leaves 1 to 16 cycles sooner than in release
2.1, and every panel without stalls meets N(h, w) of ``doc/interface.rst``,
section 4.4 (``runs/every_shape.rst``, ``runs/worst_data.rst``).

4. Power
========

The tile feeds VDD and VSS into the engine's M9 straps at a pitch of 40 um
along each strap. The engine's static IR drop is held to 3% of the supply
per rail at its own level, with 3 mW for each panel RAM and 2 mW for each
column RAM. The tile's own drop adds to this and must be budgeted apart.

The feed points are one every 40 um along each M9 strap, the first 20 um
from the strap's end. ``scripts/power_sources.py`` writes them from the
routed database into ``signoff/power_sources.toml``, which sign-off reads
as the supply sources of its drop analysis; ``make power-sources`` fails
when the grid has moved them.

The grid is built by ``flow/pdn.tcl``, whose header states how each layer
is sized: rails on M1 and M2 along the rows, via stacks and straps up to a
mesh on M8 and M9, and a grid of its own over each RAM, whose supply pins
are M4 bars. The supply pins of the abstract are the M9 straps. Their
places and widths, and the supply wiring of each layer, are in section 9.1;
the measured drop is in section 9.3.

5. Test
=======

The engine has eight scan chains whose lengths differ by at most one.
``scan_en`` selects shift and also forces every clock gate open. Each chain
inverts at every stage, because the scan flop has only an inverted output.
Shift runs at up to 100 MHz on ``clk``.

The timing models of section 7 cover mode func only, with ``scan_en`` held
low, so they have no arc on ``scan_en`` and only the functional arcs of
``scan_in`` and ``scan_out``. Shift is timed with the netlist, the SPEF and
``aoraki_lu.shift.sdc``, in which ``scan_en`` is an input with the 2.5 ns
budget, so that its paths to every SE pin and clock-gate test enable get
setup and hold checks.

6. Clock
========

``clk`` enters on the south edge near x = 80 um. The tree is built by
``flow/cts.tcl``, whose header describes its structure: a tree for the
flip-flops, balanced through the clock gates, with the RAM clock pins hung
on it. Clock nets route on M4 to M7.

The flip-flops see the clock edge some time after the ``clk`` pin: the
earliest, latest and mean arrival at each corner are in section 9.2, with
the spread at the port flip-flops (those that the inputs reach and those
that drive the outputs). The budgets of section 2 count from the mean
arrival. The timing models carry the block's clock tree on ``clk`` as
``min_clock_tree_path`` and ``max_clock_tree_path``, the earliest arrival
at a flip-flop and the latest at a RAM clock pin, for a tile clock tree that
balances to the block.

The model's arcs hold for a clock edge with no slew at ``clk``. A real
driver adds its own delay, which the tile's timer counts, and its output
slew slows the block's first clock buffers, which the model cannot show.
Section 9.2 gives both for the budgets' driver, BUFx4_ASAP7_75t_R.
``scripts/check_clocks.tcl`` holds the tree to the plan of the
specification (section 6.2) at SS, TT and FF; its figures for the present
run are in section 9.3.

7. Hand-off views
=================

The views of the routed block are written from each bin's leakage ECO
database and its SPEF, each kind in an OpenROAD session of its own
(``flow/views.tcl``). ``make views`` writes those of the 800 MHz bin into
``build/views`` from ``build/eco/final.odb`` and ``build/eco/final.spef``:

+-----------------------------+-------------------------------------------------------------+
| File                        | Content and how it is made                                  |
+=============================+=============================================================+
| ``aoraki_lu.gds``           | the layout, streamed by KLayout from the final DEF; the     |
|                             | RAMs are empty cells                                        |
+-----------------------------+-------------------------------------------------------------+
| ``aoraki_lu.lef``           | abstract: outline, pins, supply straps, and an obstruction  |
|                             | of each layer from M1 to M9 over the whole block            |
|                             | (``write_abstract_lef -bloat_occupied_layers``)             |
+-----------------------------+-------------------------------------------------------------+
| ``aoraki_lu.v``             | the netlist without fill and tap cells, equal to the ECO    |
|                             | database's netlist (``build/eco/final.v``,                  |
|                             | ``build/eco_900/final.v``)                                  |
+-----------------------------+-------------------------------------------------------------+
| ``aoraki_lu.spef``          | parasitics of the routed block, for every corner            |
+-----------------------------+-------------------------------------------------------------+
| ``aoraki_lu_SS.lib``,       | timing models at SS, TT and FF, mode func, one session      |
| ``aoraki_lu_TT.lib``,       | each                                                        |
| ``aoraki_lu_FF.lib``        |                                                             |
+-----------------------------+-------------------------------------------------------------+
| ``aoraki_lu.func.sdc``,     | the constraints of each mode, written for integration, one  |
| ``aoraki_lu.shift.sdc``     | session each                                                |
+-----------------------------+-------------------------------------------------------------+

Each written file opens with a comment that names its generator, and none
holds a date except the SPEF, whose header carries the time of extraction.
The abstract and the three timing models are committed under ``views/``,
and sign-off compares them with a new build (``[[rebuilt]]`` in
``signoff/aoraki_lu_eco.toml``).

The two speed bins share the layout, the pins and the abstract, and differ
in their Vt mix and so in their timing models. ``make views`` builds the 800
MHz bin's views from ``build/eco`` (period 1,250 ps) and ``make views-900``
the 900 MHz bin's from ``build/eco_900`` (period 1,111 ps) into
``build/views_900``. The 900 MHz bin's abstract and timing models are
committed under ``views/900/`` and compared with a new build by
``signoff/aoraki_lu_eco_900.toml``. The two abstracts differ only in the
title line that names their database. The tile takes the models of the bin
that it runs.

**Parasitics.** The kit's extraction rules (``rcx_patterns.rules``) hold one
model, so there is one RC corner: asked for three process corners,
``extract_parasitics`` reports that only one model exists (RCX-0222) and
extracts nothing. One SPEF therefore serves SS, TT and FF.

**Timing models.** Each is written by ``write_timing_model`` from the
constraints of ``flow/views.sdc``: the clock of mode func on ``clk``,
``scan_en`` held low, and no driving cell, load, derate or uncertainty, so
that the tile's timer adds its own. A model holds, for each input, a setup
and a hold constraint against the rising edge of ``clk`` for a rising and a
falling input; for each output, a clock-to-output delay and slew over seven
loads from 1.44 to 92.16 fF; and on ``clk`` the clock tree arcs of section
6. OpenSTA times a ``set_load`` that follows ``read_spef`` with the
parasitics that it reduced for the earlier load, so the output tables of
``write_timing_model``, which sweeps the load in that way, leave out most of
the port wires' delay. ``flow/views.tcl`` therefore sets each load of the
tables on every output, reads the SPEF again, and writes the measured
arrival and slew at each output port into the tables: the latest at SS and
TT, the earliest at FF.

**Limits of the models.**

* A Liberty arc holds one delay. The SS and TT models give the latest
  clock-to-output and the FF model the earliest, so setup with the SS model
  and hold with the FF model agree with flat timing, while hold with the SS
  or TT model, and setup with the FF model, are optimistic by the spread
  between the latest and the earliest clock-to-output of a port (section
  9.2, last table). Time those checks flat, or keep that spread as margin.
* The setup and hold constraints are single figures for an input that
  switches with no slew. With the budgets' driver on an input, the
  requirement at the port, the driver's own delay aside (the tile's timer
  counts it), changes by the figures in section 9.2.
* Every arc counts from a clock edge with no slew at ``clk``. A slower
  clock edge delays the block's clock tree beyond the driver's own delay,
  which moves every arc; section 9.2 gives the change of the clock arrival
  with the budgets' driver.
* Hold between the block's own flip-flops is not in the models. The block
  keeps 6 ps of hold beyond the 10 ps uncertainty at SS, TT and FF in both
  modes, on its ports and inside, as a goal of its sign-off. This is the
  block's own allowance for flat timing at the tile, kept as a
  requirement: no run has timed the block flat inside a tile, so it is not
  a measured difference. In run f1 of release 2.1 sign-off reads +6.8 ps at FF on
  the closure and on both ECO databases (port ``scan_in[0]``), and the
  least slack between two flip-flops at FF is +9.4 ps (lane 3's FMA, the
  scan input of ``s1_booth_two[0]``), from the views' netlist, SPEF and
  func constraints with the budgets' driver on ``clk``. A tile whose clock
  edge at ``clk`` is much slower moves the block's skew, so time hold flat
  there. The views of release 2.0 kept +0.7 ps on the closure and +3.1 ps
  after the leakage ECOs.
* Mode func only (section 5).
* The RAM arcs inside the block rest on typical views (section 8).

**Check.** ``scripts/check_liberty.tcl`` times the final netlist with the
SPEF flat in OpenSTA, a corner per session, under the models' conditions,
and compares every setup and hold constraint at SS, TT and FF, and the
clock-to-output at each load of the tables: the latest at SS and TT, the
earliest at FF. It fails when any figure differs by more than 2 ps, a fifth
of the 10 ps hold uncertainty, or when a port has arcs on one side only::

   sta -no_init -no_splash -exit scripts/check_liberty.tcl

The files and the folder for its logs are set by ``CHECK_NETLIST``,
``CHECK_SPEF``, ``CHECK_VIEWS`` and ``CHECK_WORK``; ``CHECK_RST`` writes the
tables of section 9.2. Its largest differences for the present run are in
the last table of section 9.2.

**Integration SDC.** The mode's constraints are read after the clock tree,
where ``at_mean_arrival`` (``/opt/signoff/sdc.tcl``, which the mode's SDC
sources) chooses the flip-flop whose clock arrival lies nearest the mean
arrival at SS, TT and FF, and written back with ``write_sdc``. The written file sources nothing:
every port delay names that flip-flop's clock pin as ``-reference_pin``,
and its header gives the flip-flop's arrival and the mean at each corner.
Clock, uncertainty, derates, case analysis, input driver and output load
are those of ``constraints/MODE.sdc``. Read on the final netlist with the
SPEF, the written ``aoraki_lu.func.sdc`` times the block as
``constraints/func.sdc`` does (section 9.3).

8. What rests on the RAMs' typical-only views
=============================================

The RAM views (``fakeram_256x128`` and ``fakeregfile_64x64``) have a typical
corner only. The flow, sign-off and the hand-off views use them unchanged
at SS, TT and FF; the sign-off constraints derate them by 10% early and
late, the timing models do not derate them. Figures that rest on them are
estimates:

* every path to or from a RAM pin: the RAMs' setup and hold (50 ps of hold
  at every corner) and clock-to-output;
* the clock arrival at the RAM clock pins, and with it the timing models'
  ``max_clock_tree_path``, which is the latest RAM clock pin (section 9.2);
* power, of which most is the RAMs' stated power, and so the static IR
  drop of sections 4 and 9.3;
* hold at FF on the RAM inputs, which failed by a few picoseconds in the
  first sign-off (section 9.3).

The port arcs of the timing models do not rest on them: every input path
ends at a flip-flop and every output path starts at one, since every RAM
input comes from a register and every RAM output is registered in its lane
before any logic (``doc/specification.rst``, section 4).

9. Figures of the present run
=============================

The present run is run h2 of release 2.2 (``runs/release_2_2.rst``): the
functional ECO of ``build/feco/final.odb`` on release 2.1's closure, with
release 2.1's wires kept on every net but the 1,178 that the ECO names, and
the leakage ECO of each bin, ``build/eco/final.odb`` (800 MHz) and
``build/eco_900/final.odb`` (900 MHz), which the views are written from.
The generated timing tables below are of run h1; run h2 rebuilt its
views byte-equal (section 8.1 of the run record). The ECO swaps Vt
flavours only, so pins, wires and parasitics are the patched closure's
and the same in both bins. Where the text of section 9.3 names run f1 or
f2, its figures are release 2.1's.

9.1 Pins and supply grid
------------------------

The signal pins are fixed as release 1.0 placed them. ``flow/pins.tsv``
gives the layer, edge, centre and size of each one and is generated by
``scripts/pin_file.py`` from that release's abstract, ``views/aoraki_lu.lef``.
The floorplan script places every signal pin from the file and stops if the
file and the netlist name different ports. The floorplan check
(``scripts/check_floorplan.py``) compares every pin of the placed and the
final database with the file and fails on any difference, so a new netlist
or layout cannot move a pin.

The tables below are written by ``make pin-table`` (``scripts/pin_table.py``
on ``build/eco/final.odb``).

.. include:: generated/pins.rst

9.2 Clock, port timing and the timing models
--------------------------------------------

Written by ``make check-liberty`` (``scripts/check_liberty.tcl`` with
``CHECK_RST`` set to ``doc/generated/timing_views.rst``) on the views'
netlist, SPEF and timing models; the include names the run it was made on.
The first set is the 800 MHz bin's views.

.. include:: generated/timing_views.rst

The 900 MHz bin's views give the following, from ``make
check-liberty-900`` (``doc/generated/timing_views_900.rst``). The check
passed in both bins, with every one of 7,644 figures within 2.0 ps of flat
timing.

.. include:: generated/timing_views_900.rst

9.3 From the clock check and sign-off
-------------------------------------

The clock check is ``scripts/check_clocks.tcl`` on each bin's ECO database
with the SPEF and ``constraints/func.sdc`` (with its BUFx4 driver on
``clk``, derates removed), one corner per session
(``build/checks/eco*/clocks_SS.log``, ``_TT.log``, ``_FF.log``). The clock
tree is the closure's in both bins, so the clock figures below hold for
both. The table lists them for run j1 (release 2.3).

+-----------------------------------------+---------------------------------------------------+
| Figure                                  | Run j1, both bins                                 |
+=========================================+===================================================+
| latest clock at a flip-flop (clock      | SS 278.0 ps, TT 211.4 ps, FF 176.9 ps; plan 300   |
| check)                                  | ps                                                |
+-----------------------------------------+---------------------------------------------------+
| mean of the latest arrivals at the      | SS 268.3 ps, TT 203.4 ps, FF 167.5 ps             |
| flip-flops (clock check)                |                                                   |
+-----------------------------------------+---------------------------------------------------+
| skew, latest late less earliest early   | SS 38.4 ps, TT 29.0 ps, FF 26.7 ps; plan 40 ps    |
| arrival at a flip-flop (clock check)    |                                                   |
+-----------------------------------------+---------------------------------------------------+
| mean arrival that the func budgets      | SS 259.8 ps, TT 193.9 ps, FF 156.0 ps             |
| count from (``aoraki_lu.func.sdc``      |                                                   |
| header)                                 |                                                   |
+-----------------------------------------+---------------------------------------------------+
| mean arrival that the shift budgets     | SS 259.8 ps, TT 193.9 ps, FF 156.0 ps             |
| count from (``aoraki_lu.shift.sdc``     |                                                   |
| header)                                 |                                                   |
+-----------------------------------------+---------------------------------------------------+
| RAM clock pins against the flip-flop    | 66 to 84 ps ahead at SS, 48 to 58 ps at TT, 37 to |
| mean (clock check)                      | 44 ps at FF                                       |
+-----------------------------------------+---------------------------------------------------+

The sign-off figures of each bin (slack by mode and corner, Vt mix,
leakage, workload power, IR drop per rail, cells and utilization) are
given in the following table for release 2.3 (run j1), next to those of
release 2.2 (run h2). Power, leakage and drop include the RAMs and are
estimates.

.. include:: generated/bin_figures_2_3.rst
