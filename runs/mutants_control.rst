.. ===========================================================================
.. mutants_control.rst: control, reset and schedule mutant survivors
.. ===========================================================================

========================================================
Run record: control, reset and schedule mutant survivors
========================================================

1. Scope
========

The survivors of the sign-off mutant draws (default draw and seeds 11 to
16) that change a reset, the schedule or a clock edge were each simulated
against every bench run, with the pins of all eight RAM macros and the top
ports traced in every cycle and compared with the run without a mutant.
Most of them change no pin and no port in any run. Five kinds of answer are
used below: a new case of the sign-off bench, assertions in the RAM models,
a checker of the RAM pins that runs outside the sign-off bench, a proof, and
a written reason. The first two count in sign-off.

2. Sign-off bench
=================

A panel dropped at its last data beat leaves the sequencer in the load
phase, which returns to idle on the drop. Seed 12's mutant 109 holds the
panel-loaded flag high, so the sequencer moves on to the pivot search and
factors the dropped panel whenever the input stalls after that beat. The
case ``malformed_drops`` (``model/gen_cases.py``) is ``malformed`` followed
by 200 one-column panels dropped at their last data beat, and it replaces
``malformed`` in the run with seed 3, so every packet of that run still
runs::

    109,control,caught,"test=malformed_drops,seed=3", ... panel_complete inverted ... u_ingress.panel_loaded
    ERROR cycle 2767: output beat 80 (beat 1 of its result): got 3a00460a3f800000bc94bf14be2a4bcf ...
    ERROR cycle 2806: out_valid high with no result due

The run takes 0.08 s and passes without a mutant. With it, ``signoff run
... --only design,bench`` passes design (14 of 14) and bench (15 of 15), and
``--only bench,gatesim`` passes gatesim on ``build/flow/1_synth.v`` and the
final netlist (24 of 24).

3. RAM model assertions
=======================

The simulation models of the panel RAM (``sim/fakeram_256x128.sv``) and the
column RAM (``sim/fakeregfile_64x64.sv``) assert the rules that one RAM's
own pins can judge. The models are the ``[[macro]]`` models of the sign-off
configurations and are instantiated by the RAM wrappers, so the assertions
run in every bench, mutant and gate-level run, and a failed one ends the run
with ``$error``. The function of both models is unchanged. The rules are
listed in the following table.

+------+------------+------------------------------------------------+---------------+
| Rule | Model      | Asserts                                        | Specification |
+======+============+================================================+===============+
| M1   | column RAM | no slot is read and written in the same cycle  | 3.2           |
+------+------------+------------------------------------------------+---------------+
| M2   | panel RAM  | no word is read again before another access of | 3.3, step 2   |
|      |            | the RAM has followed its read                  |               |
+------+------------+------------------------------------------------+---------------+
| M3   | column RAM | every write mask selects exactly one column    | 3.2           |
|      |            | half, bits 31:0 or bits 63:32                  |               |
+------+------------+------------------------------------------------+---------------+

M1 follows from the rule that a read of a slot with its write in flight is
a design error, and M2 from one panel word read serving four slots. M2 also
covers a read of the same word after idle cycles, because the default
draw's mutant 107 reads each prefetch word again one idle cycle after its
first read, which a rule on the next cycle alone does not see.

A model judges its pins only after four idle cycles, which every reset
gives, because the gate-level runs start from random states and from all
ones and the design's state is undefined before its first reset. The two
column RAM ports record their pins at their own clock edges and are
compared when the edges come at the same time, so the order in which a
netlist's clock buffers deliver them does not matter.

On the RTL the 12 runs pass from a zero start, from four random starts
(``+verilator+rand+reset+2``, seeds 1 to 4) and from all ones. A small
testbench that drives the models directly saw each rule fail once on a bad
input and none fail before the four idle cycles. ``signoff run ... --only
design,bench,macros,gatesim`` passes design (14 of 14), bench (15 of 15),
macros (11 of 11) and gatesim (24 of 24, on ``build/flow/1_synth.v`` and
``build/flow/final.v`` of the release 2.0 layout).

The assertions catch the mutants below in the sign-off draws.

