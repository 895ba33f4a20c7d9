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

Power and hold by cause
-----------------------

``scripts/power_by_cause.tcl`` on the routed database with this run's per-instance power
puts 1,160 cells in the clock network. Its 6.360 mW are 3.46 mW in the free and upper
tree (1.98 mW of it in the 116 free leaf buffers), 2.21 mW in the buffers behind the
``clk`` gates, 0.34 mW in the gates of both domains, 0.26 mW in the ``axi_clk`` tree and
chain, and 0.10 mW in the SRAM taps. The registers draw as before, since the netlist is
release 1.0's. The largest free-running bank is still the issue unit's 552 registers at
2.85 mW.

``scripts/hold_by_cause.tcl`` on the same database and sign-off's parasitics (an
estimate, with each hold cell's path timed without its hold cells):

==================================  ===========  ===========
Hold cells                          Release 1.0  First build
==================================  ===========  ===========
on scan stitches                    1,427        858
on scan stitches and functional     71           47
functional, SRAM wrappers           88           0
functional, other units             316          337
total                               1,902        1,242
needed at some corner               77           70
==================================  ===========  ===========

With the SRAMs clocked 0.94 to 1.04 ns ahead of the registers, no hold cell sits on an
SRAM input. Scan stitches still hold most of the cells, and all but 18 of those 858 would
keep their path at or above zero at both corners without them. They are there because the
tree stage's hold repair keeps 0.1 ns of margin at the fast corner, where 388 of the 1,242
paths would keep only 0.05 to 0.1 ns. The chains are already ordered by placement, and
every chain stays in one domain on rising edges, so a lockup element would remove none of
them. Whether the margin can be narrowed is left for the hold step of the job.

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

Second build, tree stage
------------------------

The second build runs the whole flow on the release 1.1 RTL with the tree as the
specification now states it. Its tree stage ran twice. In the first run every SRAM tap
hung on the first two trunk nets, up to 2 mm from its SRAM, because the tap search counted
only nets that drive nothing but buffers, and the five taps on one trunk net made the whole
``clk`` tree late: the register mean at the end of the stage was 2.339 ns, about 0.4 ns
after the mean that the taps had been set against, so the leads came out at 1.25 to
1.54 ns. The search now takes any net above the leaves that drives no register, and a
``sg13g2_buf_8`` beside the tapped net's driver drives the long wire, so that the tapped
net sees one buffer input. The second run, with placement parasitics:

=============================================  ================  ================
Tree stage, slow corner unless named           Release 1.0       Second build
=============================================  ================  ================
buffers in both trees, taps included           4,511             1,023
clock network power, estimate at typical       24.662 mW         5.971 mW
ratio against release 1.0 (aim 0.667)          1                 0.242
``clk`` mean arrival                           2.927 ns          1.925 ns
``clk`` spread (placement parasitics)          not recorded      0.396 ns
``clk`` spread at the fast corner              not recorded      0.237 ns
worst register-to-gate enable before repair    -0.28 ns          -0.061 ns
SRAM lead                                      0.70 to 0.83 ns   0.68 to 1.08 ns
SRAM input hold before hold repair, slow/fast  not recorded      -0.04/-0.19 ns
hold buffers inserted by the stage             553               235
setup WNS after the stage's repair             -0.28 ns          +0.08 ns
=============================================  ================  ================

The estimate takes the eleven new gates as always open, because release 1.0's activity
has no record of them, and the new synthesis renamed much of the logic, so only 88,500 of
the activity's 207,189 names apply. It therefore overstates the new tree's power. The
worst gate enable before repair is ``u_issue.u_issue_gate``, 61 ps short, so the aim of
meeting every enable without repair is not reached yet. One gate was promoted
(``u_filter.g_stage_clock[21]``, 0.184 ns late), balancing took 56 steps in ``clk`` and 10
in ``axi_clk``, and no ``clk`` buffer needed a larger size for slew. Six SRAMs got their
lead within 0.08 ns; ``u_cov_ram1`` got 0.68 ns, from the nearest tap that had a load to
spare. The SRAM input hold before repair matches the specification's working (the fast
corner binds), and the stage's hold repair covers it. Routing of this build was started
at the end of the tree stage and is not recorded here.

The second build's routing ended with the session and its databases were lost with the
machine, so the next builds start again from synthesis.

