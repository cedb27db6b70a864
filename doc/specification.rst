.. ===========================================================================
.. specification.rst: Aoraki-LU engine specification
.. ===========================================================================

==============================
Aoraki-LU engine specification
==============================

1. Description
==============

Aoraki-LU factors a tall binary32 panel of up to 256 rows and 16 columns
with partial pivoting, in left-looking Crout order. One engine sits in each
compute tile of an HPC accelerator and factors panels while the tile's matrix
unit does the trailing update. It is one flat block, ``aoraki_lu``, in ASAP7
at 800 MHz (SS, 0.63 V, 100 C), with four FMA lanes and eight SRAM macros.
The plan of about 50,000 placed cells is corrected to the four-lane
synthesis, about 59,000 logic cells before scan, clock tree and repair
(section 3.1.1).

A panel arrives column by column on the input stream and is stored in four
panel RAMs. Each column is brought into the column RAMs and updated against
every factored column, one pass per factored column. The last pass feeds a
running maximum in each lane, a reduction across the lanes gives the pivot,
and a permutation table records the row exchange as address translation. A
reciprocal unit inverts the pivot and a scale pass multiplies the rows below
it and writes the column back. When every column is done, the panel leaves
on the output stream in physical row order, followed by a trailer with the
permutation and the flags.

The ports, packets, status outputs and reset behaviour seen from outside are
specified in the interface document (``doc/interface.rst``). The integration
notes are in ``doc/integration.rst``.

2. Function
===========

2.1 Factorization
-----------------

Let h be the height, w the width and A the panel, with logical rows
0 to h-1. Logical rows start equal to physical rows. For each column j
from 0 to w-1 the engine performs the following steps.

1. For k = 0 to j-1 in order, every logical row i with k < i < h is updated
   as A(i,j) = A(i,j) - A(i,k) x A(k,j), with one rounding. A(k,j) is the
   value of logical row k of column j after pass k-1, which is final U(k,j).
2. The pivot is the logical row p >= j with the largest key, where the key
   of a number is its encoding's bits 30:0 as an unsigned integer. Ties go
   to the lowest logical row.
3. If the pivot's key is zero the column is flagged as a zero pivot, and
   steps 4 and 5 are skipped.
4. Logical rows j and p are exchanged. The exchange changes only the
   logical-to-physical map, so whole rows move with it and no data moves.
5. r = 1/A(p,j), correctly rounded, and every logical row i with j < i < h
   becomes A(i,j) x r, computed as a fused multiply-add with addend -0.

The result is L and U in physical row order (section 3.4 of the interface
document). The reference model (``model/lu.py``) defines every result bit.

2.2 Arithmetic
--------------

Every operation is a binary32 fused multiply-add or the reciprocal, with one
rounding to nearest, ties to even. The rules below apply to both.

* A subnormal operand is read as a zero of the same sign. The ingress
  flushes subnormal inputs, so none is ever stored.
* Tininess is judged after rounding. The exact result is rounded to 24
  significant bits with an unbounded exponent, and a rounded magnitude below
  2^-126 is replaced by a zero with the sign of the exact result. A result
  that rounds up to 2^-126 is kept.
* Overflow gives an infinity of the result's sign.
* Every NaN result is the canonical quiet NaN 0x7FC00000. NaN operands, 0 x
  inf and inf - inf give it.
* An exact zero sum is +0, except that two zeros of negative sign sum to -0.
  The scaling multiply x r uses addend -0 for this reason, so a zero x r
  keeps its sign.
* The reciprocal of an infinity is a signed zero, of a zero a signed
  infinity, and of a NaN the canonical NaN. A reciprocal below 2^-126, from a
  pivot magnitude above about 2^126, is flushed to a signed zero.

Only FMA results are canonical. A value that no FMA touches, such as
logical row 0 of every column or column 0 after a zero pivot, leaves exactly
as it arrived after the subnormal flush, NaN payload included.

The pivot compare works on the key alone, so every NaN beats every infinity
and a NaN with a larger payload beats one with a smaller payload. A column
whose pivot is an infinity or a NaN is flagged in the trailer and is
exchanged and scaled like any other. With an infinite pivot r is a signed
zero, so finite rows scale to signed zeros and infinite or NaN rows become
NaN.

3. Architecture
===============

3.1 Units
---------

The engine is built from the units below. Each is one module in one file.
The cell figures are the plan's estimates before scan, clock tree and
repair. The first synthesis at four lanes gave 58,989 cells and 7,780 um2,
with the lanes (about 6,100 cells each besides the FMA) and the permutation
table (5,145 cells) well above these estimates and the FMA (about 5,750)
below; the run record of the first synthesis has the figures.

+-----------------+-----------------+--------------------------------------------------+--------+
| Unit            | Module          | Content                                          | Cells  |
+=================+=================+==================================================+========+
| Ingress         | lu_ingress      | skid buffer, parser, configuration register,     | 1,500  |
|                 |                 | subnormal flush, load words for the four banks   |        |
+-----------------+-----------------+--------------------------------------------------+--------+
| Lane (x4)       | lu_lane         | RAM wrappers of its row bank, read registers,    | 2,500  |
|                 |                 | operand select, addressing, write assembly       |        |
+-----------------+-----------------+--------------------------------------------------+--------+
| FMA (x4)        | lu_fma          | binary32 FMA, 6 stages                           | 7,500  |
+-----------------+-----------------+--------------------------------------------------+--------+
| Running maximum | lu_pivot_scan   | single-cycle compare and select                  | 300    |
| (x4)            |                 |                                                  |        |
+-----------------+-----------------+--------------------------------------------------+--------+
| Pivot reduction | lu_pivot_reduce | two-level tree of the lane winners               | 400    |
+-----------------+-----------------+--------------------------------------------------+--------+
| Permutation     | lu_permute      | logical-to-physical table, one lookup per lane   | 1,500  |
| table           |                 | per cycle                                        |        |
+-----------------+-----------------+--------------------------------------------------+--------+
| Reciprocal      | lu_reciprocal   | correctly rounded 1/x, iterative                 | 2,500  |
+-----------------+-----------------+--------------------------------------------------+--------+
| Sequencer       | lu_sequencer    | passes, interlocks, pivot step, scale, load and  | 1,500  |
|                 |                 | unload, broadcasts                               |        |
+-----------------+-----------------+--------------------------------------------------+--------+
| Egress          | lu_egress       | result framing, trailer, output skid buffer      | 1,500  |
+-----------------+-----------------+--------------------------------------------------+--------+
| Wrappers        | lu_panel_ram,   | fakeram_256x128, fakeregfile_64x64,              | -      |
|                 | lu_column_ram,  | ICGx1_ASAP7_75t_R                                |        |
|                 | lu_clock_gate   |                                                  |        |
+-----------------+-----------------+--------------------------------------------------+--------+

3.1.1 Corrected size plan
^^^^^^^^^^^^^^^^^^^^^^^^^