+-------+--------+-----------------------------------------------+------+--------------------+
| Draw  | Mutant | Change                                        | Rule | First failing run  |
+=======+========+===============================================+======+====================+
| dflt  | 107    | panel-word valid clear inverted               | M2   | malformed          |
+-------+--------+-----------------------------------------------+------+--------------------+
| 12    | 97     | ``need_read`` always set                      | M2   | malformed          |
+-------+--------+-----------------------------------------------+------+--------------------+
| 14    | 108    | scale read no longer waits for the prefetch   | M1   | special            |
+-------+--------+-----------------------------------------------+------+--------------------+
| 15    | 27     | ``need_read`` always set                      | M2   | malformed          |
+-------+--------+-----------------------------------------------+------+--------------------+
| 16    | 104    | ``!panel_a_valid`` stuck at 1                 | M2   | malformed          |
+-------+--------+-----------------------------------------------+------+--------------------+

Sample messages::

    %Error: fakeram_256x128.sv:63: Assertion failed in aoraki_lu_tb.dut.u_bank[2].u_panel.u_macro:
        panel RAM word 0 read again with no access since its last read
    %Error: fakeregfile_64x64.sv:107: Assertion failed in aoraki_lu_tb.dut.u_bank[1].u_column.u_macro.collision:
        column RAM slot 4 read and written in the same cycle

M3 caught no drawn mutant.

4. RAM access checker
=====================

``tb/lu_ram_access_check.sv`` records the pins of every panel and column RAM
model and judges the rules that need more than one RAM's pins: the reset,
the unload phase or the other banks. ``make ram-access-check``
(then ``tb/run_ram_access_check.sh``; now ``tb/run_bound_checks.sh
--checker tb/lu_ram_access_check.sv``, which adds the four seeded cases
without stalls) builds the testbench with it on the RTL and runs every run
of ``design.json``. The build includes the RAM models, so M1
to M3 are judged there as well. All 12 runs pass. The checker binds into
the macro models and the top, and the sign-off design check rejects a bench
with a bind ("3 places where the bench reaches inside the design"), so it is
not part of the sign-off bench and its kills do not count in the draws.

The rules are listed in the following table.

+------+-------------------------------------------------------------------+
| Rule | Asserts                                                           |
+======+===================================================================+
| R1   | the unload reads width x ceil(ceil(height / 4) / 4) words in each |
|      | bank, taken from the result's header beat                         |
+------+-------------------------------------------------------------------+
| R2   | no RAM is accessed while the units are held in reset              |
+------+-------------------------------------------------------------------+
| R3   | update pass k + 1 starts no sooner than min(16, issues + 12)      |
|      | cycles after pass k in each bank                                  |
+------+-------------------------------------------------------------------+
| R4   | every bank starts a pass in the same cycle, a bank that issues    |
|      | the previous pass's last slot one cycle later                     |
+------+-------------------------------------------------------------------+
| R5   | after a pass of 20 issues or more, the next pass follows with no  |
|      | idle issue cycle, panel write stalls excepted                     |
+------+-------------------------------------------------------------------+

Each mutant's bench was rebuilt from its draw's ``mutated.v`` with the
checker added and run with the draw's arguments. The checker catches the
mutants below, none of which fails a sign-off run.

+-------+--------+-----------------------------------------------+------+--------------------+
| Draw  | Mutant | Change                                        | Rule | First failing run  |
+=======+========+===============================================+======+====================+
| 11    | 23     | pass timer cleared to 2                       | R3   | shapes             |
+-------+--------+-----------------------------------------------+------+--------------------+
| 11    | 28     | ``reads_left[0]`` stuck at 1                  | R1   | workload           |
+-------+--------+-----------------------------------------------+------+--------------------+
| 12    | 93     | ``store_valid`` reset to 1                    | R2   | workload           |
+-------+--------+-----------------------------------------------+------+--------------------+
| 13    | 101    | ``phase == SCALE`` stuck at 1 in ``pass_go``  | R3   | shapes             |
+-------+--------+-----------------------------------------------+------+--------------------+
| 14    | 24     | ``scale_in_flight`` on every op0              | R5   | workload           |
+-------+--------+-----------------------------------------------+------+--------------------+
| 14    | 106    | ``cmd_pass`` stuck at 0 in ``start_pending``  | R4   | workload           |
+-------+--------+-----------------------------------------------+------+--------------------+
| 16    | 14     | ``words_per_column[4]`` stuck at 1            | R1   | shapes             |
+-------+--------+-----------------------------------------------+------+--------------------+

