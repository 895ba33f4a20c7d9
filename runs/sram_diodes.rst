Antenna diodes at the SRAMs' edges (fifth layout)
=================================================

The fifth layout's final GDS (clock_delays.rst) breaks the antenna ratio of 200 at the
west window SRAM, ``u_win_ram0``, when a diode or driver counts only from the metal that
joins it. Neither the route stage's ``check_antennas`` nor sign-off's ``antenna`` check
sees it, since both read an SRAM's input pins as its LEF states them: the pin's own metal
and a gate area, without the macro's wire behind the pin. This record covers the diode
stage that the frozen flow and the kit-update ECO gained for it (commit 6466bff;
specification, Antennas) and the project's own antenna check of the GDS. The RTL, the
flow up to the clock-delay stage and the ECO's first two stages did not change.

Check
-----

``scripts/antenna_check.sh`` runs a copy of the kit's antenna deck, derived at run time
into its output folder. In the copy a layer's ratio is zero wherever a diffusion (a diode or
a driver's drain) joins the gate through that layer's metal and those below it, and every
net is held to the ratio without a diode, 200 on each cumulative metal layer. The kit's own
deck takes a net as protected when a diffusion joins it on any layer. The check fails on
any marker, and when the copy cannot be derived, KLayout stops or writes no report, or the
report has no Ant.b category.

``tests/antenna/run.sh`` runs it on three small layouts from ``tests/antenna/cases.py`` (a
0.5 um2 gate under a 20 x 20 um Metal1 plate, a ratio of 800): it fails on the bare plate
(7 markers) and on the plate whose diode joins it only through Via1 and Metal2 (7 markers),
and passes on the plate whose diode joins it on Metal1. The kit's deck gave no marker on
the second layout.

Cause
-----

The machine's build folder was empty at the start, so ``make`` built the fifth layout
again from committed files. Every stage up to the clock-delay stage gave the figures of the
earlier build: the tree stage -0.36 ns, the routed extraction -0.77 ns (TNS -1.34 ns), the
post-route stage -0.262 ns and hold +0.051 ns, and the clock-delay stage +0.092 ns and
+0.052 ns (stage reports, build/flow). That stage's database, with fill and streamed as
``make finish`` did before the diode stage (``flow/finish.tcl`` on build/flow/skewed.odb),
gave 44 markers in the antenna check: eleven gates, with five distinct ratios, each on
Metal4 and every layer above it (cumulative ratios; one line for each ratio)::

    Ant.b_Metal4 at (381.47,693.405): 244.5
    Ant.b_Metal4 at (408.5,697.64): 218.9
    Ant.b_Metal4 at (357.5,697.64): 207.1
    Ant.b_Metal4 at (384.53,693.405): 203.5
    Ant.b_Metal4 at (386.115,628.36): 203.2

All but the last lie inside ``u_win_ram0`` (x 40.32 to 725.81 um, y 646.12 to 865.89 um);
the last is a gate 18 um below its pin edge. The route stage's database, streamed the same
way, gave no marker: the nets that break the ratio change with each route.

Fix
---

The diode stage (``flow/diodes.tcl``, after the clock-delay stage) gives each SRAM input
and each gate that an SRAM output drives an ``sg13g2_antennanp`` beside it, unless a diode
or a standard cell that drives the net already lies within 30 um of the pin; most SRAM
inputs are tied, each by its own tie cell beside the pin. The diodes are legalized with
every other cell locked and only their nets are routed again. Each buffer that then drives
an SRAM input over 0.45 ns on placement estimates gets the next larger size, and the stage
fails on any slew or capacitance violation on its extraction after routing. The kit-update
ECO's clock-slew stage runs the same procedure after its repairs and adds only what they
left missing; a diode keeps the name of the pin that it was added for, so a second run adds
none (seen on the placed database: 610 diodes, then 0). Before the diodes that stage gives
each driver that its extraction with the updated kit's rules puts over a slew or
capacitance limit the next larger size of its cell, and it fails on any such violation
after routing (commit 282ebbc).

From the stage reports of one ``make signoff`` at commit 282ebbc, with build/ on the
folder of the rebuilt fifth layout (slow corner; the frozen database extracted as at
sign-off, the ECO's with the updated kit's rules):

=================================================  ===================  ==================
Figure                                             Frozen database      ECO database
=================================================  ===================  ==================
SRAM inputs and gates that SRAM outputs drive      2,408                2,408
with a diode or driver already within 30 um        1,770                2,404
diodes added                                       638                  4
buffers made larger for SRAM input slew            11                   (first stage)
drivers made larger for a slew or capacitance      (stage has none)     1
limit on the extraction
nets routed again, detailed-route violations       571, 0               6, 0
pins with no diode or driver within 30 um          70 (farthest         70 (farthest
                                                   71.8 um)             71.8 um)
setup WNS, before and after the stage              +0.092, +0.088 ns    +0.061, +0.061 ns
hold WNS, before and after the stage               +0.052, +0.052 ns    +0.032, +0.032 ns
slew and capacitance violations after the stage    0, 0                 0, 0
stage time                                         2,234 s (4 threads)  938 s (8 threads)
=================================================  ===================  ==================