The estimates above came before the first synthesis. The lane count stays
at four: at two lanes the throughput goal fails (a 256 x 16 panel takes
over 19,500 cycles against 12,000, section 3.5). The plan is therefore
corrected to the four-lane synthesis of the RTL (``make synth``, which
keeps every RTL flip-flop, report ``build/flow/reports/1_synth.cells.rpt``),
now that of commit b0eb344 with the changes of section 4 for 1,111 ps.
The layout adds cells that no unit owns. They are planned and counted
apart, since they follow from the clock tree, the hold margins of the RAMs
and the repair, not from the function.
The figures of release 1.0 (commit 0ddb51e's RTL, run c4) are given beside
them.

+-----------------------------+-----------+-----------+-----------+-------------------------------+
| Part                        | Cells     | Area um2  | 1.0 cells | Note                          |
+=============================+===========+===========+===========+===============================+
| Lane (x4), FMA included     | 11,786 to | 1,520 to  | 11,731 to | FMA 5,668 to 5,828 cells,     |
|                             | 12,104    | 1,561     | 12,121    | running maximum 215           |
+-----------------------------+-----------+-----------+-----------+-------------------------------+
| Permutation table           | 5,183     | 616.4     | 5,104     |                               |
+-----------------------------+-----------+-----------+-----------+-------------------------------+
| Reciprocal                  | 3,903     | 469.3     | 2,000     | radix-16 step 3,204 cells     |
+-----------------------------+-----------+-----------+-----------+-------------------------------+
| Sequencer                   | 1,259     | 153.0     | 1,276     |                               |
+-----------------------------+-----------+-----------+-----------+-------------------------------+
| Pivot reduction             | 1,027     | 129.7     | 1,075     |                               |
+-----------------------------+-----------+-----------+-----------+-------------------------------+
| Egress                      | 1,050     | 150.1     | 1,050     |                               |
+-----------------------------+-----------+-----------+-----------+-------------------------------+
| Ingress                     | 783       | 105.1     | 757       |                               |
+-----------------------------+-----------+-----------+-----------+-------------------------------+
| Synthesis, all units        | 61,153    | 7,811.7   | 58,835    | the planned logic size        |
+-----------------------------+-----------+-----------+-----------+-------------------------------+
| Scan                        | 0 added   | about +8% |           | flip-flops swapped in place   |
|                             |           |           |           | to scan flip-flops, eight     |
|                             |           |           |           | scan-in buffers               |
+-----------------------------+-----------+-----------+-----------+-------------------------------+
| Clock tree                  | 1,911     |           |           | run c4 (runs/release.rst):    |
|                             |           |           |           | 1,340 buffers and 571         |
|                             |           |           |           | balancing loads               |
+-----------------------------+-----------+-----------+-----------+-------------------------------+
| scan_en tree                | 403       |           |           | buffers per bank stripe, run  |
|                             |           |           |           | c4                            |
+-----------------------------+-----------+-----------+-----------+-------------------------------+
| Hold buffers                | 981       |           |           | run c4: 891 after the tree    |
|                             |           |           |           | (421 on scan SI hops), 90 on  |
|                             |           |           |           | the global routes             |
+-----------------------------+-----------+-----------+-----------+-------------------------------+

The README sets the measured cell count against the synthesis figure, with
the tree, hold and repair buffers counted apart.

The MSB-first winner search of *A VLSI Design for Scalable High-Speed
Digital Winner-Take-All Circuit* (section II.1, the algorithm for the SDWTA)
and of the HDkW k-winners-take-all circuit (section II, its structure and
operation) checks one key bit per step, 39 steps for a 31-bit key with an
8-bit row index, so the pivot search is a comparator tree instead. Each lane compares one new element per cycle
against its running maximum, and the tree of lane winners adds two cycles.

3.2 Memories
------------

The eight RAMs belong to four row banks whatever the lane count. Bank b
holds the physical rows p with p mod 4 = b, at slot s = p div 4. At four
lanes lane L serves bank L. At two lanes lane L serves banks L and L+2 on
alternate cycles, so a pass takes twice as long.

The memories are listed in the following table.

+---------------------+-------------------+---------------+-----------------------------------------+
| Instance            | Macro             | Size (um)     | Content                                 |
+=====================+===================+===============+=========================================+
| u_bank[b].u_panel   | fakeram_256x128   | 16.72 x 84.00 | bank b's rows of all 16 columns         |
+---------------------+-------------------+---------------+-----------------------------------------+
| u_bank[b].u_column  | fakeregfile_64x64 | 8.36 x 28.00  | bank b's rows of the active column and  |
|                     |                   |               | the next                                |
+---------------------+-------------------+---------------+-----------------------------------------+

Panel word 16c + (s div 4) holds column c of slots 4(s div 4) to
4(s div 4) + 3, slot s in bits 32(s mod 4)+31 to 32(s mod 4). Four beats of
one column therefore fill one word in every bank. Column RAM word s holds
slot s, the even column in bits 31:0 and the odd column in bits 63:32,
selected by the write mask. Both column RAM ports are on the core clock.

A read of a column RAM slot or a panel RAM word whose write is still in
flight is a design error. Both wrappers assert against it. The simulation
models of both macros write exactly and return noise in every cycle that
does not follow a read.

3.3 Column schedule
-------------------

Column 0 is searched for its pivot while it loads, so it has no update pass.
Every other column j takes j update passes, a turnaround and a scale pass. A
pass issues at most one slot per lane per cycle, ceil(h/4) cycles in all at
four lanes. Slots of physical rows at or above the height are never issued,
updated, scaled or searched.

1. While column j-1 turns around and scales, the raw column j is copied from
   the panel RAMs into the free half of the column RAMs (the prefetch).
   Logical row 0 of that copy is m0.
2. Pass k, for k = 0 to j-1, reads column j from the column RAM and column k
   from the panel RAMs, computes a - l x mk and writes the column RAM. Only
   rows of logical index above k are updated. A panel word serves four
   slots, so a pass reads the panel RAM once in four cycles.
3. In every pass the remaining U rows (logical k+1 to j-1) issue first, in
   logical order, from a list per bank that the permutation table keeps.
   The L rows follow in slot order, from a mask per bank, so slots that are
   not updated cost no cycle. The next multiplier is therefore the first
   result of a pass. A pass starts when every lane has at most one slot of
   the previous pass left and the next multiplier has reached the middle
   broadcast register. Each lane also holds the pass until no slot that it
   reads has a write in flight, and the last pass until the previous scale
   pass's panel writes have landed.
4. The last pass feeds each lane's running maximum with the rows of logical
   index j and above. The reduction gives the pivot's value, physical row and
   logical row, and the table exchanges logical rows j and p.
5. The reciprocal r is computed (7 cycles) and broadcast to the lanes.
6. The scale pass reads every slot in slot order and writes the column back
   to the panel RAMs, four slots to a word. Rows of logical index above j
   become x r. The other rows are copied through the FMA as x + (-0 x +0),
   except the row holding logical row 0, which bypasses it so that its bits
   leave unchanged. The leading slots that are copies in every lane are
   issued while the reciprocal is still running, and the pass waits only at
   the first slot that needs r.

Step 6 matters for a panel without row exchanges. At column 15 of a
diagonally dominant 256 x 16 panel, logical rows 0 to 15 fill slots 0 to 3
of all four banks, so a scale pass that waited for r before its first slot
would issue its first x r four cycles late.

3.4 Turnaround
--------------

The turnaround runs from the last updated element of a column leaving the FMA
to the first scaling multiply entering it. It must not exceed 24 cycles. The
design's figures are given below. The sequencer checker that the testbench
binds into the RTL (section 7.2) measures at most 14 cycles over every bench
run and fails a run above 24.

+------------------------------------------+--------+
| Step                                     | Cycles |
+==========================================+========+
| lane running maximum                     | 1      |
+------------------------------------------+--------+
| reduction of four lanes                  | 2      |
+------------------------------------------+--------+
| table exchange, pivot captured           | 1      |
+------------------------------------------+--------+
| reciprocal, start to done                | 8      |
+------------------------------------------+--------+
| broadcast and lane operand registers     | 2      |
+------------------------------------------+--------+
| total                                    | 14     |
+------------------------------------------+--------+

3.5 Cycle budget
----------------

A 256 x 16 panel at four lanes, with no stalls on either stream, is budgeted
as follows. The limit is 12,000 cycles from the header accepted to the last
trailer beat accepted.

+-----------------------------------------------+--------+
| Phase                                         | Cycles |
+===============================================+========+
| header and load, 1 + 1,024 beats              | 1,025  |
+-----------------------------------------------+--------+
| update passes, 120 x 64                       | 7,680  |
+-----------------------------------------------+--------+
| turnaround, 16 x 14                           | 224    |
+-----------------------------------------------+--------+
| scale passes, 16 x 64                         | 1,024  |
+-----------------------------------------------+--------+
| header, unload and trailer, 1 + 1,024 + 2     | 1,027  |
+-----------------------------------------------+--------+
| listed total                                  | 10,980 |
+-----------------------------------------------+--------+

The remainder is spent at pass boundaries, where a pass waits for the
multiplier or for the panel port, and in pipeline latencies. Counted as in
section 4.4 of the interface document, a 256 x 16 panel takes 10,993 to
11,138 cycles in RTL simulation (``tb/run_case.sh special``). The low end is
the diagonally dominant panel of case ``special``, which exchanges no row,
and the high end is its panel with every pivot in row bank 0. Every other
256 x 16 panel of the bench runs without stalls lies between the two. If the
figure came within 2% of the limit, the reserve would be to unload each
column as soon as its scale pass is written, because output rows are
physical and never move again.

At two lanes each lane serves two banks on alternate cycles, and a 256 x 16
panel takes 19,533 to 19,841 cycles, with the same two panels of case
``special`` at the ends and every other 256 x 16 panel of the bench runs
between them. These figures come from a build with ``LANES = 2`` in
``rtl/aoraki_lu.sv`` and each panel run as a case of its own, because every
256 x 16 panel at two lanes fails both cycle bounds of the bench, which
stops a run after four errors.

4. Timing
=========

The engine is sold in two speed bins from one layout, 800 MHz (1,250 ps) and
900 MHz (1,111 ps). The layout is closed at 1,111 ps, and each bin's leakage
ECO then times it at its own period (section 6.5). The period reaches the
constraints as the variable ``CORE_PERIOD_PS`` of mode func. At 1,111 ps,
less 30 ps of setup uncertainty and 5% OCV on data and clock paths, about
950 ps remain for clock-to-output, logic and setup.
The FMA takes six stages: Booth recoding and exponent difference, two
compressor stages, alignment and final compression, addition with
leading-zero anticipation, and normalization with rounding. Bits 74:49 of
the first of the three rows that leave the compressor stages are 1 for every
input (the folded sign-extension constants of the Booth rows), so they are
wired to 1 and not registered at stage 2; ``scripts/constant_registers.py``
proves the constant on the RTL (``make check-constant-registers``). Every macro
output is registered in its lane before any logic, and every macro input
comes from a register. The multiplier and reciprocal broadcasts are
registered in the middle of the die and again at each lane.

The reciprocal forms one radix-16 quotient digit in each of phases 1 to 6 and
rounds in phase 7. With partial remainder R and divisor significand D, a phase
forms 16R - kD for every k from 1 to 15 at once and keeps the largest k whose
difference is not negative, and that difference is the next remainder. The
signs of the 15 differences form a thermometer code, which gives the digit
and a one-hot select of the remainder. Each difference is 16R - 4jD - iD with
k = 4j + i, so D and the triple divisor 3D, summed from the operand in the
start cycle, are the only multiples needed. The step replaces two chained
radix-4 steps, whose path from ``u_reciprocal/divisor_triple[6]`` to
``u_reciprocal/remainder[9]`` was 26 cells deep and had 8.5 ps of slack at
global route at 1,111 ps (trial t900-2, ``runs/trial_1111.rst``). The
registers, the latency and every result are unchanged.

Three other changes of the same trial take logic off the enables of clock
gates. A gate's clock arrives about 110 ps ahead of its flip-flops', and its
setup is about 55 ps, so an enable has about 140 ps less than a flip-flop's
input. Each lane searches both candidate masks of its next operation for the
lowest pending slot, and the start of a pass (``cmd_pass`` from the
sequencer, +14.2 ps into the panel pin gate) only selects the 6-bit result.
The ingress's configuration, tag and position gates open on every accepted
header beat, and the decode of the packet kind and size from ``in_data``
(+12.3 ps into the tag gate) moves to the registers' inputs. No cycle of the
schedule changes.

The input budget is 500 ps and the output budget 625 ps, both counted from
the mean clock arrival at the registers, so 750 ps remain for an input path
and 625 ps for an output path, less uncertainty and derates. Every input and
every output, ``in_ready`` included, is held to them. No multicycle or false
path is used in sign-off. The constraints are ``constraints/func.sdc`` (mode
func, ``core_clk`` on ``clk``) and ``constraints/shift.sdc`` (mode shift,
``scan_clk`` on ``clk`` at 10 ns, 2.5 ns port budgets).

The flow builds one layout for both modes from ``flow/aoraki_lu.sdc``, which
is mode func with ``scan_en`` free, so that the shift paths through the scan
inputs get hold repair. Its one exception checks the setup of paths from
``scan_en`` over eight core periods, with their hold at the usual edge.
Sign-off never times ``scan_en`` at the core period: mode func holds it at 0,
and mode shift times it against the 10 ns scan clock as an input with the
2.5 ns budget, through the ``scan_en`` tree to the SE pin of every scan
flip-flop and the test enable of every clock gate. At 1,111 ps without
the exception, repair sized a ``scan_en`` buffer onto a clock-tree cell
(trial t900-1).

5. Floorplan
============

The outline is a rectangle of aspect ratio 1.4:1, wide in x. It is fixed at
RTL freeze at 56% utilization, taken as the scan-inserted standard-cell area
over the core area less the macros and their 2 um halos. The sizes below
follow from the plan's 8,000 um2 of cell area.

The RTL is frozen at commit 6891464. Its netlist has 8,191.2 um2 of
scan-inserted cell area (7,585.0 um2 after synthesis, with each of the 8,316
flip-flops costed as its scan twin). At 56% that needs 14,627 um2 of free
core; with the RAMs and halos of the fixed bank layout the floorplan script
derives a core of 179.496 x 127.980 um (474 rows of 0.27 um) and a die of
180.576 x 129.060 um, 1.399:1, with the core two rows inside the die. The
die area is 23,305.1 um2, the core area 22,971.9 um2, and the free core
14,587.6 um2, which the frozen netlist fills to 56.2%. The script now keeps
these sizes and only prints what a later netlist would give. A later RTL
change needs a reason from a report, a review finding or a failing test.
One has come since: commit 0ddb51e wires the FMA's 104 constant stage-2
bits (section 4), which the rtl check of run c2 left unpaired; synthesis
had removed those registers already, and the bench, coverage and mutants
ran again on it with the same results. A second takes out the 19 register
bits that only assertions read, of which run c4's netlist kept 17 as scan
flip-flops: the sequencer's turnaround and pass spacing registers, the
lanes' stall flags and the FMA's sixth valid stage. They moved with their
assertions into checkers that the testbench binds in (section 7.2), and
the bench, coverage and mutants again gave the same results.

A third change comes with release 2.2, after the layout was signed off.
Fifteen two-column shapes (17 to 24, 33 to 36 and 50 to 52 rows) took up to
1.4 cycles more than the interface's bound N(h, w) in the every-shape run
(``runs/every_shape.rst``). The sequencer's unload now counts a read
register as free in the cycle that takes its last beat, since the next word
lands three edges later, and its read counters are set up at the panel
start, so that the first word is read in the cycle that begins the unload
(``eco/functional/rtl_2_2.patch``). No flip-flop is added or removed and no
port changes. The next-state functions of 36 of the sequencer's 163
registers change (``read_column``, ``read_word``, ``reads_left``,
``read_buffer``, ``buffer_busy``, ``buffer_full``, ``buffer_count``,
``unload_addr``, ``unload_buffer`` and ``unload_read``), together with the
enable of the read clock gate ``u_gate_read``. Every shape then meets
N(h, w), and the change is carried into release 2.1's layout as a
functional ECO (``runs/release_2_2.rst``).

+---------------------------------------------+-----------+
| Quantity                                    | Value     |
+=============================================+===========+
| standard-cell area after scan               | 8,000 um2 |
+---------------------------------------------+-----------+
| free area at 56%                            | 14,290 um2|
+---------------------------------------------+-----------+
| four panel RAMs with halos                  | 7,130 um2 |
+---------------------------------------------+-----------+
| four column RAMs with halos                 | 1,480 um2 |
+---------------------------------------------+-----------+
| core area                                   | 22,900 um2|
+---------------------------------------------+-----------+
| core, 1.4:1                                 | 179 x 128 |
+---------------------------------------------+-----------+

The core is four bank stripes of about 45 um, west to east, with no edge
strips. In each stripe the panel RAM is flush with the north core edge at
the stripe's east side, unflipped so that its pins face west toward the
lane's FMA. The column RAM is flush with the south core edge at the stripe's
west side, mirrored so that its pins face east toward the same FMA. C0 is
flush with the west core edge and P3 with the east core edge, so no row
between a macro and an edge is narrower than 14 um. Each lane's cells have a
placement region between its two RAMs. The sequencer, permutation table,
pivot reduction, reciprocal and broadcast registers are spread along the
south of the two middle stripes.

The pins are placed by side. The ``in_*`` pins are on the west edge above
C0, the ``out_*`` and ``status_*`` pins on the east edge below P3, and
``clk``, ``rst_n`` and ``scan_*`` on the south edge, with ``clk`` near
x = 80 um, clear of C2. Since release 1.0 every signal pin is fixed where
that release has it. The floorplan script places each one at the layer,
centre and size given in ``flow/pins.tsv``, which ``scripts/pin_file.py``
generates from the release's abstract (``views/aoraki_lu.lef``), and it
stops if the file and the netlist name different ports. The floorplan check
compares every pin of the placed and the final database with the file.

6. Power, clock and test
========================

6.1 Power grid
--------------

Signals route on M1 to M7, and M8 and M9 carry only power. The grid is sized
from the currents of the sign-off workload at SS (``flow/pdn.tcl`` gives each
width, pitch and cut count with its reason): a panel RAM draws 5.3 mW
(8.5 mA per rail: 2.3 mW from its Liberty view and the stated 3 mW), a
column RAM 6.5 mW (10.3 mA: 4.5 mW and the stated 2 mW), the standard cells
about 15 mW in all. The static drop budget is 3% of the supply per rail
(18.9 mV at SS), shared between the M9 straps and M8 mesh (up to 6 mV), a
RAM's own grid (up to 4 mV) and the rails with their via stacks (up to
3 mV).