Third build: routed
-------------------

Flow of commit 19e2ce2: the pre-tree repair timed each gate's enable against a gate clock
0.2 ns a stage ahead of its registers, and the hold margins became 0.05 ns at the tree
stage and 0.08 ns at global route. The worst enable before the tree stage's repair was
again ``u_issue.u_issue_gate`` at -0.061 ns, for two reasons found in its path. An ideal
clock's latency set on a gate's clock pin also reaches the registers behind the gate, so
the enable's launching register (behind ``u_intake.u_op_gate``) moved earlier by as much as
the gate did. And the tree builder moved each gate to its branch, which lengthened the
enable's last wire: its driver, a ``sg13g2_nand2_1``, took 0.673 ns at the tree stage against
0.333 ns in the pre-tree repair. The tree stage then gave 124 hold buffers and setup
+0.08 ns after its repair.

Routing took 37 minutes and ended with 0 violations, setup +0.38 ns and hold +0.05 ns on
extracted parasitics, but the stage failed its own log check: the SPEF named seven nets
exactly like the SRAM feed buffers that drive them (``sram_clock_feed_N``), and the timer
read those nets' nodes as pins of the buffers and dropped them (STA-1652). The feed nets
are now named ``sram_clock_feed_net_N``. On this routed database the clock report gave:

=============================================  ================  ================
Slow corner                                    Tree stage        Routed
=============================================  ================  ================
``clk`` registers, mean arrival                1.921 ns          1.885 ns
``clk`` earliest and latest                    1.730, 2.112 ns   1.692, 2.311 ns
``clk`` spread                                 0.382 ns          0.619 ns
``axi_clk`` spread                             0.190 ns          0.216 ns
register clock pins over 150 ps                8                 5
=============================================  ================  ================

The latest registers after routing were ``u_intake.op``, 0.39 ns through a ``sg13g2_buf_4``
leaf about 330 um from its parent buffer; the earliest, the ``u_filter.u_noise`` file behind
a ``sg13g2_buf_2`` gated buffer. That is the reason for the balancing stage on the routed
database (``flow/clock_balance.tcl``). Its first version anchored its window at the latest
register and put one ``sg13g2_buf_1`` ahead of every branch below it; in the session it
read 0.276 ns, but once routed and extracted 0.330 ns, with 35 delay buffers ahead of
branches holding 4,451 of the 4,820 registers, the ``clk`` mean moved from 1.885 to
2.137 ns, and a ``sg13g2_buf_1`` ahead of a ``sg13g2_buf_16`` head added 0.20 to 0.25 ns
where the session had seen about 0.15 ns. The balancing now centres its window on the
median, sizes each delay buffer to its head and works in passes, each routed and extracted
before the next is judged.

The post-route stage on this build (run by hand, with the first balancing) first showed
that the resizer refuses to insert a buffer after direct database edits in the same
session (EST-0104), which is why balancing is a stage of its own. With downsizing at a
floor of 0.30 ns it downsized 2,334 cells and ended at setup +0.161 ns, hold +0.049 ns.
On the updated kit as sign-off extracts it, the same database read -0.190 ns, and 53
downsized cells were on failing paths: the stage's own timing of the changed nets had
read its worst path at +0.297 ns.

Fourth build
------------

Flow of commit 773fd91 through routing, then the balancing and post-route stages of
commits 4136e38 to 4ac67fa run by hand on its routed database. The gates now move to the
centroid of their registers before the pre-tree repair, which times each enable against a
gate clock 0.3 ns plus 0.25 ns a buffer level early while the registers behind keep the
ideal clock, and the tree builder leaves the gates where they are.

=============================================  ================
Tree stage, slow corner, placement parasitics  Fourth build
=============================================  ================
worst register-to-gate enable before repair    +0.370 ns
``clk`` spread                                 0.366 ns
setup WNS after the stage's repair             +0.10 ns
hold WNS after the stage's repair              +0.05 ns
hold buffers inserted by the stage             100
=============================================  ================