Sample messages::

    ram access check: bank 1 pass 1 started 15 cycles after pass 0 of 4 issues
    ram access check: bank 0 panel RAM read 258 times in the unload, expected 256
    ram access check: bank 2 RAM accessed while the units are held in reset
    ram access check: bank 0 started pass 1 1 cycles after another bank, idle in between

Seed 13's mutant 101 is also caught in sign-off, by a data error in
``shapes_pivot_ties`` with seed 1.

5. Proof
========

``make mutant-proofs`` proves by k-induction (``tests/formal/port_reset.sby``,
sby with yices, 8 s) that, once the pin has been low for two edges and with
every reset at least 4 cycles long, ``port_reset`` equals ``!rst_n ||
reset_core``. The first retiming stage is then redundant in the port reset,
which covers seed 12's mutant 11 (``reset_pin`` stuck at 0 in ``!rst_n ||
reset_pin``). The RTL is read whole, and everything outside the cone of the
property is removed before the proof. With the assumption relaxed to resets
of one cycle or more, the same proof fails at step 4.

6. Mutants left
===============

The mutants below change no RAM pin and no port in any of the 12 runs. The
reasons are arguments from the RTL and are not proved.

+-------+--------+-------------------------------------------------------------------------+
| Draw  | Mutant | Reason                                                                  |
+=======+========+=========================================================================+
| dflt  | 92     | the last column's scale start has cleared the panel-word valid flag     |
|       |        | before the unload, and no pass issues before the next panel start       |
+-------+--------+-------------------------------------------------------------------------+
| dflt  | 97     | the broadcast register is freed at the pass start instead of two cycles |
|       |        | later, and nothing fills it before the pass's first result              |
+-------+--------+-------------------------------------------------------------------------+
| 11    | 99     | the scale column is reloaded at every scale issue, but ``column``       |
|       |        | changes only at a pass start, after the bank's last scale issue         |
+-------+--------+-------------------------------------------------------------------------+
| 11    | 101,   | the reciprocal finishes only while the middle register is empty, so     |
|       | 105    | ``take_r`` is high with ``recip_done`` and ``r_ready`` is never used    |
+-------+--------+-------------------------------------------------------------------------+
| 11    | 102    | a stale ``u_arm`` pulse reaches the permutation table only while it is  |
| 13    | 106    | held in reset, and so does a stale reciprocal ``done``; both need a     |
|       |        | reset of one cycle                                                      |
+-------+--------+-------------------------------------------------------------------------+
| 11    | 100    | the FMA's valid chain only enables its stage clock gates; a stage       |
| 12    | 18     | loaded by a stale valid bit holds no operation that the lane reads, as  |
| 13    | 27     | the lane takes the result only with its own tag ``t9``; a k-induction   |
|       |        | miter of two FMAs did not finish its base case at depth 20 in 20 min    |
+-------+--------+-------------------------------------------------------------------------+
| 12    | 14     | the last pass's wait for the scale writes never binds, since pass 0     |
|       |        | lasts longer than the write latency                                     |
+-------+--------+-------------------------------------------------------------------------+
| 12    | 15     | differs only for a slot issued in the cycle of the next pass command,   |
|       |        | which no bank meets with work left at four lanes (section 9.3)          |
+-------+--------+-------------------------------------------------------------------------+
| 12    | 108    | a prefetch read always reaches the pins, so ``stage1_prefetch`` implies |
|       |        | ``stage1_read``                                                         |
+-------+--------+-------------------------------------------------------------------------+
| 13    | 12     | clock edge: the column RAM writes on the falling edge, half a cycle     |
|       |        | early; no slot is read in the cycle of its write (M1), so every read    |
|       |        | returns the same word and zero-delay simulation cannot tell             |
+-------+--------+-------------------------------------------------------------------------+
| 13    | 107    | at four lanes a pass command never meets a bank with work left, so      |
| 15    | 107    | the latched pass number and last flag are never used                    |
+-------+--------+-------------------------------------------------------------------------+
| 14    | 16     | an invalid operation in stage 2 always has kind 0, so its valid bit     |
|       |        | is redundant in ``hold2``                                               |
+-------+--------+-------------------------------------------------------------------------+
| 15    | 109    | ``t9.multiplier`` is set only on a valid update operation, so the rest  |
|       |        | of the multiplier gate's enable term is redundant                       |
+-------+--------+-------------------------------------------------------------------------+
| 13    | 21,    | not analysed beyond the unchanged pins and ports                        |
|       | 98     |                                                                         |
| 15    | 25     |                                                                         |
+-------+--------+-------------------------------------------------------------------------+