* Rails on M1 and M2 along the rows reach M5 straps (0.12 um every 5.4 um
  per net) by via stacks of the strap's width. The stacks stop at M5, so
  M3 and M4 lose 0.09 um at each and M5 and M6 keep their tracks for pin
  access and signals.
* M6 and M7 straps (0.288 um every 10.8 um per net) take the M5 straps up
  to an M8 mesh (1.5 um every 5 um) and the M9 straps (1.4 um every 20 um),
  where the tile feeds the engine every 40 um along each strap.
* Each RAM has a grid of its own, sized for its current across its M4
  supply bars: M5 straps of 0.216 um (every 1.08 um on a column RAM, every
  2.16 um on a panel RAM), M6 straps every 5.6 um and M7 straps every 2.16
  or 4.32 um, with arrays of square cuts (the kit's wide-strap vias with one
  long cut are not used, since a drop solver counts such a cut as one).

6.2 Clock
---------

The clock enters on the south edge near the middle, clear of C2. The tree is
built by levels (``flow/cts.tcl``, ``flow/cts_balance.tcl``): the subtree
below each clock gate and each group of free flip-flops is built first;
every clock gate, free group and RAM clock buffer then becomes a top sink
with its own delay to the flip-flops below it; a top tree drives the top
sinks with no delay at its root, and delay pads before the early top sinks
bring every flip-flop to one planned arrival. A clock gate thus leads its
flip-flops by its own delay and subtree only, so its enable keeps most of
the period. The RAM clock pins are planned about 35 ps ahead of the
flip-flop mean: their inputs need 50 ps of hold at every corner, and the
read paths out of them gain the lead. The plan is at most 300 ps of
insertion and 40 ps of skew at every corner; the routed tree of run c4
(``runs/release.rst``), after the trim below, has 262.0 ps of insertion at
SS and 35.6, 30.1 and 29.1 ps of skew at SS, TT and FF, with 1,340 tree
buffers and 571 balancing loads. The RAM clock pins arrive 65 to 85 ps
before the flip-flop mean at SS there, since the trim speeds up flip-flop
branches only.