Routing took 2,240 s, with setup -0.50 ns on global-route estimates. The balancing stage
read a ``clk`` spread of 0.615 ns on the routed database, 0.429 ns after its first pass
(108 tree buffers one size larger, 9 delay buffers) and 0.434 ns after its second (21 and
1); the third found nothing more to change, because the late registers sit behind leaves
and parents that are already ``sg13g2_buf_16``. The ``clk`` aim of 0.30 ns is not reached.
A trial that fed late branches from one level higher made it worse in the session
(0.805 ns): the moved heads loaded the upper nets and slowed every branch on them.

The post-route stage with a downsizing floor of 0.60 ns first downsized 1,624 cells and
ended at setup +0.102 ns; two of them, repair buffers driving long nets, were on paths that
failed on the updated kit (``downsize_check`` failed, worst -0.227 ns). With buffers,
inverters and cells driving more than four loads or 100 um of net left alone, it
downsized 1,137 logic cells (4,425 um2), ended at setup +0.177 ns and hold +0.062 ns with
307 hold cells, and ``downsize_check`` passed: on the updated kit the worst path through a
downsized cell keeps +0.327 ns. The database itself reads -0.227 ns there on 22
endpoints, which is the ECO's to repair.

Trial of Steiner-sized tree buffers
-----------------------------------

Commit 4ac67fa sized the tree's buffers for a Steiner estimate of their wire in place of
the sum of distances to each load. At the tree stage, on the fourth build's repaired
database with placement parasitics, it chose 40 ``sg13g2_buf_16`` in the ``clk`` tree and 3
in the ``axi_clk`` tree (against 60 and 48), the clock report's power at default activity
fell from 9.32 to 8.79 mW, the ``clk`` spread from 0.366 to 0.356 ns, and the worst gate
enable before repair read +0.355 ns. A build from a fresh clone of that commit then gave:

=============================================  ================  ================
Slow corner, extracted                         Fourth build      Steiner sizes
=============================================  ================  ================
routing, setup WNS                             not recorded      -0.11 ns
``clk`` spread after routing                   0.615 ns          0.608 ns
``clk`` spread after the balancing stage       0.434 ns          0.435 ns
post-route stage, setup WNS at its start       +0.235 ns         -0.635 ns
post-route stage, setup WNS at its end         +0.177 ns         -0.008 ns
cells downsized                                1,137             1,056
=============================================  ================  ================

With the smaller buffers the routed tree arrived later on some capture paths than the
repair could recover, and sign-off had read the fourth build's setup 0.075 ns below the
post-route stage's own figure, so the build was stopped after the post-route stage and the
sizing went back to the sum of distances. That gap of 0.075 ns was later found not to be
the timer's: the database that sign-off had read was finished by hand from an earlier
post-route result, most likely the first downsizing of 1,624 cells above, which had ended
at +0.102 ns. In the release build, finished by make, the post-route stage and
sign-off both read +0.177 ns (runs/release_1_1.rst).

Clock power estimate, fourth build
----------------------------------

``scripts/clock_power_estimate.tcl`` was run on release 1.0's tree-stage database, built
again from a clone of commit 773459c with ``make cts``, and on the fourth build's
tree-stage database, each with the activity file of the fourth build's recorded sign-off
run (commit ae5e18f, ``+test=workload``, typical corner). Release 1.0's own activity file
was lost with the earlier machine, so both databases get this one activity; every clock
gate of either database is named in it. It applied 196,083 names to the fourth build and
88,514 to release 1.0, whose net names differ; the clock pins below each gate get the
gate's recorded rate in both. These are estimates on placement parasitics, for comparing
the two trees, not sign-off figures.

=============================================  ================  ================
Tree stage, typical corner, estimate           Release 1.0       Fourth build
=============================================  ================  ================
clock network cells (buffers and gates)        4,382             1,165
of which buffers                               4,251             1,023
clock network power, estimate                  24.662 mW         5.947 mW
ratio against release 1.0 (aim 0.667)          1                 0.241
=============================================  ================  ================

Release 1.0's estimate is the same 24.662 mW that its own activity file gave for the first
build's table above. Sign-off's figures on the routed databases are 24.457 mW (1.0) and
6.320 mW (fourth build), a ratio of 0.258.

Where the ``clk`` spread comes from
-----------------------------------