7. Draws
========

The draws whose survivors the RAM model assertions should catch were run
again with ``--only mutants`` on the working tree, into
``/var/cache/aoraki-lu/s20/m3_draw_N``. The counts before are those of the
previous runs, without the assertions. The counts are given in the
following table.

+---------+---------------+---------------+-------------------------------------------+
| Draw    | All           | Control       | Survivors after                           |
|         | before, after | before, after |                                           |
+=========+===============+===============+===========================================+
| default | 29, 29 of 30  | 17, 18 of 20  | all 1; control 92, 97                     |
+---------+---------------+---------------+-------------------------------------------+
| 12      | 25, 26 of 30  | 17, 18 of 20  | all 11, 14, 15, 18; control 93, 108       |
+---------+---------------+---------------+-------------------------------------------+
| 14      | 27, 27 of 30  | 18, 19 of 20  | all 16, 17, 24; control 106               |
+---------+---------------+---------------+-------------------------------------------+
| 15      | 27, 28 of 30  | 18, 18 of 20  | all 25, 29; control 107, 109              |
+---------+---------------+---------------+-------------------------------------------+
| 16      | 29, 29 of 30  | 18, 19 of 20  | all 14; control 98                        |
+---------+---------------+---------------+-------------------------------------------+

Every change in the table is a kill by M1 or M2 (section 3) except seed
12's mutant 22, which a data error in ``config_after_bank_pivots`` with
seed 4 now catches, after that case was regenerated between the two runs.
Seeds 11 (27 of 30, control 15 of 20) and 13 (27 of 30, control 17 of 20)
were not run again, because none of their survivors broke the checker's
former column collision or repeated read rule. M3 was not tried on them.
The all draw of seed 12 now meets its bar of 26 of 30, and every draw
meets its bars.

8. Findings
===========

The sign-off design check counts a bind into the RAM models or the top as
reaching inside the design, so a schedule check across the RAMs cannot be
part of the sign-off bench. The rules of one RAM's own pins are asserted in
the RAM models instead and count. The rules that need the reset, the
unload phase or the other banks (R1 to R5) stay in ``make
ram-access-check``, and their 7 kills in section 4 do not count. The bench
already has the maximum of 12 runs, so a new case can only extend a case
that already runs.

The interface bound N(h, w) fails for two-column panels of heights 17 to
24, 33 to 36 and 49 to 52 on the RTL, by 0.3 to 1.4 cycles (17 x 2: 103
cycles against 101.58, 49 x 2: 159 against 158.70). No bench case has these
shapes. A random start state (``+verilator+rand+reset+2``) is honoured by
the sign-off build, but it catches none of the reset mutants above.

9. Seed 19 and seed 12's mutant 15
==================================

Seed 19's draw on the previous commit caught 24 of 30 and 17 of 20 in
control logic, two short of the all bar. The same draw on this tree, with
the sequencer's unload read-ahead, has the same six survivors of the all
draw. Its control mutants are numbered 98, 102 and 107 instead of 99, 103
and 108, with unchanged lines. Two survivors change results and now fail a
bench run, one is proved unobservable, and the others have written reasons.
Seed 12's mutant 15 has a written reason, backed by a new checker assertion.

9.1 Sign-off bench
------------------

Mutant 17 holds bit 2 of the slot at 0 in the logical row that lane 1 gives
its column-0 candidates (``rtl/lu_lane.sv:1217``). A column-0 pivot in row
17, 21, 25 or 29 is then reported as logical row m = 1, 5, 9 or 13, and
the permutation table records row 0 as logical row m instead of keeping it
as a displaced row. Column m then names row 0 if it has a zero pivot, and a
tie reads row 0's logical index wrongly. The random panels seldom take the
column-0 pivot from these four rows, and never with a zero pivot or a tie
in the matching column.

Mutant 30 inverts bit 0 of the table's displaced entry 13 at every table
update that does not write it (``rtl/lu_permute.sv:63``). The entry holds
the row that step 13 moved to a logical row of 16 or more. It only gives
that row's logical index to the pivot search of columns 14 and 15, where it
decides ties alone. After step 14 the entry names row 12, so row 13 reads
as logical row 13 in column 15 and beats a row of lower logical index. No
case tied a displaced row two steps after its displacement.

