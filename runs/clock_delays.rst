Clock delays after the post-route repair (fifth layout)
=======================================================

The fifth layout (record_port_charge.rst) ended its post-route stage 0.262 ns short of setup
on 30 endpoints, and the kit-update ECO built on it 0.379 ns short. Both stages had run out
of sizing moves. This record covers the closure that followed, on the same placement and
routing: a clock-delay stage in the frozen flow (``flow/skew.tcl``, commit 1ca9177) and
two changes to the ECO's repair stage (``eco/repair.tcl``, commits 1ca9177 and 9ac06ca).
The RTL did not change.

Cause
-----

A timing session on the post-route database, with the stage's own extraction, listed every
endpoint under 0.15 ns of setup slack with the slack at its register's outputs and the hold
slack at its D pin. All 30 failing endpoints (the prediction's sums, the innovation's gap
deviation, ``u_issue`` pool entries, ``wb_cov`` and ``rec_ready``) had at least 0.5 ns of
setup slack at their outputs and 0.27 ns of hold slack, so their capture clocks could come
later. The path into ``rec_ready`` also ran through a ``sg13g2_nand4_1`` with 38 fF of load
and a ``sg13g2_a21oi_2`` with 71 fF (0.62 and 0.71 ns), neither of which has a larger size
in the kit::

    u_intake.level_count[0][41]$_SDFFCE_PN0P_/Q (sg13g2_sdfrbpq_2)  0.466
    _237019_/Y (sg13g2_nand4_1)                                     0.623
    _237023_/Y (sg13g2_a21oi_2)                                     0.714

On the updated kit that path lost another 0.33 ns, and the ECO's hold miss on ``rec_valid``
came from the port reference. Sign-off counts input delays from each corner's own mean
clock arrival, one corner a session, and at the fast corner that reference lay at 0.8724 ns
against 0.9365 ns in the flow's session, where both corners are loaded. So
``rec_valid`` to ``port_valid`` kept 0.011 ns of hold in the flow and missed by 0.053 ns at
sign-off.

Fix
---

The frozen flow gained a stage after the post-route repair (specification, Clock delays
after routing). In up to three rounds each failing capture register gets a ``sg13g2_buf_4``
between its clock net and its clock pin, screened for 0.4 ns of setup slack at its outputs,
0.2 ns of hold slack at its D pin and, for a port register, an arrival at most 0.3 ns after
the mean. Paths still short of 0.1 ns then get a buffer after each output over 0.5 ns of
slew. A first version kept port registers within 0.15 ns of the mean and so left
``rec_ready`` at -0.030 ns after routing, and it had no weak-driver step.

The ECO's repair stage uses the same procedures (``flow/late_repair.tcl``), and adds two
steps. A register that stays short because its outputs lack the slack for a delay gets the
cells of its output paths under 0.4 ns one size larger, then one more delay, three passes
at most. On this ECO that was ``u_sums.g_file.entry_data[38]`` alone: -0.152 ns at its D
pin through ``sg13g2_nand3_1`` cells, and 0.171 ns at its outputs, whose worst path ran
through three ``sg13g2_buf_1`` of a fanout tree, an ``sg13g2_inv_1`` with 52 fF and the
``sg13g2_nor3_1`` halves of two replaced ``sg13g2_nor4_1``. Last, each data input that keeps
less than 0.12 ns of hold in the flow gets a ``sg13g2_dlygate4sd3_1`` after its port buffer.

Results
-------

Slow corner, from the stage reports (build/flow/skew.txt, build/eco/repair.txt):

===============================================  ==================  ==================
Step                                             Frozen              Kit-update ECO
===============================================  ==================  ==================
stage input, extracted                           -0.262, TNS -1.68   -0.193, TNS -10.76
clock delays (buffers, rounds)                   40 in 3 rounds      259 in 3 rounds
after the delays, estimates on new nets          +0.071              -0.152
weak-driver buffers                              2                   4
output paths made larger (cells, passes)         none                88 in 2, 3 delays
delay gates on data inputs                       none                70
stage result, estimates                          +0.101              +0.081
stage result, routed and extracted               +0.092              +0.074
hold after the stage, extracted                  +0.052              +0.048
===============================================  ==================  ==================

The ECO's input is better than before (-0.193 against -0.476 ns after its first stage),
because the frozen database now has slack to lose. Before the output-path step, the
ECO's repair stage ended at -0.161 ns after routing, on ``entry_data[38]``.

Both databases were then judged by one ``make signoff`` in a clean checkout at commit
9ac06ca (the frozen database's run at 1ca9177 had given the same figures)::

    PASS  slack        30 of 30 items passed, 128 s
    PASS  drc          3 of 3 items passed, 2954 s
    SIGNOFF OPEN dcr_bank (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

    PASS  slack        30 of 30 items passed, 126 s
    PASS  drc          3 of 3 items passed, 2974 s
    SIGNOFF OPEN dcr_bank_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

====================================  ====================  ====================
Figure                                Frozen                Kit-update ECO
====================================  ====================  ====================
setup, slow corner                    +0.092 ns             +0.074 ns
hold, fast corner                     +0.035 ns             +0.048 ns
port registers from the mean clock    0.372 ns              0.422 ns
workload power (clock network)        34.265 (7.438) mW     35.330 (7.882) mW
IR drop                               0.17%                 0.18%
changed cells                                               2.001%
DRC, LVS                              0 markers, clean      0 markers, clean
====================================  ====================  ====================

The frozen database's worst hold path is ``rec_data[57]`` to ``port_restart`` at the fast
corner. Only ``mutants`` stays open in both runs (mutant_survivors.rst).

Not checked
-----------

The delays are judged by timing alone. In the frozen database the delayed registers lie
inside the ``clk`` spread, which the clock report gives as 0.777 ns at the slow corner
against 0.781 ns before the stage, but the ECO's 262 delays widen it to 0.974 ns. Neither
stage weighs the clock power that it adds (7.438 against 7.403 mW on the frozen workload)
against anything. The screen's thresholds (0.4
ns at the outputs, 0.2 ns of hold) were kept from the ECO's first version and not varied.