The clock report's arrivals were written out register by register for the fourth build's
final frozen database (slow corner, extracted as at sign-off), each with its chain of tree
cells and their positions, and the latest registers' clock paths were read in a timing
report at the slow corner (with the flow SDC's 5% derate, so its stage delays are a little
longer than the arrivals below). Of the 4,820 ``clk`` registers, 4,629 arrive between
1.754 and 1.999 ns (median 1.868 ns), and 191 arrive between 2.0 and 2.174 ns. All 191
are in the west of the core, below two parents:

=============================================  =========  ==================
Registers above 2.0 ns                         Count      Latest
=============================================  =========  ==================
below ``clk_tree_level4_780`` (ungated and     135        2.155 ns
the SRAM read capture and reply gates)
``u_intake.op``, behind ``u_op_gate``          56         2.174 ns
=============================================  =========  ==================

- ``clk_tree_level4_780`` drives the most loaded level-4 net of the tree (seven loads,
  0.406 pF), and its whole subtree of 585 registers arrives late (1.890 to 2.155 ns). Two
  clock gates hang on it about 250 um away, the capture gate of ``u_win_ram0`` and the
  reply gate of ``u_intake``, and each gate's own stage takes 0.45 ns in the timing report,
  against 0.25 to 0.32 ns for the other gates on the paths read. Below them, the 64 SRAM read capture
  registers stand in rows about 650 um long under the SRAMs' pin edges, and their leaves
  are up to 275 um from their gated buffer.
- Some clusters of the tree span two separate groups of registers. The leaf
  ``clk_tree_leaf_679`` drives eight registers between y = 597 and 884 um, 270 um from its
  parent. Behind ``u_op_gate`` (at 362, 937 um), the gated buffer feeds a branch buffer
  placed at its leaves' centroid 314 um to the south, and one of that branch's leaves goes
  257 um back north, next to the gate: its eight registers are the latest of the design.
- The early end is not the cause: only the 1% earliest registers lie below 1.761 ns, and
  the latest 1% lie above 2.105 ns.

Every leaf and parent on these paths is already ``sg13g2_buf_16``, which is why the
balancing stage stops at 0.434 ns: it can only make buffers larger on the late side, and
with its window centred on the median it finds no branch wholly below it on the early
side. Delaying the rest of the tree instead puts its mean up: the first version of the
balancing stage, with its window anchored at the latest register, moved the third build's
mean from 1.885 to 2.137 ns and still read 0.330 ns once routed. What would narrow the
spread is in the tree builder: clusters that do not join separate groups of registers,
parents placed between their input and their loads, and the clock gates fed from a
lighter net. Each needs a build from the tree stage. The first of them was tried on a copy
of the fourth build (below); the other two were not tried for release 1.1.

Trial of cuts at gaps
---------------------

A trial on a copy of the fourth build changed the grouping of ``flow/clock_tree.tcl``
(``split_groups``) so that each bisection cut at the widest gap along its axis, where that
gap was at least 40 um and twice the gap at the even cut, among cuts that need no more
groups in all. It was meant to keep clusters such as ``clk_tree_leaf_679`` from joining two
groups of registers. The tree stage, timed by ``scripts/clock_report.tcl`` on placement
parasitics, read a ``clk`` spread of 0.418 ns (1.740 to 2.159 ns) against the fourth
build's 0.366 ns (1.753 to 2.119 ns), with the worst enable before repair at +0.359 ns
and setup +0.09 ns after the stage's repair. Since the tree stage was worse, routing was
stopped and the change was not committed.

Release 1.2: the tree builder at its causes
-------------------------------------------

The trials below changed ``flow/clock_tree.tcl`` one cause at a time and were each run
through the tree stage (``flow/cts.tcl``, four threads, 320 to 413 s) on release 1.1's
pre-tree database, which has no spare cells. Each was timed by ``scripts/clock_report.tcl``
at the slow and typical corners on placement parasitics, and its clock power estimated by
``scripts/clock_power_estimate.tcl`` with the activity of release 1.1's sign-off power run
(196,083 names applied). Trial 0 is the 1.1 builder and gave 1.1's tree stage again. These
are estimates for comparing trees; nothing here was routed.

To find what the slew target needs, every register clock pin of 1.1's tree stage was
compared with the same pin in 1.1's kit-update ECO database (updated kit, extracted, slow
corner). The median ratio is 1.04 and the 99th percentile 1.25. The only pins over 150 ps
there hung on two leaves that joined separate clumps of registers, ``clk_tree_leaf_679``
(0.077 ns at the tree stage, 0.188 ns in the ECO database) and ``clk_tree_leaf_59``
(0.084 and 0.182 ns): placement estimates underrate such long leaf wires.