Two case functions of ``model/gen_cases.py`` are appended to
``malformed_drops`` (run with seed 3), which grows from 717 to 2,537 input
beats:

* ``slot_pivots``: 14 panels of 32 or 48 rows whose column-0 pivot is in
  row 16 + m or 32 + m (m = 1 to 7, slots 4, 5, 8 and 9 of every lane),
  followed by a zero pivot in column m. The trailer must name row m.
* ``displaced_ties``: 14 panels of 32 rows. Column t (0 to 13) takes its
  pivot from row 31, column t + 1 from row t + 1, and column t + 2 ties rows
  t and 30, which row 30 must win. Every displaced entry from 0 to 13 thus
  decides a tie after one later exchange.

Pivot rows are zero right of their column, so no update changes a tied key,
and the generator checks each permutation against the reference model. The
run takes 0.58 s (46,458 cycles) instead of 0.09 s, and ``signoff run ...
--only bench`` passes 15 of 15 items (10.0 s of RTL simulation). Both
mutants, applied by hand to copies of ``rtl/``, fail the run::

    17: ERROR cycle 4542: output beat 112 (beat 17 of its result): got 00000000000000000000000000000011 last 0,
        expected 00000000000000000000000000000111 last 0
    30: ERROR cycle 46352: output beat 1936 (beat 124 of its result): got 360c57a000000000458a5d9a00000000 last 0,
        expected b60c57a000000000bf80000000000000 last 0

Mutant 17's first error is the trailer of the panel with its pivot in row
17 (row 0 named for column 1 instead of row 1). Mutant 30's is column 15 of
the last panel.

9.2 Proof
---------

Mutant 102 (``rtl/lu_lane.sv:455``) drops ``slots != 0`` from the prefetch
request of row bank 1. It differs only at a scale start that asks for the
next column's prefetch in a panel with no row in bank 1, that is of height
1. Only a column before the last asks for it, so the panel would need two
columns, and the ingress stores no size whose width exceeds its height.
``tests/formal/scale_prefetch.sby`` (sby with yices, k-induction over 8
cycles with ``multiclock on``, 7 s) proves from the first reset on that
every scale start with ``scale_prefetch`` set finds bank 1 with a slot.
The RTL is read whole. The lanes, the pivot reduction, the reciprocal and
the permutation table are cut at their outputs to the sequencer, so their
values are free, and the inductive invariants relate the stored size, the
column, the ingress state and the egress registers. With an ingress that
accepts a width above the height, the proof fails in its base case at step
5. ``make mutant-proofs`` does not run it yet.

9.3 Written reasons
-------------------

At four lanes a pass command never finds a bank with work left or waiting
for the reciprocal. A pass starts only when every bank has at most one
operation left, and the bank issues that operation in the same cycle: a
scale issue then meets no prefetch write (``prefetch_done``) and no
reciprocal wait (the reciprocal has reached every lane before the multiplier
enters the broadcast register), and an update pass after pass 0 starts at
least 16 cycles after pass 0, while the scale pass's last panel write comes
at most 10 cycles after pass 0 starts. ``tb/lu_lane_check.sv`` now
asserts this for bank 0 of every lane. The runs of ``make bound-checks``
pass 16 of 16 with it, and 9 of 12 runs fail when ``bank_ready`` admits
three operations left. The reasons below use it for mutants 29 and 15. They are
arguments from the RTL and are not proved.

