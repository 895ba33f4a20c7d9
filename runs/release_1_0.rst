Release 1.0
===========

Both release runs were made from commit 773459c, in a clean checkout of that commit, on the
databases that the recorded runs had judged (clean_signoff.rst for the frozen design,
eco_signoff.rst for the ECO). They ran side by side at 6 cores each and took about
25 minutes. Each compared its figures with runs/signoff.csv.

Frozen design, installed kit
----------------------------

``signoff run signoff/dcr_bank.toml --release``, from ``build/signoff/release_frozen``::

   PASS  slack        30 of 30 items passed, 291 s
           setup/func/slow_1p08V_125C: 0.17357 ns, u_intake.use_forward[0][2]$_DFF_P_/Q to u_intake.history_word[1][4]$_DFF_P_/D
           hold/func/fast_1p32V_m40C: 0.073904 ns, u_filter.u_update.wb_phase[0]$_DFF_P_/Q to u_phase_ram.u_macro/B_DIN[0]
   PASS  clocks       16 of 16 items passed, 554 s
           slew/func/typ_1p20V_25C: 114.18 ps (at most 150); 0 of 5980 pins over
   PASS  ir           2 of 2 items passed, 1467 s
           drop/VSS: 0.12375 % (at most 3), 1.49 mV; drop/VDD: 0.089167 %, 1.07 mV
   PASS  drc          3 of 3 items passed, 1292 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          10 of 10 items passed, 1185 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=1.025e+06 ... power_mw=49.219 period_ns=8.474 setup_slack_ns=0.17357 hold_slack_ns=0.073904 ...
   SIGNOFF PASS dcr_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults

Lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, antenna, power, corners, parasitics, electrical, sdc,
constrained, exceptions and goals passed too.

ECO, updated kit
----------------

``signoff run signoff/dcr_bank_eco.toml --release``, from ``build/signoff/release_eco``::

   PASS  slack        30 of 30 items passed, 295 s
           setup/func/slow_1p08V_125C: 0.060262 ns, u_filter.u_prediction.gap_s7[4]$_DFF_P_/Q to u_filter.u_prediction.term11_s8[22]$_DFF_P_/D
           hold/func/fast_1p32V_m40C: 0.047893 ns, u_intake.write_timestamp[10]$_DFF_P_/Q to u_win_ram0.u_macro/B_DIN[26]
   PASS  frozen       4 of 4 items passed, 402 s
   PASS  clocks       16 of 16 items passed, 489 s
           slew/func/typ_1p20V_25C: 111.48 ps (at most 150); 0 of 5980 pins over
   PASS  ir           2 of 2 items passed, 1215 s
           drop/VSS: 0.13158 % (at most 3), 1.58 mV; drop/VDD: 0.089667 %, 1.08 mV
   PASS  drc          3 of 3 items passed, 1410 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          10 of 10 items passed, 1126 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=1.0287e+06 ... power_mw=50.145 period_ns=8.474 setup_slack_ns=0.060262 hold_slack_ns=0.047893 ... eco_changed_pct=1.0452
   SIGNOFF PASS dcr_bank_eco: 31 passed; not applicable: rebuilt, levels, faults

Lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, antenna, power, corners, parasitics, electrical, sdc,
constrained and exceptions passed too. ``goals`` holds ``eco_changed_pct`` (1.045, at most
10): 491 cells added, 194 removed and 16 resized.

What the release runs left out
------------------------------

The release runs ran 590 DRC rules each and not the kit's extra ones, which sign-off leaves
out of a release of over 10,000 cells. The recorded runs were no release runs. On the same
GDS files they found 0 markers: the ECO's ran 862 rules, the kit's extra ones included, in
4,875 s (eco_signoff.rst), and the frozen design's took 4,560 s (clean_signoff.rst), whose
record does not give its rule count. Neither kind of run checks layer density or the inside
of the SRAM macros.