The 70 pins beyond 30 um lie where the rows beside the pin edges are full: 35 inputs of
``u_win_ram0``, 15 of ``u_ctx_ram``, 9 of ``u_win_ram1``, 4 of ``u_cov_ram0``, 1 of
``u_phase_ram`` and six read-data registers. Each has a diode of its own on its net (a
session on the final database, with the stage's procedures).

The one driver over its limit in the ECO was ``fanout47435``, an ``sg13g2_buf_1`` that
drives seven gates and an antenna diode, added by the ECO's first stage: 349.3 fF at the slow
corner against its 300 fF on the updated kit's extraction, and a ``buf_2`` after the stage.
The ECO's earlier stages repair on placement estimates and had listed it in their reports
only. The stage's closing count, run on the ECO database from before the change, gives 1
capacitance violation there, so the stage would have failed on it.

Results
-------

One ``make signoff`` at commit 282ebbc, with build/ on the folder of the rebuilt fifth
layout, ran the diode stage, fill, the ECO's three stages from the new frozen database, the
views, both sign-off runs and both antenna checks (the ECO's clock-slew stage and the
stages after it in a second make after the change, since the first make's ECO database
failed ``electrical``; see below). Figures from the two sign-off runs (runs/signoff.csv,
report.json of each), the antenna checks' reports (build/antenna) and the clock reports:

=================================================  ===================  ==================
Figure                                             Frozen database      ECO database
=================================================  ===================  ==================
verdict                                            SIGNOFF OPEN, 28     SIGNOFF OPEN, 29
                                                   passed, ``mutants``  passed, ``mutants``
                                                   open                 open
antenna check of the final GDS                     0 markers            0 markers
``electrical``                                     19 of 19             19 of 19
setup WNS, slow corner                             +0.088 ns            +0.061 ns
hold WNS, fast corner                              +0.035 ns            +0.005 ns
worst hold path                                    rec_data[57] to      rec_data[53] to
                                                   u_intake.            u_intake.
                                                   port_restart         port_channel[5]
power on the workload (clock)                      34.297 (7.450) mW    35.376 (7.898) mW
IR drop                                            0.17% (2.09 mV)      0.18% (2.22 mV)
port registers from the mean ``clk``, slow         0.373 ns             0.424 ns
``clk`` spread, slow                               0.778 ns             0.964 ns
changed cells                                                           2.065% (1,427
                                                                        added, 410
                                                                        removed, 238
                                                                        resized)
``drc``, ``lvs``                                   0 markers in         0 markers in
                                                   5,056 s; clean       4,820 s; clean
=================================================  ===================  ==================

The ECO's hold margin at sign-off is 5 ps. Its repair stage ended at +0.032 ns with both
corners in one session; sign-off counts input delays from each corner's own mean arrival.
With the new frozen database the stage gave delay gates to 25 data inputs (70 at 9ac06ca),
and ``rec_data[53]`` was not among them: its path to ``u_intake.port_channel[5]`` kept
0.05 ns in the clock-slew stage's session (build/eco/clock_slew.txt) and 0.005 ns at
sign-off.
The DRC run took 5,056 s against 2,954 s at 9ac06ca, most of it in one part of the deck
(the front-end layer rules, run flat on one thread), with the antenna checks and the other
run's stages beside it.

First version of the stage
--------------------------

The stage's first version (commit 732cad1) had no step for the drivers. The frozen
database's final GDS then had no antenna marker (638 diodes, setup +0.064 ns, hold +0.049
ns), and its ``make signoff`` run passed 26 checks, ``slack``, ``antenna``, ``routing``,
``lvs``, ``power`` and ``ir`` among them, but failed ``electrical``::

    FAIL  electrical   15 of 19 items passed, 282 s
            fail slew/func/slow_1p08V_125C: 31 pins over; worst u_win_ram0.u_macro/B_BM[31] 0.8351 ns (at most 0.5952), u_win_ram0.u_macro/B_BM[30] 0.8351 ns (at most 0.5952)
            fail slew/func/typ_1p20V_25C: 8 pins over; worst u_win_ram0.u_macro/B_BM[31] 0.5105 ns (at most 0.476), u_win_ram0.u_macro/B_BM[30] 0.5105 ns (at most 0.476)

A few ``sg13g2_buf_1`` cells each drive eight mask inputs of ``u_win_ram0`` or
``u_win_ram1``, and with eight diodes and their wires on each net the slew at 31 of those
inputs reached 0.835 ns at the slow corner, against the SRAM's limit of 0.595 ns. The
stage's closing count gives the same 31 violations on that database's extraction (worst
``u_win_ram0.u_macro/B_BM[31]``, 0.84 ns). That run was stopped with ``drc`` unfinished
after 80 minutes. The ECO on that frozen database added 7 diodes in its clock-slew stage
(setup +0.048 ns, hold +0.036 ns on the updated kit), and its sign-off run had passed 21
checks, ``electrical`` and ``slack`` among them, when it was stopped.

A first ``make signoff`` with the stage as it stands, at commit a0946e2, built the same
frozen database. Its sign-off run had passed every check but ``mutants`` (open) and
``drc`` (still running after 70 minutes), ``electrical`` included, when the make was
stopped to run the ECO again, and the run ended with it. The ECO database of that make,
built before commit 282ebbc, failed ``electrical`` on ``fanout47435`` (349.3 fF against
300 fF at the slow corner and 315.5 fF at typical, in ``func`` and ``shift``); every other
check of that run that had ended had passed, and neither its ``drc`` nor its GDS's antenna
check had ended when it was stopped.