+-------+--------+-------------------------------------------------------------------------+
| Draw  | Mutant | Reason                                                                  |
+=======+========+=========================================================================+
| 19    | 7      | ``done`` is high in reset and in the first cycle after it, and the      |
|       |        | sequencer takes it as a reciprocal: it loads the broadcast register and |
|       |        | pulses ``b_load_r``, which sets ``b_is_r`` and loads b in every lane.   |
|       |        | No operation issues before a panel start, which clears the middle       |
|       |        | state, ``b_load_r`` and ``b_is_r``, and b and the broadcast register    |
|       |        | are written again before any operation reads them                       |
+-------+--------+-------------------------------------------------------------------------+
| 19    | 20     | lane 0's ``bank_loaded`` is never cleared, so the broadcast register is |
|       |        | freed once lanes 1 to 3 have copied it. Every lane copies it at most 3  |
|       |        | cycles after the pass command, and the next value, the next pass's      |
|       |        | multiplier, arrives at least 9 cycles after a copy. With the mutant,    |
|       |        | ``tb/run_bound_checks.sh`` passes all 12 runs, hand-over check included |
+-------+--------+-------------------------------------------------------------------------+
| 19    | 29     | ``latched_k`` is loaded in the wrong cycles, but it is read only while  |
|       |        | ``start_latched`` is set, after a pass command that found work left     |
+-------+--------+-------------------------------------------------------------------------+
| 19    | 31     | the sticky bit of a clamped product is lost. A clamped product lies     |
|       |        | below a quarter of the addend's last-place unit on either side, so the  |
|       |        | sum rounds to the addend either way: a subtraction gives the addend     |
|       |        | less one unit of window bit 0, rounded up, instead of the exact addend. |
|       |        | The FMA and its mutated copy agreed on 6,000,000 random operand sets    |
|       |        | (shift -40 to 5, and products just below the window at addend exponents |
|       |        | 1, 2, 253 and 254), where a copy whose sign ignores the clamp differed  |
|       |        | at once. A k-induction miter failed its step without invariants, and    |
|       |        | its base case did not get past 6 cycles in 25 min                       |
+-------+--------+-------------------------------------------------------------------------+
| 19    | 98     | the list is armed once more in a column's last pass, for a pass j that  |
|       |        | does not exist. Its rows lie between logical rows j + 1 and j - 1, so   |
|       |        | it stays empty. The next column's scale start arms it again at least 3  |
|       |        | cycles before that column's first pass can start, which waits for the   |
|       |        | multiplier from the prefetch                                            |
+-------+--------+-------------------------------------------------------------------------+
| 19    | 107    | ``panel_a_word`` is also loaded at a pass command and at a pass start   |
|       |        | without a read. An issue without a read loads the same word. A pass     |
|       |        | start without an issue comes in a bank with no operation in pass k,     |
|       |        | whose later passes have higher k, or in pass 0 behind a panel write,    |
|       |        | where the scale start has cleared the valid flag and the read is made   |
+-------+--------+-------------------------------------------------------------------------+
| 12    | 15     | ``active_last`` takes ``latched_last``, which every pass command loads  |
|       |        | with that pass's flag, and differs only in the cycle of a pass command  |
|       |        | that found work left                                                    |
+-------+--------+-------------------------------------------------------------------------+

9.4 Draws
---------

Both draws were run with ``--only mutants -j 2`` on the final bench, with
the configuration of commit 331ed10, into ``build/mutants_work/seed19`` and
``build/mutants_work/seed12``. The following table gives the counts before
(this tree, old cases) and after.

+------+---------------+---------------+---------------------------------------------+
| Draw | All           | Control       | Survivors after                             |
|      | before, after | before, after |                                             |
+======+===============+===============+=============================================+
| 19   | 24, 26 of 30  | 17, 17 of 20  | all 7, 20, 29, 31; control 98, 102, 107     |
+------+---------------+---------------+---------------------------------------------+
| 12   | 26, 26 of 30  | 18, 18 of 20  | all 11, 14, 15, 18; control 93, 108         |
+------+---------------+---------------+---------------------------------------------+

Sample lines::

    17,all,caught,"test=malformed_drops,seed=3","rtl/lu_lane.sv:1214: g_lane[1].u_lane.g_bank[0].store_slot[2] stuck at 0 ...
    30,all,caught,"test=malformed_drops,seed=3","rtl/lu_permute.sv:63: bit 0 of 'displaced_row[i]' inverted ...
    note: all: 86.7% by the design's own bench alone, which is what binds at a release

Seed 19 now meets both bars (26 of 30, 17 of 20) and seed 12 still does.
The sign-off command still counts mutant 102 as a survivor, since its own
proof does not decide it, and mutant 15 of seed 12 remains one.

9.5 Findings
------------

Neither the argument nor the simulation finds a result that mutant 31
changes, so no case was built for it, and it is not proved. Mutants 15 and
29 rest on the pass-command assertion, which is checked in simulation only.
A proof needs invariants over every lane's pipeline and was not attempted.
The proof of section 9.2 and the new assertion were each seen to fail once
by hand, and ``make check-own-faults`` does not repeat that yet.
