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
every other cell locked and only their nets are routed again. The kit-update ECO's
clock-slew stage runs the same procedure after its repairs and adds only what they left
missing; a diode keeps the name of the pin that it was added for, so a second run adds
none (seen on the placed database: 610 diodes, then 0).

From the stage report (build/flow/diodes.txt, slow corner, extraction as at sign-off):

=================================================  =========================
Figure                                             Frozen database
=================================================  =========================
SRAM inputs and gates that SRAM outputs drive      2,408
with a diode or driver already within 30 um        1,770
diodes added                                       638
nets routed again, detailed-route violations       568, 0
antenna rounds after the detailed route            1
pins with no diode or driver within 30 um          70 (farthest 71.8 um)
setup WNS, before and after                        +0.092, +0.064 ns
hold WNS, before and after                         +0.052, +0.049 ns
stage time                                         2,011 s (4 threads)
=================================================  =========================

The 70 pins beyond 30 um lie where the rows beside the pin edges are full: 35 inputs of
``u_win_ram0``, 15 of ``u_ctx_ram``, 9 of ``u_win_ram1``, 4 of ``u_cov_ram0``, 1 of
``u_phase_ram`` and six read-data registers. Each has a diode of its own on its net (a
session on the final database, with the stage's procedures).

Results
-------

``make antenna_check`` on the final GDS of that database: 0 markers (the check's report in
build/antenna/dcr_bank). One ``make signoff`` from the rebuilt folder at commit 732cad1
judged the frozen database. 26 checks passed, among them ``slack``, ``antenna``,
``routing``, ``lvs``, ``power`` and ``ir``; ``mutants`` was open on its pending row, and
``electrical`` failed::

    FAIL  electrical   15 of 19 items passed, 282 s
            fail slew/func/slow_1p08V_125C: 31 pins over; worst u_win_ram0.u_macro/B_BM[31] 0.8351 ns (at most 0.5952), u_win_ram0.u_macro/B_BM[30] 0.8351 ns (at most 0.5952)
            fail slew/func/typ_1p20V_25C: 8 pins over; worst u_win_ram0.u_macro/B_BM[31] 0.5105 ns (at most 0.476), u_win_ram0.u_macro/B_BM[30] 0.5105 ns (at most 0.476)

The same failure stands in the ``shift`` mode. ``drc`` had run for 80 minutes and not
ended when the make was stopped, so the run has no verdict.

A few ``sg13g2_buf_1`` cells each drive eight mask inputs of ``u_win_ram0`` or
``u_win_ram1``, and with eight diodes and their wires on each net the slew at 31 of those
inputs reached 0.835 ns at the slow corner, against the SRAM's limit of 0.595 ns; before the stage, sign-off's ``electrical``
passed on the same database (clock_delays.rst). The stage's own report had not timed slew.
The stage now gives every buffer that drives an SRAM input over 0.45 ns on placement
estimates the next larger size and fails on any slew or capacitance violation after
routing (specification, Antennas; commit 4045354). That count gives 31 slew violations on
the extraction of the stage's database from 732cad1 (worst ``u_win_ram0.u_macro/B_BM[31]``,
0.84 ns), as sign-off did. The changed stage, run alone on the same clock-delay database
(4 threads, outside make, with its outputs in a scratch folder), made 11 buffers larger and
ended with:

=================================================  =========================
Figure                                             Changed stage
=================================================  =========================
diodes added                                       638
buffers made larger                                11
nets routed again, detailed-route violations       571, 0
antenna rounds after the detailed route            1
pins with no diode or driver within 30 um          70 (farthest 71.8 um)
setup WNS, hold WNS (extracted as at sign-off)     +0.088, +0.052 ns
slew and capacitance violations                    0, 0
=================================================  =========================

In the same ``make signoff`` the kit-update ECO ran on the frozen database of 732cad1 to
its final database. Its clock-slew stage found 2,401 of the 2,408 pins with a diode or
driver within 30 um or a diode of their own, added 7 diodes and routed them with no
violation, and ended at setup +0.048 ns and hold +0.036 ns on the updated kit
(build/eco/clock_slew.txt, extracted with the updated kit's rules), with no slew or
capacitance violator in its report; the ECO's first stage gives buffers that drive an SRAM
input over 0.55 ns a larger size. Its sign-off run passed 21 checks, ``electrical`` and
``slack`` among them, with ``mutants`` open, before the make was stopped; ``drc``,
``lvs``, ``power`` and the rest had not run, and neither had the end of its GDS's antenna
check. Neither database has been judged by sign-off with
the changed stage, and the changed stage changes the ECO's input.