=======================================  ======  ======  =============  ============  =======================  =====  ======  =====  =====
Trial (tree stage)                       Spread  Mean    Earliest,      Worst slew    clk buffers 1/2/4/8/16   Power  Enable  Setup  Hold
                                         ns      ns      latest ns      slow/typ ps                            mW     ns      ns     cells
=======================================  ======  ======  =============  ============  =======================  =====  ======  =====  =====
0: builder of 1.1                        0.366   1.923   1.753, 2.119   217 / 199     6/93/529/112/61          5.947  +0.370  +0.10  100
2: groups refined after halving          0.355   1.930   1.761, 2.116   251 / 236     6/83/559/101/52          5.683  +0.321  +0.10  99
3: 2, leaves at most 200 um across       0.458   1.946   1.744, 2.202   130 / 87      35/110/580/82/41         5.554  +0.314  +0.01  116
4: 2, buffer beside each gate            0.337   1.908   1.753, 2.089   251 / 236     6/83/559/101/52          5.671  +0.321  +0.10  111
5: 4, leaves cut at 100 um gaps          0.320   1.909   1.753, 2.073   129 / 87      35/100/566/95/43         5.622  +0.271  +0.10  107
6: 4, parents at the median              0.285   1.833   1.686, 1.971   251 / 236     6/83/557/105/50          5.620  +0.256  +0.11  104
7: 6, leaves cut at 100 um gaps (kept)   0.339   1.844   1.681, 2.020   129 / 86      35/100/562/102/40        5.565  +0.206  +0.10  102
8: 7, tree slew bound 0.12 ns            0.367   1.825   1.673, 2.040   116 / 83      32/72/553/136/46         5.692  +0.197  +0.10  128
9: 7, leaves cut at 200 um gaps          0.369   1.833   1.684, 2.053   129 / 86      11/92/561/103/44         5.575  +0.254  +0.08  99
10: 9, with 74 stand-in spare flops      0.363   1.839   1.700, 2.062   132 / 100     11/93/553/116/49         6.120  +0.265  +0.07  100
=======================================  ======  ======  =============  ============  =======================  =====  ======  =====  =====

Spread, mean and slew are at the slow corner. Enable is the worst setup slack from a
register to a clock gate enable before the stage's repair (always ``u_issue_gate``),
setup the stage's WNS after its repair. No trial put a delay-only buffer in the ``clk``
tree.

- Refining the groups after halving (trial 2) fixed ``channel_s5[4]``, which had been
  798 um from its leaf, and took 0.26 mW, but could not help where the nearer leaf was
  full.
- A gate that drives a long wire is slow: in trial 2 the history gate drove a ``buf_16``
  101 um away, a stage of 0.319 to 0.351 ns. With the buffer beside the gate the worst gate
  stage is 0.257 ns.
- Parents at the median of their loads and their driver gave the largest gain, 0.052 ns of
  spread and 0.075 ns of mean (trial 6).
- Cutting leaves at 100 um gaps removes every pin over 150 ps (worst 129 ps at slow), at
  the cost of lone-register leaves (``sg13g2_buf_1``, a 0.116 ns stage) that arrive early,
  about 0.05 ns of spread at this stage (trial 7 against 6). The routed balancing's delay
  buffers aim at that early side. A gap of 200 um was not better (trial 9), and a tighter
  slew bound of 0.12 ns (trial 8) cost spread and 26 hold cells.
- Trial 10 put 74 flops on the root net on a 170 um lattice, as stand-ins for the spares:
  the builder took them all, the worst pin read 132 ps and the estimate rose by about
  0.55 mW.
- Differences between close variants of about 0.03 ns (trials 7 and 9) are within what
  small changes in grouping move, so they are not read as causes.
- Not tried: feeding the history and op gates from a lighter net. They still hang 780 to
  910 um from ``clk_tree_level5_792``, the most loaded upper net, where the late tail of
  the west sits.

Trial 7's builder was kept. Trial 6 alone gave the narrowest tree stage, but left the two
leaves whose pins went over 150 ps in the ECO database.
