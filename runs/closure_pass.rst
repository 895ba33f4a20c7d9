Closure pass: second whole sign-off run
=======================================

The frozen RTL (commit 35d403a) went through the whole flow again from an empty build
folder, with the flow of commit fef7675: port buffers at every switching pin, a clock tree
with buffers 50 um apart and leaf balancing, hold repair that keeps setup margin, and the
post-route repair as a stage of ``make finish`` (``flow/postroute.tcl``). Then
``signoff run signoff/dcr_bank.toml --record`` judged the final database. Synthesis took
37 s, placement 2 minutes, the clock tree 5.5 minutes, routing 43 minutes at 4 threads,
the post-route repair 20 minutes at 8 threads and fill with the GDS 19 s.

Placement of the issue pool
---------------------------

The first run's worst net in ``u_issue`` had loads on both sides of ``u_win_ram0``. We
first tried to hold the pool's cells in one square east of the strip. The placer's own
regions could not be used, since they count every core macro as blocked area, so the
square was made by moving the pool (5,691 cells, 82,258 um2 with the fan-in logic of its
registers) after a first placement and holding it while the rest was placed. At half the
pool's area density the square overflowed global routing (GRT-0116, 3,947 congested
gcells, all inside it), and at 35% setup after the tree fell to -4.53 ns. Those two trials
ran in an earlier session, and their logs were not kept. We dropped the square. In this
run the pick is no longer among the failing paths, so the pick was not pipelined.

Back end
--------

The tree builder now places buffers 50 um apart, and the leaf balancing in
``flow/cts.tcl`` gave the early leaves of ``clk`` a buffer of their own in three rounds
(421, 402 and 45 of 1,003 leaf nets, 0.14 ns a buffer), against a target of the latest
arrival before balancing (2.914 ns at the slow corner).

==================================  ==================  ================  ==================
Figure (slow corner)                On global routes    Routed,           After the
                                                        extracted         post-route repair
==================================  ==================  ================  ==================
setup WNS                           -1.06 ns            -0.316 ns         -0.329 ns
setup TNS                           -44.70 ns           -6.72 ns          -7.41 ns
hold WNS                            +0.07 ns            +0.099 ns         +0.069 ns
overflow, router violations         none                0                 0
hold cells, setup slack < 0.3 ns                        1                 0
==================================  ==================  ================  ==================

Of the 1,662 hold cells, one sat on a path with less than 0.3 ns of setup slack before the
post-route repair and none after it. The post-route repair added 210 cells, kept 66,569 in
place and rerouted 271 nets, but gained nothing on setup. Its setup repair started at
-0.640 ns on its own estimates and stopped at -0.272 ns (RSZ-0062). The worst path,
``u_filter.u_prediction.gap_s7[2]`` to ``term11_s8[9]``, runs through two chains of
single-fanout rebuffer cells that setup repair on global routes left behind
(``rebuffer28495`` to ``rebuffer28505``, eleven ``buf_1`` cells and 1.3 ns, and five more
at ``rebuffer29416``). Removing every rebuffer cell in such a chain (249 of them) ahead of
the post-route repair was tried on a copy of this run's routed database, and the
incremental global router stopped on the first removal::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

So the chains have to be removed before routing, in ``flow/route.tcl`` after its setup
repair, which is the next change.

The clock report on extracted parasitics (``scripts/clock_report.tcl``, one corner per
session, capacitance scaled by 1.12 and 0.88 as at sign-off). The "before" figures are the same
script on the first sign-off run's database, run in an earlier session whose logs were not
kept:

======  ==============================  ==============================  =================  ====================
Corner  clk mean, spread (before)       axi_clk mean, spread (before)   SRAM clock lead    clock power (before)
======  ==============================  ==============================  =================  ====================
slow    2.868, 0.406 ns (2.106, 0.581)  3.086, 0.096 ns (2.249, 0.203)  0.721 to 0.917 ns  33.4 mW (22.5)
typ     1.833, 0.266 ns (1.350, 0.366)  1.925, 0.068 ns (1.410, 0.200)  0.442 to 0.568 ns  41.9 mW (28.3)
fast    1.261, 0.182 ns (0.921, 0.292)  1.290, 0.037 ns (0.945, 0.190)  0.293 to 0.385 ns  52.3 mW (35.6)
======  ==============================  ==============================  =================  ====================