The skew so counted includes the gap between one pin's late and early
arrival, which is 15 to 22 ps at SS even with the derates removed, since
the Liberty pin capacitances have separate minimum and maximum values (run
c2, read from ``report_checks`` on the routed database): the tree's own
spread of late arrivals must stay near 20 ps. The tree is built on
placement estimates, and the detailed routes move its arrivals by several
ps (run c2: 28.7 ps of skew estimated at global route, 41.6 ps routed). The
ECO stage (``flow/eco.tcl``) therefore trims the skew on the extracted
routes: ``flow/clock_trim.tcl`` reads them at SS as the clock check does and
swaps clock buffers and gates between Vt flavours of one footprint, a cell
above the latest flip-flop one flavour faster, a cell above the earliest one
slower, cells high in the tree first, none with a RAM clock pin below it,
each kept only if it lowers the skew, until the skew is at most 36 ps. A
swap moves no pin or wire, so nothing is routed again; hold and setup are
judged after it. On run c2's routed database two swaps (L to SL at the
roots of 737 and 318 flip-flops) took the skew from 41.6 / 32.8 / 30.5 ps at
SS / TT / FF to 34.0 / 26.8 / 27.1 ps with hold unchanged (trial c2-trim);
in run c4, 16 swaps took it from 44.4 to 35.6 ps at SS.

