Kit-update ECO on the signed-off frozen design
==============================================

The ECO ran in three scripted stages on the final database of the third sign-off run
(clean_signoff.rst), against the updated kit of ``make kit``, at 8 threads each:

- ``eco`` (eco/eco.tcl, 2,724 s) replaces the banned cells, repairs on placement estimates
  of the changed nets and routes them;
- ``eco_repair`` (eco/repair.tcl, 860 s) is the post-route repair on the extracted
  parasitics of that result;
- ``eco_clock`` (eco/clock_slew.tcl, 1,637 s) repairs register clock pins over 150 ps on
  the extracted parasitics of the repair's result.

``eco_finish`` then adds fill and writes the GDS (43 s), and ``eco_changes`` (eco/changes.tcl)
writes eco/changed_instances.txt from the frozen and the ECO's final databases. The stages
ran at commits 2561d01 and 7203b3b. The frozen stages came from commit e848b17 and were not
run again. The refactored first stage wrote a database byte for byte equal to the one of
the previous ECO run (commit cb7bd58).

.. image:: eco_release.png

What each stage did
-------------------

The first stage turned every one of the 194 banned instances (181 sg13g2_nor4_1,
13 sg13g2_nor4_2) into an OR2 into a NOR3 on its own place. The frozen design has no mux4
and no short delay gate, because its flow never uses them. The stage then put a buf_8 beside
the 63 drivers with more than 1 ns of slew and gave 3 clock buffers a buf_16 for register
clock pins over 150 ps at the slow corner. It repaired setup by sizing and hold with every
unchanged cell locked and the port nets left alone, rerouted 1,059 nets and added 12
antenna diodes. Routed and extracted, it missed setup by 0.078 ns on
``u_filter.u_prediction.term11_s8[22]``, ``u_intake.history_word[1]`` and two entries of
the issue pool.

Those paths are long chains, and their NAND3 stages have no stronger size in the kit. A
first version of the post-route repair sized cells and swapped pins on the extracted
parasitics, in two passes. It reached +0.091 ns before routing and -0.141 ns after routing,
on ``history_word[1][2]``, because every swap reroutes the nets of its cell. That version
ran once on the same first-stage database, outside make, and was not committed.

The capture registers of those paths are clocked early. On the two worst paths they see the
clock at 2.82 and 2.62 ns at the slow corner, against 3.06 and 3.01 ns at their launch
registers. For the 16 endpoints under 0.05 ns, the capture registers' outputs have at least
0.58 ns of setup slack and their D pins at least 0.26 ns of hold slack. The committed
post-route repair therefore delays their clocks. Every register whose D pin has less than 0.15 ns of setup
slack gets its clock through one sg13g2_buf_4 on its leaf of the tree, as the tree stage's
leaf balancing does. Each register is screened first for at least 0.4 ns of setup at its
outputs and 0.2 ns of hold at its D pin. 59 registers on 31 leaf nets passed. One
(``u_issue.entry[2][58]``, 0.376 ns at its output) did not. The stage rerouted 62 nets and
needed no antenna round.

That reroute took one leaf, ``clock_balance_net_152028588``, to 0.202 pF of wire
(0.144 pF in the frozen design). Its buf_16 also drives ``u_intake.write_timestamp[3]``,
314 um away, whose clock pin then had 190.5 ps at the typical corner. The third stage gives
a register clock pin over 150 ps at the slow corner a buf_16 driver. Where the driver already
is one, it puts a buf_4 beside the register, screened for 0.4 ns of setup at the register's
outputs and 0.2 ns of hold at all its inputs. Two registers got one
(``write_timestamp[3]``, 233.8 ps at the slow corner, and ``history_word[1][12]``,
167.1 ps). ``u_intake.op[0][70]`` (152.4 ps at the slow corner) failed the hold screen
(0.116 ns) and kept its pin. It has 111.5 ps at the typical corner. The stage needed one
antenna round.

Before and after
----------------

Setup and hold at the slow and fast corners in ``func``, from each stage's own extraction
with the updated kit's rules. Register clock pins are counted by ``scripts/clock_report.tcl``
with the updated kit, one corner per session. The frozen database's column is the first
stage's own reading of its input before any edit. eco_start.rst gives the same database's
starting point by ``scripts/eco_start.tcl``: setup -0.046 ns at the slow corner, hold
+0.078 ns at the fast corner, 194 banned instances. Its hold figure differs from the first
stage's (+0.053 ns); the cause was not traced.

===================================  ==============  ==============  ==============  ==============
Figure (updated kit)                 Frozen          After ``eco``   After           After
                                     database                        ``eco_repair``  ``eco_clock``