The ``clk`` spread at the slow corner fell from 0.581 to 0.406 ns and misses the aim of
0.30 ns. Balancing only delays early leaves up to the latest arrival, so the spread is
bounded by the gated branches behind the filter's stage gates, which arrive up to 0.2 ns
after the free branches, and by a buffer's own step of 0.14 ns. The tree got 0.76 ns slower
and its power rose by half, from the shorter buffer distance and the 868 balancing buffers.
Clock power is report_power's clock group with default activity, not the workload's.

Registers on port paths lie within 0.046 ns of their clock's mean arrival at the slow
corner. The scan shift simulation passed through all eight chains (six of 801 or 802
flops, two of 581 or 582), the four-state reset simulation found no unknown control output
(RESET 4STATE PASS), and ``make check`` passed (utilization as placed 56.79%).

Sign-off
--------

From ``build/signoff/dcr_bank``::

   OPEN  slack        29 of 30 items passed
           fail setup/func/slow_1p08V_125C: -0.32854 ns (at least 0),
           u_filter.u_prediction.gap_s7[2]$_DFF_P_/Q to u_filter.u_prediction.term11_s8[9]$_DFF_P_/D;
           35 of 12521 endpoints miss, by 7.404 ns in all
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row dcr_bank:electrical: remove the row
   OPEN  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 324.06 ps (at most 150), u_intake.op[0][192]$_DFF_P_/CLK; 19 of 5974 pins over
   OPEN  antenna      0 of 1 items passed
           fail nets: 2 nets break an antenna rule: s_axi_bready on Metal2 at hold30426/A
           (ratio 418.25, at most 200.00), s_axi_wdata[14] on Metal2 at hold29347/A (ratio 510.05)

The run ended in ``SIGNOFF FAIL dcr_bank (not signed off): 25 passed; failed: electrical;
open: antenna, slack, clocks``. Every other check passed, among them bench, coverage (98.6%
of lines, 95.5% of branches), mutants (28 of 30, and 19 of 20 in control logic), gatesim,
equiv, rtl, crossings, sdc, power, IR drop, LVS and DRC (the kit's main and extra rules, 0
markers, 42 minutes). Density was not checked. The figures went to runs/signoff.csv.

==================================  =====================  =====================
Class                               First sign-off run     This run
==================================  =====================  =====================
setup WNS, slow corner              -1.89 ns, 200 ends     -0.329 ns, 35 ends
setup TNS                           -74.52 ns              -7.40 ns
hold WNS                            +0.010 ns              +0.069 ns
slew misses                         12                     0
clock nets over fanout 8            12                     0
ports without a buffer              55                     0
register clock pins over 150 ps     14 (204 ps)            19 (324 ps)
antenna nets                        1                      2
placed cells                        63,556                 66,834
cell area                           944,466 um2            1,016,124 um2
power on the workload               39.5 mW                47.5 mW
clock power on the workload         14.9 mW                22.7 mW
static IR drop, worst rail          0.12%                  0.13%
==================================  =====================  =====================

Electrical passes, so its pending row is removed. The two antenna nets are port nets:
hold repair on global routes put a delay cell between the pin and its port buffer, and the
long Metal2 wire from the pin to that cell has no diode. The route stage's antenna repair
reported both nets and did not mend them in its two rounds. The 19 clock pins over 150 ps
were not traced further in this session.

What failed or went unchecked
-----------------------------

- Setup at the slow corner (-0.329 ns), the clock slew at 19 pins and two antenna nets
  stay open in signoff/pending.
- The ``clk`` spread (0.406 ns at slow) misses the aim of 0.30 ns.
- The mutant survivors of this run (0: ``u_filter.u_update.g_unit[0].u_mult.valid1`` stuck
  at 1; 24: bit 4 of ``u_intake.decide_lane_window`` in the overflow branch; 100:
  ``u_issue.state_read_enable`` with ``issue_now & !chosen_forward`` stuck at 1) have no
  test of their own yet. The bars pass (28 of 30 and 19 of 20).
- The square trials of the issue pool were run in an earlier session, whose logs were not
  kept.