Clock nets route on M4 to M7, signals on M2 to M7. M2 and M3 carry most of
the signal wiring (44% and 53% of their global-route capacity) and lose
tracks to pin access and the rails, while M4 to M7 are wider and less
resistive (the tree is estimated on M5, about 19 ohm/um, against the
platform's 51 ohm/um default), so a tree kept on them has less insertion
delay and leaves the crowded layers to signals. M8 and M9 carry only power.
The tree builder gives its root nets double spacing, and the buffers that
the flow adds above the clock gates keep it on their nets. Nets that end at
flip-flop clock pins have the default spacing, because the pins' access on
M2 leaves no room for the wider rule.

``scripts/check_clocks.tcl`` holds the routed tree to that plan at every
corner (SS, TT and FF, a session each, with extracted parasitics): the
latest clock arrival at a flip-flop at most 300 ps, and the skew, the latest
late arrival less the earliest early arrival over all flip-flops, at most
40 ps. The RAM clock pins are reported beside them. The same script counts
the flip-flops whose clock passes a clock gate; clock gating throughout is
taken as at least 80% of flip-flops.

6.3 Reset
---------

Every reset is synchronous, because no ASAP7 scan flop has an asynchronous
reset. The handshake registers, ``out_last`` and the three status registers
take ``rst_n`` directly, so ``in_ready``, ``out_valid``, ``out_last`` and
the status outputs are low after the first edge that samples it low. The
rest of the engine takes a copy retimed through two registers, because
the input budget leaves too little time to fan ``rst_n`` out to every
register in one cycle. The units are therefore held in reset from the third
edge that samples ``rst_n`` low until the second edge that samples it high,
and ``in_ready`` rises one edge later. A synchronous reset needs a clock
edge, so the clock gate of every register bank with a reset value opens
while reset is asserted.

The minimum reset length is 4 cycles. The engine clears with a reset of one
cycle, because the retiming registers pass a single-cycle pulse, and 4 cycles
give margin over the two retiming stages and the edge at which the clock
gates open. Reset is tested at exactly 4 cycles.

6.4 Scan and clock gating
-------------------------

Every register bank with an enable sits behind ``lu_clock_gate``, an
ICGx1_ASAP7_75t_R whose test enable is ``scan_en``. After synthesis the
flip-flops are swapped to SDFH scan flops and stitched into eight chains
whose lengths differ by at most one (``flow/scan_stitch.tcl``, on the global
placement). The order runs through one clock domain (a clock gate's output,
or the free flip-flops on ``clk``) at a time, in Hilbert order over the die
within it, so that neighbours in a chain share the gate's subtree and mostly
a leaf buffer. Hold on a scan hop is judged with on-chip variation on the two
clock paths below their last shared cell only, so a hop between domains or
leaf groups needs delay where a hop within one does not: on one global
placement, ordering by location alone left 2,579 hold buffers on scan inputs
after the tree, and this order 421 (``runs/runs.csv``, trial c3t-stitch).
The SDFH cell has only an inverted output, so every chain inverts at each
stage.

6.5 Threshold voltage
---------------------

Closure uses LVT as the base flavour (flip-flops and clock buffers) with
SLVT where timing needs it. Synthesis maps logic to all three flavours, so
RVT cells already make up most of the logic (63% of standard cells at the
first placement, with 15% SLVT). SLVT stays at or below 35% of standard cells at
every stage. After timing closes, a leakage ECO (``eco/``, ``make eco``)
swaps cells to a higher Vt by slack (SLVT to LVT, then LVT to RVT) on the
frozen routed database; RVT is at least 30% and SLVT at most 35% of standard
cells afterwards (``scripts/vt_mix.py --check``). The ECO runs once for each
speed bin on the one database closed at 1,111 ps, each at its bin's period:
``make eco`` at 1,250 ps into ``build/eco`` and ``make eco-900`` at 1,111 ps
into ``build/eco_900``. The 800 MHz bin has 139 ps more period to spend on
higher-Vt cells, and the 900 MHz bin recovers what its slack allows. A swap keeps the cell's
footprint, pins and wires, so the ECO needs no routing. Clock buffers, clock
gates, cells on clock nets and the flip-flops keep their masters, so the
tree's arrivals do not move. The ECO has its own sign-off configuration
(``signoff/aoraki_lu_eco.toml``, and ``signoff/aoraki_lu_eco_900.toml`` for
the 900 MHz bin) whose ``[frozen]`` table holds logic, placement, pins,
outline, ports and clock tree to the closure's database.

Margins. Each endpoint keeps 1 ps of setup slack and 6 ps of hold slack, or,
where it had less at the start, loses none. They come from the slack of
every endpoint (18,013 per mode) in the ECO's timing sessions against
sign-off's timing of the same database (``make eco-margins``, on the first
routed database): sessions with one corner each, as the ECO's checks run
them, equalled sign-off within 0.005 ps in both modes at SS, TT and FF; the
session that holds SS and FF together, where the swaps are chosen, was
optimistic by up to 0.20 ps in setup at SS and up to 5.81 ps in hold at FF.
The margins are those differences, rounded up. Every swap list is then
judged again in six one-corner sessions (each mode at SS, TT and FF), which
put back any swap that breaks a check.

