Kit-update ECO on the signed-off frozen design
==============================================

The ECO stage (``eco/eco.tcl``, commit cb7bd58) ran on the final database of the third
sign-off run (clean_signoff.rst), in the same clone and build folder, against the updated
kit of ``make kit``. It took 39 minutes at 8 threads. Every one of the 194 banned instances
(181 sg13g2_nor4_1, 13 sg13g2_nor4_2) became an OR2 into a NOR3 on its own place. The frozen
design has no mux4 and no short delay gate, because its flow never uses them. The stage then
put a buf_8 beside the 63 drivers with more than 1 ns of slew, replaced 3 clock buffers by
buf_16 for register clock pins over 150 ps, and repaired setup by sizing and hold with every
unchanged cell locked and the port nets left alone. It rerouted 1,059 nets, added 12
antenna diodes and extracted again with the updated rules. ``eco/changed_instances.txt``
lists every changed instance and is written by the stage.

==================================  ======================  ======================
Figure (updated kit, stage's own    Frozen database         ECO database
extraction)
==================================  ======================  ======================
setup WNS, slow corner              -0.047 ns               -0.078 ns
setup TNS                           -0.20 ns                -0.19 ns
hold WNS                            +0.053 ns               +0.048 ns
banned instances                    194                     0
cells added, removed, resized                               458, 194, 16
eco_changed_pct                                             1.00 (at most 10)
==================================  ======================  ======================

The first try on this database repaired setup with buffering. It reached +0.097 ns on
placement estimates of the changed nets, and -1.096 ns on the prediction's ``term11`` paths
after routing and extraction. This is the same fault that the frozen flow showed at its
clock tree, so the stage now sizes only. Sizing reached -0.211 ns on the estimates and
-0.078 ns after routing, on ``u_filter.u_prediction.term11_s8[22]``, ``history_word[1]``
of the intake and two entries of the issue pool. That miss stands in signoff/pending.

``scripts/check_eco.tcl`` passed on the result (``banned cells left: 0``, ``ECO CHECK
PASS``).

Sign-off
--------

SIGNOFF_LINES
