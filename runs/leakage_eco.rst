.. ===========================================================================
.. leakage_eco.rst: leakage ECO of run c1
.. ===========================================================================

==========================
Run record: leakage ECO c1
==========================

``make eco`` (``eco/eco.mk``, 4 threads) on ``build/flow/final.odb`` of run
c1 (``runs/closure.rst``), with its SPEF. Setup margin 1 ps, hold margin
6 ps (specification section 6.5). Clock buffers, clock gates, cells on clock
nets and flip-flops keep their masters.

Swaps chosen in the session with SS and FF (``eco/leakage.tcl``, 6 min
9 s)::

    eco: swapped SL to R: 7348
    eco: swapped SL to L: 558
    eco: swapped L to R: 3844
    eco: after: setup_ss 1.01, hold_ff 7.23
    eco: 11750 swaps written to build/eco/swaps.func.tsv (368 s)

Each mode at each corner in a session of its own (``eco/check.tcl``), round
1; no swap was put back::

    eco check func ss: before: setup_ss 91.88, hold_ss 14.82
    eco check func ss: after:  setup_ss 1.01, hold_ss 24.54
    eco check func tt: after:  setup_tt 299.47, hold_tt 14.56
    eco check func ff: after:  setup_ff 407.67, hold_ff 6.93
    eco check shift ss: after:  setup_ss 6846.04, hold_ss 24.54
    eco check shift tt: after:  setup_tt 7049.47, hold_tt 14.56
    eco check shift ff: after:  setup_ff 7157.67, hold_ff 6.93

Vt mix (``scripts/vt_mix.py``; per unit in ``leakage_eco/vt_mix.*.txt``):

+----------------+---------+--------+--------+-------+--------+--------+
| Database       | Cells   | LVT    | RVT    | SLVT  | RVT %  | SLVT % |
+================+=========+========+========+=======+========+========+
| closure, final | 62,222  | 13,237 | 40,700 | 8,285 | 65.4   | 13.3   |
+----------------+---------+--------+--------+-------+--------+--------+
| after the ECO  | 62,222  | 9,951  | 51,892 | 379   | 83.4   | 0.6    |
+----------------+---------+--------+--------+-------+--------+--------+

The 379 SLVT cells left are the clock tree's (350) and 29 cells on paths
without room for a slower flavour.

Leakage (``eco/power.tcl``: ``report_power`` with the kit's SS and TT
libraries, default activity, no parasitics; the RAMs have a typical view
only, so their 1.031 mW is the same at both corners; in
``leakage_eco/leakage.*.rpt``):

+----------------+-----------+-----------+
| Database       | SS, mW    | TT, mW    |
+================+===========+===========+
| closure, final | 1.8501    | 1.1424    |
+----------------+-----------+-----------+
| after the ECO  | 1.3987    | 1.0698    |
+----------------+-----------+-----------+

The standard cells' share at SS fell from 0.819 to 0.368 mW (-55%). The
flip-flops (all LVT, kept for the clock tree) and the RAMs now hold most of
what is left.

Sign-off of the ECO
===================

``signoff run signoff/aoraki_lu_eco.toml -j 8 --record`` on
``build/eco/final.odb`` and ``final.gds`` (the lines are in
``runs/closure_signoff/verdict_eco.txt``)::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        36 of 36 items passed, 160 s
    PASS  frozen       26 of 26 items passed, 235 s
    OPEN  rtl          5 of 6 items passed, 799 s
    SIGNOFF OPEN aoraki_lu_eco (not signed off): 28 passed; open: rtl, electrical; not applicable: antenna, levels, faults, record

Setup at SS +1.0 ps and hold +6.9 ps (sign-off figures), power 61.2 mW
against 62.1 mW before. Slew: 17, 14 and 26 pins over 0.32 ns at SS, TT and
FF, against 19, 14 and 32 on the closure's database, the worst pins the
same. ``[frozen]`` kept logic, placement, pins, pin order, outline, ports,
clock tree and every wire layer from V0 to V9.

Liberty models against flat timing
==================================

``scripts/check_liberty.tcl`` on the views written from the ECO's database
(``make views``: one session per corner), against flat timing of the views'
netlist and SPEF, one corner a session; the result text is in
``leakage_eco/check_liberty.txt``::

    check_liberty: PASS (7644 figures within 2.0 ps)

The ``driver_*`` rows, with a BUFx4 on each input, are information: they
show the model's limits for a driven input (up to 15.5 ps at SS on
``in_data``), which the integration notes (section 7) state.