7. Verification
===============

7.1 Reference model and cases
-----------------------------

The reference model (``model/``) computes with integers and fractions and
rounds once per operation. Its own tests (``tests/model/``) check each
arithmetic rule by hand-computed cases, the factorization against a
right-looking formulation with explicit row exchanges, and the packet rules
against a separate beat parser. The generator ``model/gen_cases.py`` writes
the testbench's cases to ``tests/cases`` from fixed seeds, and its
``--check`` mode fails when a committed case differs from a fresh one.

7.2 Testbench
-------------

The testbench (``tb/aoraki_lu_tb.sv``) is written from the interface
document. It drives the input stream from a case file, checks every output
beat bit-exactly, and checks the handshake rules, the status outputs and the
per-panel cycle bound in every cycle. Its runs are listed below.

+---------------------------+------------------------------------------------------------+
| Run                       | Content                                                    |
+===========================+============================================================+
| workload                  | three random 256 x 16 panels back to back, with            |
|                           | ``FIGURE panel_cycles``                                    |
+---------------------------+------------------------------------------------------------+
| shapes                    | heights 1, 4, 5, 255 and 256, widths 1 and 16, square      |
|                           | panels, large values, infinities and NaNs in padding       |
+---------------------------+------------------------------------------------------------+
| short                     | 8 x 2, 5 x 3, 16 x 16 and other short panels               |
+---------------------------+------------------------------------------------------------+
| special                   | ties, zero pivots, infinities, NaNs, subnormals,           |
|                           | reciprocal underflow, a displaced row chosen again, a      |
|                           | diagonally dominant panel, every pivot in one bank, tied   |
|                           | keys on every logical-row bit                              |
+---------------------------+------------------------------------------------------------+
| malformed                 | every malformed form of section 3.5 of the interface,      |
|                           | each followed by good packets                              |
+---------------------------+------------------------------------------------------------+
| config_after              | a configuration packet sent straight after a panel         |
+---------------------------+------------------------------------------------------------+
| shapes_pivot_ties,        | with random stalls on both streams (seeds 1 to 4), the     |
| short_fma_edges,          | cases above followed by more groups: pivot ties between    |
| malformed_drops,          | lanes on every logical-row bit and zero pivots in every    |
| config_after_bank_pivots  | column; FMA operands at the edges of the format; 200       |
|                           | panels dropped at their last data beat, then column-0      |
|                           | pivots from slots 4, 5, 8 and 9 of every lane followed by  |
|                           | a zero pivot, and rows displaced at every step and tied    |
|                           | two columns later; every pivot in one row bank and heights |
|                           | of every odd slot count                                    |
+---------------------------+------------------------------------------------------------+
| reset, reset with seed 5  | resets of exactly 4 cycles while loading, factoring and    |
|                           | unloading, on the edge before, at and after a transfer on  |
|                           | either stream, and an access in the first cycle after      |
|                           | each reset                                                 |
+---------------------------+------------------------------------------------------------+

The bench takes at most 12 runs, so each case of the seeded runs begins
with a locked case, unchanged, and adds its own groups after it. The bench
checks the cycle bound only in runs without stalls, so ``make
bound-checks`` and ``make ram-access-check`` (below) run these four cases
once more without stalls, with the cycle bound checked. The RAM
wrappers assert against a read of a column RAM slot or panel RAM word with
a write in flight, which the sign-off bench runs with the RTL. The RAM
models (``sim/``) assert what one RAM's pins show: no column slot read and
written in one cycle, no panel word read again before another access of
that RAM (one read serves four slots), and one column half in every write
mask. They run in every bench, gate-level and mutant run.

Outside the bench runs, ``make lanes-two-drops`` runs case
``column_zero_drops`` without stalls on a build of two lanes, where a panel
dropped at each beat of column 0 is followed on the next edge by a good
panel, and ``make check-fault-lane-pair`` requires that run to fail on the
lane RTL from before a panel start cleared the two-lane pair register.

Every assertion that needs registers of its own is held in a checker that
the testbench binds into the RTL, so that no flip-flop of the design exists
for verification alone. ``tb/run_bound_checks.sh`` (``make bound-checks``,
in CI) builds the testbench once with every checker bound and runs every
bench run, and the four cases of the seeded runs without stalls. A run fails on a failed assertion, and also when a checker has
not printed its binding. The sign-off bench may not reach inside the
design, and the netlists have no module to bind to, so the checkers run on
the RTL alone. The checkers are listed below.

+------------------------------+--------------+-----------------------------------------------+
| Checker                      | Bound into   | Asserts                                       |
+==============================+==============+===============================================+
| ``tb/lu_sequencer_check.sv`` | lu_sequencer | a column turnaround of at most 24 cycles, and |
|                              |              | no idle issue cycle between the update passes |
|                              |              | of a 256-row panel (the wait before pass 0    |
|                              |              | and a bank still busy in its pass excepted)   |
+------------------------------+--------------+-----------------------------------------------+
| ``tb/lu_lane_check.sv``      | lu_lane      | the FMA's result in step with the lane's      |
|                              |              | operation tag                                 |
+------------------------------+--------------+-----------------------------------------------+
| ``tb/lu_broadcast_check.sv`` | lu_lane      | the broadcast register's hand-over (section   |
|                              |              | 7.3)                                          |
+------------------------------+--------------+-----------------------------------------------+

Over the 12 runs the longest turnaround is 14 cycles, and 1,785 pass
boundaries of 256-row panels (105 in each 256 x 16 panel) have no idle
cycle. The RAM assertions were seen to fire on a deliberately broken copy
of the RTL, and each checker on a patched copy (section 7.4).

The reciprocal has two unit benches. ``tb/unit/lu_reciprocal_tb.sv`` runs
12,000 vectors with restarts. ``tb/unit/lu_reciprocal_sweep_tb.sv`` compares
every result with the quotient and remainder of 2^47 / (2^23 + f) computed
by integer arithmetic, for exponents 0, 1, 2, 126, 127, 128, 200, 252, 253,
254 and 255 with both signs, back-to-back starts and abandoned starts. ``make
unit`` runs every 64th fraction (1,441,792 results) and ``make
unit-reciprocal-full`` every fraction (92,274,688 results, about 5 minutes).
Both digests equal those of the reciprocal of release 1.0. ``make
reciprocal-equiv`` proves the unit equal to that of release 1.0 by
k-induction (``tests/formal/``, sby with yices): ``done`` in every cycle and
``result`` at ``done``, from reset onwards, with ``scan_en`` at 0.

7.3 Mutants and coverage
------------------------

On the RTL of release 1.0 the sign-off mutant draw was caught in 30 of 30
cases and 17 of 20 in control logic. Two mutants that change only timing are
caught by the per-panel cycle bound of the interface. The three survivors of
control logic remained in the draw of release 2.0, and each was simulated
by hand against all runs with every output port unchanged in every cycle:

