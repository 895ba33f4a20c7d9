Designed clock tree, first routed build
=======================================

The first build of the designed tree (Clock tree in the specification) ran on release 1.0's
repaired database, that is on the 1.0 netlist without the eleven new clock gates, and went
through routing, the post-route repair and fill with the stages of release 1.0 unchanged.
It was run to see what the tree does to power and timing after routing, before the new
RTL was synthesized. The tree stage was an earlier state of ``flow/clock_tree.tcl``: it
balanced with a slew bound of 0.25 ns at the slow corner, and it had neither the promotion
of late gates nor the check that undoes an overshooting step. The flow came from commit
e4f844c with those scripts. The routed database was then put through
``signoff run signoff/dcr_bank.toml --only power,slack,clocks,electrical,goals``. DRC, LVS,
IR drop, gate simulation and the other checks were not run on it.

.. image:: clock_tree_first.png
   :width: 600

Tree stage
----------

``scripts/clock_power_estimate.tcl`` times each tree-stage database at the typical corner
with placement parasitics and clock wires on Metal4, and the activity of release 1.0's
workload run (with every clock pin behind a gate at its gate's recorded rate). It is an
estimate for comparing trees, not a sign-off figure.

=============================================  ================  ================
Tree stage, slow corner unless named           Release 1.0       First build
=============================================  ================  ================
buffers in both trees                          4,511             1,017
clock network power, estimate at typical       24.662 mW         5.963 mW
ratio against release 1.0 (aim 0.667)          1                 0.242
``clk`` mean arrival                           2.927 ns          2.403 ns
``clk`` spread (placement parasitics)          not recorded      0.533 ns
hold buffers inserted by the stage             553               514
setup WNS after the stage's repair             -0.28 ns          -0.33 ns
=============================================  ================  ================

The release 1.0 count is its 2,205 tree buffers, 311 dummy loads, 98 delay buffers, 1,877
padding buffers, 13 in the ``axi_clk`` delay chain and 7 SRAM taps.

Routed
------

Sign-off's figures on the routed database, against those of the release run of 69d480e:

=============================================  ================  ================
Figure                                         Release 1.0       First build
=============================================  ================  ================
power on the workload (goal 40.0 mW)           49.219 mW         30.856 mW
clock network                                  24.457 mW         6.360 mW
registers                                      13.482 mW         13.433 mW
other logic                                    7.109 mW          6.892 mW
SRAMs                                          4.171 mW          4.171 mW
setup slack, slow                              +0.174 ns         -0.807 ns
hold slack                                     +0.074 ns         +0.059 ns
``clk`` mean arrival, slow                     2.855 ns          2.247 ns
``clk`` spread, slow (``clock_skew_ns``)       0.438 ns          1.001 ns
port skew                                      0.169 ns          0.210 ns
worst register clock-pin slew, typical         114.2 ps          110.6 ps
hold cells                                     1,902             1,242
=============================================  ================  ================

``clocks`` passed, with port skew and clock-pin slew. ``slack`` failed on setup at the
slow corner, 8 of 12,533 endpoints by 4.58 ns in all (``u_filter.u_prediction`` term
products). ``electrical`` failed on one SRAM input, ``u_win_ram0.u_macro/B_DIN[20]`` at
0.639 ns against 0.595 ns. ``goals`` could not judge the workload and outline figures,
which only the whole run measures.

The post-route stage's report gives the cause of the setup loss::

   before, extracted as at sign-off
   setup WNS -0.151 ns, TNS -0.86 ns
   ...
   clock buffers replaced by buf_16 for register clock pins over 150 ps: 106
   ...
   after, extracted as at sign-off
   setup WNS -0.807 ns, TNS -4.58 ns

Balancing had slowed early branches with small buffers at their heads, up to a slew of
0.25 ns at the slow corner, and the post-route stage gives every register clock pin over
150 ps at the slow corner a ``sg13g2_buf_16`` driver. Those registers are then clocked
early. The latest registers, at 2.90 to 2.96 ns, are the intake's operation registers
behind ``u_intake.u_op_gate``, whose branch runs through ``sg13g2_buf_4`` heads over long
routed wires near the west macros. The earliest, at 1.96 ns, are the multiplier
registers of ``u_filter.u_update.g_unit[0]``.

What changed for the next build
-------------------------------

The tree stage now keeps every clock pin under 0.14 ns of slew at the slow corner, in
balancing and in a last pass that makes any buffer over it larger, so that the post-route
stage has no clock driver to replace. A gate whose branch arrives more than 0.15 ns after
the other branches of its net is fed from one level higher, and a balancing step that
overshoots the latest branch of its net is undone. On the same repaired database with
placement parasitics, the last two changes took the ``clk`` spread from 0.499 to 0.365 ns
before legalization. The power figures show that the tree alone takes the design under
the goal, so the next build, with the new RTL, is judged on setup, spread and hold.
