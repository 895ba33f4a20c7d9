Third whole sign-off run, from a fresh clone
============================================

The frozen design was built by ``make signoff`` in a fresh clone of commit e848b17, with
build/ linked to an empty folder under /var/cache. The clone was moved forward to later
commits while the run went on. Those commits changed only the ECO stage, documents, the
pending list and the sign-off flags in the Makefile, so every frozen stage kept its inputs
(``inputs unchanged`` in the log when make ran again). The whole ``signoff`` run was started
with the Makefile's own command (``signoff run signoff/dcr_bank.toml --record``) on the
clone at commit 82beeaa, by hand, after make had stopped on ``--release`` and ``--record``
given together, which ``signoff`` refuses.

.. image:: clean_signoff.png

Causes and fixes
----------------

The closure pass missed setup by 0.329 ns on ``term11_s8``. Two causes were found in its
rebuilt database. Synthesis had merged the gap registers of the innovation and the
prediction, which hold the same value, into one. Bit 2 sat at (1801, 963) um, between the
two units, and drove the prediction's product at (1523, 487) um over a long wire. Each unit
now keeps its own register (keep attribute, design review A1). In this run's placement the
prediction's gap flops lie between (1682, 343) and (1815, 396) um and the innovation's
between (1635, 1092) and (1714, 1137) um. The second cause was setup repair with buffering
at the clock tree. In a rebuild of the closure pass's flow it left a chain of 34
single-fanout buf_1 cells (4.1 ns) on the path and reported -0.16 ns, where the estimate
after legalizing gave -1.02 ns. Sizing-only repair at the tree and on global routes gave -0.28 ns after the
tree, and the post-route repair, which keeps every unchanged cell in place, closed the rest.

The two antenna port nets of the closure pass had hold cells between the pin and the port
buffer. Hold repair now leaves the port nets alone, in every stage. The 19 register clock
pins over 150 ps hung on leaf-balancing buf_4 cells with long nets. The post-route repair
replaces every buffer that drives a register clock pin with more than 150 ps at the slow
corner by a buf_16 (8 buffers in this run).

Flow figures
------------

Setup and hold at the slow and fast corners in ``func``, from each stage's own report.
"Extracted" is the post-route repair's extraction, which scales the capacitance as sign-off
does.

=====================================  ============  ============  ============
Point                                  setup WNS     setup TNS     hold WNS
=====================================  ============  ============  ============
after placement repair (ideal clocks)  -0.06 ns      -0.09 ns
after the tree (placement estimates)   -0.28 ns      -2.4 ns       +0.10 ns
global routes, after repair            -1.07 ns      -41.46 ns     +0.13 ns
routed, extracted                      -0.243 ns     -3.34 ns      +0.071 ns
after the post-route repair            +0.173 ns     0.00 ns       +0.074 ns
=====================================  ============  ============  ============

Global routing had no overflow and detailed routing ended with 0 violations. Antenna repair
after detailed routing took 28 nets to 2 in its first round. The flow does not check the
result of its second round, and sign-off found no antenna violation. The post-route repair added 162 cells, kept 66,845 in place and rerouted 191
nets. Of its 1,902 hold cells, none sits on a path with less than 0.3 ns of setup slack.

Clocks, from ``scripts/clock_report.tcl`` on extracted parasitics (one corner per session,
capacitance scaled as at sign-off). Clock power is report_power's clock group with default
activity.

======  =====================  =====================  ==================  ===========
Corner  clk mean, spread       axi_clk mean, spread   SRAM clock lead     clock power
======  =====================  =====================  ==================  ===========
slow    2.855, 0.438 ns        2.935, 0.099 ns                            37.1 mW
typ     1.824, 0.275 ns        1.836, 0.068 ns        0.459 to 0.554 ns   46.5 mW
fast    1.256, 0.198 ns        1.240, 0.048 ns                            58.0 mW
======  =====================  =====================  ==================  ===========

The ``clk`` spread at the slow corner is 0.438 ns and misses the aim of 0.30 ns. It is
bounded as in the closure pass by the gated branches and the 0.14 ns step of one balancing
buffer. It rose from 0.406 ns in the closure pass, and this run did not trace why. Port
registers of ``clk`` lie within 0.169 ns of the mean at the slow corner. The register clock
pins were also read at the typical corner on the clock report's SPEF: 0 of 5,994 over
150 ps, worst 114.2 ps (``u_intake.history_word[1][12]``).

``make check`` passed (utilization as placed 56.72%, corridors 141.04 um). The scan shift
simulation passed through all eight chains (six of 802 or 803 flops, two of 581 or 582) and
the four-state reset simulation printed RESET 4STATE PASS, both on this run's netlist.

Stage times at the pinned thread counts: synthesis 109 s, placement 364 s, tree 761 s,
routing 6,794 s, post-route repair 2,432 s, fill and GDS 37 s.

Sign-off
--------

From ``build/signoff/dcr_bank``::

   PASS  antenna      1 of 1 items passed, 190 s
   PASS  electrical   19 of 19 items passed, 249 s
   PASS  slack        30 of 30 items passed, 256 s
   PASS  clocks       16 of 16 items passed, 439 s
   PASS  ir           2 of 2 items passed, 842 s
   PASS  lvs          10 of 10 items passed, 1056 s
   PASS  drc          3 of 3 items passed, 4560 s
           note: density was not checked
   figures: ... power_mw=49.219 period_ns=8.474 setup_slack_ns=0.17357 hold_slack_ns=0.073904 ...
   SIGNOFF PASS dcr_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed as well (lock, design, bench, size, placement, structure, crossings,
grid, coverage, equiv, macros, parasitics, corners, mutants, gatesim, constrained,
exceptions, sdc, power, rtl, routing, goals). Setup at the slow corner in ``func`` is
+0.174 ns and hold at the fast corner +0.074 ns. Static IR drop is 1.07 mV on ``VDD`` and
1.48 mV on ``VSS`` (0.09% and 0.12%). ``size`` counts 46,606 cells against the ceiling of
128,000. The figures went to runs/signoff.csv.

==================================  =====================  =====================
Class                               Closure pass           This run
==================================  =====================  =====================
setup WNS, slow corner              -0.329 ns, 35 ends     +0.174 ns
setup TNS                           -7.40 ns               0
hold WNS                            +0.069 ns              +0.074 ns
register clock pins over 150 ps     19 (324 ps)            0
antenna nets                        2                      0
clk spread, slow corner             0.406 ns               0.438 ns
cell area                           1,016,124 um2          1,024,990 um2
power on the workload               47.5 mW                49.2 mW
verdict                             SIGNOFF FAIL           SIGNOFF PASS
==================================  =====================  =====================

Not checked: density (sign-off skips it), the inside of the SRAM macros (black boxes in DRC
and LVS), and glitch power (the activity comes from a run without cell delays). The ``clk``
spread aim of 0.30 ns is missed. No release run was made. ``signoff run --release`` compares
its figures with the record, so it has to be a run of its own.