* the unload term in the clear of a lane's panel-word valid flag, which the
  last column's scale start has already cleared;
* the same clear condition inverted, which only adds a repeated read of a
  panel word that returns the same data;
* the broadcast register freed two cycles early at a pass start, which no
  write can reach before the pass's first result, about 9 cycles later.

The last is argued from the pipeline depth and is not a formal proof. All
runs together reach 99.6% of the RTL's lines and 99.5% of its branches. The
two branches not reached are a pass command arriving while a bank still has
work, and a reciprocal finishing while the broadcast register is full. At
four lanes a pass starts only when every bank has at most one operation
left, and nothing fills the broadcast register between the start and the end
of a reciprocal.

The radix-16 reciprocal step of section 4 changed the draw. On its RTL the
top-level bench catches 28 of 30 mutants in the all draw and 17 of 20 in
control logic, with one of each proved equivalent. The survivor in
``lu_reciprocal_digit`` holds bit 0 of 16R - 3D at 1 in trial 15. For an
even fraction, a phase that chooses digit 15 then leaves a remainder one
unit high, and the error grows sixteenfold in each later phase, so 35,448 of
the 2^23 fractions get a different reciprocal. The unit benches of the
reciprocal (``tb/unit/run_reciprocal.sh``) catch it, but only benches of the
top count for mutants, and the top-level runs do not. The extra bench
``tb/aoraki_lu_reciprocal_tb.sv`` streams case ``reciprocal_pivots`` and
checks every result beat. The case has 32 panels of 1 to 4 columns and 2 to
11 rows, whose 80 pivots are even fractions that take digit 15 in phases 1
to 4, each of which changes the mutated unit's result. Below each pivot a
power of two sits in a row that no update reaches, and its L entry is the
reciprocal scaled exactly. The bench runs once, for 3,646 cycles, and is
listed as ``[[extra_bench]]`` in the four sign-off configurations. With it
the all draw is caught in 29 of 30. An extra bench does not count at a
release, where the figure stays 28 of 30.

The other survivor of the all draw holds bit 45 of ``lower_lowest`` in bank
0 of lane 1 at 0, and that bit is never high where it is used.
``lower_lowest`` marks the lowest set bit of ``lower_mask`` and is used only
in the cycle that starts a pass. A panel start sets the mask bits below the
bank's slot count, and each column's scale start clears at most one bit, the
pivot's slot in the bank that holds it. Bit 45 is set only in a bank of 46
slots or more, where bits 0 to 44 are set as well, and clearing all of them
would take 45 pivot steps in one panel against at most 16. After power-up
the mask is undefined until the first panel start, but no pass starts before
a panel has loaded. The same holds for every bit above 16 in every bank.
This is an argument from the RTL, not a formal proof.

The draw depends on its seed, so the bench is also judged on the draws of
seeds 11 to 16. With the seeded runs of section 7.2 and the RAM model rules,
each draw meets both bars on the design's own bench, as the following table
shows. The default draw's control mutant 107 (the panel-word clear
inverted) now fails on the panel RAM model's repeated-read rule.

+---------+-------------+---------+---------------------------+
| Draw    | All         | Control | Survivors                 |
+=========+=============+=========+===========================+
| default | 29 of 30    | 18 of 20| 1; 92, 97                 |
+---------+-------------+---------+---------------------------+
| 11      | 27 of 30    | 15 of 20| 23, 26, 28; 99 to 102, 105|
+---------+-------------+---------+---------------------------+
| 12      | 26 of 30    | 18 of 20| 11, 14, 15, 18; 93, 108   |
+---------+-------------+---------+---------------------------+
| 13      | 27 of 30    | 17 of 20| 12, 21, 27; 98, 106, 107  |
+---------+-------------+---------+---------------------------+
| 14      | 27 of 30    | 19 of 20| 16, 17, 24; 106           |
+---------+-------------+---------+---------------------------+
| 15      | 28 of 30    | 18 of 20| 25, 29; 107, 109          |
+---------+-------------+---------+---------------------------+
| 16      | 29 of 30    | 19 of 20| 14; 98                    |
+---------+-------------+---------+---------------------------+

Seed 19's review draw caught 24 of 30 on release 2.1's bench. The cases
for its mutants 17 and 30 raise it to 26 of 30, with 17 of 20 in control
logic (``runs/mutants_control.rst``, section 9). Release 2.2's bench was
then measured on draws that it was not built
against, seeds 20 to 29, each run once on the final bench (commit
bd3b017). Eight draws pass both bars, seeds 20 and 27 fail the all bar
with 25 of 30, and every draw passes the control bar, as the following
table shows. Their survivors have no answer yet.

+---------+--------------------+-----------+------------------------------------+
| Draw    | All                | Control   | Survivors (all; control)           |
+=========+====================+===========+====================================+
| 20      | 25 of 30 (fail)    | 19 of 20  | 1, 9, 11, 22, 25; 90               |
+---------+--------------------+-----------+------------------------------------+
| 21      | 27 of 30           | 19 of 20  | 1, 17, 18; 101                     |
+---------+--------------------+-----------+------------------------------------+
| 22      | 27 of 30           | 16 of 20  | 0, 8, 13; 95, 97, 102, 110         |
+---------+--------------------+-----------+------------------------------------+
| 23      | 29 of 30           | 17 of 20  | 14; 90, 95, 97                     |
+---------+--------------------+-----------+------------------------------------+
| 24      | 28 of 30           | 18 of 20  | 0, 14; 90, 105                     |
+---------+--------------------+-----------+------------------------------------+
| 25      | 28 of 30           | 19 of 20  | 25, 27; 93                         |
+---------+--------------------+-----------+------------------------------------+
| 26      | 28 of 30           | 17 of 20  | 16, 17; 94, 99, 100                |
+---------+--------------------+-----------+------------------------------------+
| 27      | 25 of 30 (fail)    | 18 of 20  | 2, 7, 23, 25, 27; 92, 99           |
+---------+--------------------+-----------+------------------------------------+
| 28      | 28 of 30           | 18 of 20  | 14, 24; 95, 99                     |
+---------+--------------------+-----------+------------------------------------+
| 29      | 27 of 30           | 19 of 20  | 11, 20, 28; 92                     |
+---------+--------------------+-----------+------------------------------------+

Seed 12's mutant 11 (the egress port reset without its first stage) changes
no output under resets of at least four cycles, which ``make mutant-proofs``
proves by k-induction. The same target proves that a scale start asking for
a prefetch always finds a slot in bank 1 while the width is at most the
height, which answers seed 19's control mutant 102. Seven more survivors
fail a checker of the RAM pins that needs state beyond one RAM (``make
ram-access-check``), which the sign-off bench cannot bind. Seed 12's mutant
15 and seed 19's mutant 29 differ only if a pass command finds a bank with
work left, which the lane checker asserts never happens at four lanes. The
reasons for these and the others are in ``runs/mutants_control.rst``.