===================================  ==============  ==============  ==============  ==============
setup WNS, slow corner               -0.047 ns       -0.078 ns       +0.060 ns       +0.060 ns
setup TNS                            -0.20 ns        -0.19 ns        0               0
hold WNS, fast corner                +0.053 ns       +0.048 ns       +0.048 ns       +0.048 ns
clock pins over 150 ps, typical      0 (126.7 ps)    0 (126.9 ps)    1 (190.5 ps)    0 (111.5 ps)
clock pins over 150 ps, slow         19 (167.3 ps)   2 (168.5 ps)    3 (233.8 ps)    1 (152.4 ps)
``clk`` spread, slow corner          0.457 ns        0.461 ns        0.545 ns        0.552 ns
``clk`` spread, typical corner       0.288 ns        0.291 ns        0.333 ns        0.398 ns
banned instances                     194             0               0               0
cells added, removed, resized                        458, 194, 16    489, 194, 16    491, 194, 16
eco_changed_pct (eco/changes.tcl)                    0.996           1.042           1.045
===================================  ==============  ==============  ==============  ==============

No stage's report lists a slew or capacitance violator. Each lists two drivers over the
Liberty fanout limit of 8 (``place22725``, 10, and ``place23335``, 9), which the frozen
flow placed. Sign-off's ``electrical`` passes.

The clock delays widen the ``clk`` spread, because they move early registers late. The
registers on port paths stay within 0.185 ns of the mean at the slow corner (0.169 ns in the
frozen design), and none of the 196 port registers is behind one of the 33 new clock
buffers.

Own checks
----------

``scripts/check_eco.tcl`` passed on the result (``banned cells left: 0``, 7 SRAMs compared,
``ECO CHECK PASS``). ``eco/changes.tcl`` stops the build when more than 10% of the cells
change. Given the placed database in place of the frozen one, it counted 8,375 added,
202 removed and 620 resized of 59,158 cells (15.547%) and exited with 1. The scan shift
simulation passed through all eight chains, and the four-state reset simulation printed
RESET 4STATE PASS, both on the ECO's netlist.

Sign-off
--------

``signoff run signoff/dcr_bank_eco.toml --record`` ran in the checkout at commit 7203b3b,
with an empty pending list and build/ linked to the folder that the stages wrote. From
``build/signoff/dcr_bank_eco``::

   PASS  antenna      1 of 1 items passed, 163 s
   PASS  electrical   19 of 19 items passed, 297 s
   PASS  slack        30 of 30 items passed, 305 s
   PASS  frozen       4 of 4 items passed, 451 s
   PASS  clocks       16 of 16 items passed, 492 s
           slew/func/typ_1p20V_25C: 111.48 ps (at most 150), u_intake.op[0][70]$_DFF_P_/CLK; 0 of 5980 pins over
   PASS  ir           2 of 2 items passed, 1064 s
   PASS  lvs          10 of 10 items passed, 1371 s
   PASS  drc          3 of 3 items passed, 4875 s
           note: density was not checked
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=1.0287e+06 ... power_mw=50.145 period_ns=8.474 setup_slack_ns=0.060262
            hold_slack_ns=0.047893 ... eco_changed_pct=1.0452
   SIGNOFF PASS dcr_bank_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Lock, design, bench, size, placement, structure, coverage, crossings, grid, macros, equiv,
parasitics, corners, constrained, exceptions, sdc, mutants, gatesim, power, routing and rtl
passed too. On the updated kit, setup at the slow corner in ``func`` is +0.060 ns and hold
at the fast corner +0.048 ns, as the last stage's own extraction gave. ``frozen`` found no
change to the ports, pins, pin order or outline. Sign-off counts 491 cells added, 194
removed and 16 resized of the frozen design's cells (``eco_changed_pct`` 1.045, at most 10),
as eco/changes.tcl does. DRC ran 862 rules, the kit's extra ones included, with 0 markers.
Static IR drop is 1.08 mV on ``VDD`` and 1.58 mV on ``VSS`` (0.09% and 0.13%), with
50.1 mW on the workload. Sign-off's ``clk`` skew at the slow corner is 0.552 ns, and its
port registers lie within 0.185 ns of the mean.

==================================  =====================  =====================
Class (updated kit)                 Previous ECO run       This run
==================================  =====================  =====================
setup WNS, slow corner              -0.078 ns, 5 ends      +0.060 ns
setup TNS                           -0.186 ns              0
hold WNS                            +0.048 ns              +0.048 ns
register clock pins over 150 ps     0                      0 (worst 111.5 ps)
antenna nets                        0                      0
cells added, removed, resized       458, 194, 16           491, 194, 16
eco_changed_pct                     0.996                  1.045
power on the workload               50.0 mW                50.1 mW
verdict                             SIGNOFF FAIL           SIGNOFF PASS
==================================  =====================  =====================

Not checked: density (sign-off skips it), the inside of the SRAM macros (black boxes in DRC
and LVS), and glitch power. The ``clk`` spread (0.552 ns at the slow corner) misses the
project's aim of 0.30 ns by more than the frozen design's 0.438 ns, because the clock delays
move early registers late.

Previous ECO sign-off run
-------------------------

The run at commit 7ebd5fe had only the first stage. It ended in SIGNOFF FAIL
(28 passed): setup missed by 0.078 ns on 5 endpoints, and ``frozen`` failed on the
three upsized clock buffers, since the configuration still kept the clock tree. Commit
0c23eb5 took the clock tree out of the kept list. DRC had 0 markers in 4,629 s, LVS was
clean, and IR drop was 1.08 mV on ``VDD`` and 1.58 mV on ``VSS``.