7.4 Own checks
--------------

The project's own checks cover what the sign-off command does not measure.
Each was seen to fail on a bad input, as listed below.

+--------------------------------+--------------------------------------------------------+
| Check                          | Seen to fail on                                        |
+================================+========================================================+
| ``scripts/check_floorplan.py`` | a panel RAM moved 1 um off the north edge, a column    |
|                                | RAM not mirrored, a cell in a halo, a broken chain, a  |
|                                | signal wire on M8, a settings file with M8 as the top  |
|                                | routing layer, a missing database, ``in_valid`` moved  |
|                                | three tracks along its edge, ``clk`` on M7, a missing  |
|                                | pin file                                               |
+--------------------------------+--------------------------------------------------------+
| ``scripts/scan_shift_sim.py``  | two chain entries swapped, a netlist with an open      |
|                                | chain                                                  |
+--------------------------------+--------------------------------------------------------+
| ``flow/check.tcl``             | an SDC naming a missing port, missing output delays,   |
|                                | a RAM off grid and in another's halo, an open supply   |
|                                | pin, deleted M8 straps                                 |
+--------------------------------+--------------------------------------------------------+
| ``model/gen_cases.py --check`` | a changed and a missing case file                      |
+--------------------------------+--------------------------------------------------------+
| ``scripts/four_state_sim.py``  | a netlist whose ``status_error`` register has its      |
|                                | reset input tied to the inactive level (unknown from   |
|                                | E1), a missing netlist                                 |
+--------------------------------+--------------------------------------------------------+
| ``scripts/check_clocks.tcl``   | a leaf clock buffer swapped to HB1xp67 (skew, with the |
|                                | latest arrival on its net), 1,278 flip-flops moved off |
|                                | their clock gates (gated share 74.6%), a missing       |
|                                | database                                               |
+--------------------------------+--------------------------------------------------------+
| unit tests of the FMA and the  | a corrupted expected result, and for the FMA a valid   |
| reciprocal                     | chain that skips a stage                               |
+--------------------------------+--------------------------------------------------------+
| reciprocal vectors and sweep   | an RTL copy that takes digit 13 when its trial         |
| (``make unit``)                | subtraction is negative (11,276 and 917,501 errors)    |
+--------------------------------+--------------------------------------------------------+
| ``tests/formal/`` (``make      | the same RTL copy (the bounded search finds a          |
| reciprocal-equiv``)            | counterexample)                                        |
+--------------------------------+--------------------------------------------------------+
| ``make lane-four-equiv``       | the same proof at two lanes, where a panel start now   |
| (four lanes, against the RTL   | also clears the pair register of the column-0 load     |
| of commit 8a1910c)             | candidates (1 of 18,990 points unproven)               |
+--------------------------------+--------------------------------------------------------+
| ``scripts/constant_registers`` | bit 200 of the FMA's stage-2 input claimed constant    |
| ``.py``                        | (the solver finds a counterexample)                    |
+--------------------------------+--------------------------------------------------------+
| ``scripts/vt_mix.py --check``  | a database with every RVT cell made LVT (RVT 0%), one  |
|                                | with every second RVT cell made SLVT (SLVT 46.2%), a   |
|                                | missing database                                       |
+--------------------------------+--------------------------------------------------------+
| ``tb/lu_broadcast_check.sv``   | an RTL copy whose sequencer also loads the broadcast   |
| (``make bound-checks``)        | register while a pass starts (12 of 12 runs fail)      |
+--------------------------------+--------------------------------------------------------+
| ``tb/lu_sequencer_check.sv``   | an RTL copy whose sequencer holds the reciprocal 12    |
| (``make bound-checks``)        | cycles before its broadcast (turnaround 27 cycles, 12  |
|                                | of 12 runs fail), one whose update passes wait for the |
|                                | lanes to drain (idle cycle, the 8 runs with 256-row    |
|                                | panels fail), a build without its bind (12 of 12 runs  |
|                                | fail)                                                  |
+--------------------------------+--------------------------------------------------------+
| ``tb/lu_lane_check.sv``        | an RTL copy whose FMA starts one cycle behind the      |
| (``make bound-checks``)        | lane's tag (12 of 12 runs fail)                        |
+--------------------------------+--------------------------------------------------------+
| ``tb/lu_ram_access_check.sv``  | a build without its bind (12 of 12 runs fail); seven   |
| (``make ram-access-check``)    | mutants of other draws (``runs/mutants_control.rst``)  |
+--------------------------------+--------------------------------------------------------+
| ``scripts/check_liberty.tcl``  | an SS model with one setup arc raised by 30 ps, a      |
|                                | missing and an unreadable Liberty file                 |
+--------------------------------+--------------------------------------------------------+
| ``scripts/rtl_lockstep.py``    | a netlist whose lane-0 FMA stage-5 clock gate is       |
| (``make check-rtl-lockstep``)  | enabled by ``valid[3]`` instead of ``valid[4]``        |
|                                | (outputs and RAM accesses differ), a missing netlist   |
+--------------------------------+--------------------------------------------------------+

The patched RTL copies of the bound checkers are kept as patches in
``tests/faults/``. ``make check-fault-bound-checks``, part of ``make
check-own-faults``, applies each to a copy of ``rtl/`` and requires the
expected failure.

On the routed design of the first pass (``runs/routing_and_signoff.rst``)
the four-state run found no control output unknown from E1 to E100 on the
final netlist and the RTL, after it had found ``out_last`` unknown on the
RTL before commit 6891464; the scan shift simulation shifted all eight
chains of the final netlist; sign-off's gate simulation passed all runs on
the synthesised and the final netlist from three random starts and from all
ones. The clock check failed its insertion limit at SS (354.9 ps) and its
skew limit at every corner (88.3, 72.2 and 63.4 ps at SS, TT and FF), with
90.0% of flip-flops behind clock gates. On run c1 (``runs/closure.rst``)
every own check passed on the leakage ECO's database and netlist: clock
insertion 267.2 ps at SS and skew 35.8, 26.9 and 25.0 ps at SS, TT and FF,
90.1% gated; all eight chains shift; no control output unknown; the FMA's
constant bits proved; RVT 83.4% and SLVT 0.6% of standard cells. On run c4
(``runs/release.rst``) every own check passed again: clock insertion 262.0
ps at SS and skew 35.6, 30.1 and 29.1 ps at SS, TT and FF, 89.9% gated; all
eight chains shift; no control output unknown; the constant bits proved; RVT
82.5% and SLVT 0.8%. At commit 6d7e99c the lockstep run of both final netlists
against the RTL (``scripts/rtl_lockstep.py``), which stands in for the
sign-off command's rtl check (a 'tool:' row, ``runs/release.rst`` section
4), found no difference in 400,274 compared cycles over every case with
three seeds.
