Release 1.1: power, tree, hold, downsizing and ECO
==================================================

Release 1.1 was built by ``make signoff`` from a fresh clone of commit 6747d76, with
build/ a link to a new, empty folder: synthesis, placement, the tree, routing, balancing,
the post-route stage with its check on the updated kit, fill, the kit-update ECO, both
databases' views and their checks, the clock reports, ``make check``,
``scripts/check_eco.tcl`` and the scan shift and four-state reset simulations on each
netlist, then ``signoff run --record`` on both databases side by side. Both runs ended in
SIGNOFF PASS, goals and ``lock`` included (29 and 30 checks passed; ``record`` not
applicable, since it wrote the figures), and wrote runs/signoff.csv; the ECO's stages wrote
eco/changed_instances.txt. Those two files were committed unchanged as commit d4c4358, the
release commit, whose flow, RTL, constraints and configurations are those of 6747d76, and
the checkout was moved to it. There, ``signoff run signoff/dcr_bank.toml --release`` and
``signoff run signoff/dcr_bank_eco.toml --release`` ended in SIGNOFF PASS (30 and 31 checks
passed, ``record`` and ``lock`` among them; about half an hour each, side by side; excerpts at the
end of this record).

The build took 1 minute for synthesis, 3 for placement, 6 for the tree, 40 for routing,
15 for balancing, 12 for the post-route stage, 13, 5 and 6 for the ECO's three stages
(stage logs of the build), and 67 and 46 minutes for the two sign-off runs, the first
partly alongside the ECO's stages; DRC took 44 minutes of each.

The routed, balanced and post-route databases came out byte for byte as those of the fourth
build's stages run through make (runs/clock_tree.rst). The fourth build's recorded sign-off
runs (commit ae5e18f) had judged a frozen database that was finished by hand from an
earlier post-route result, which the stage's run through make then replaced, most likely
the stage's first downsizing (Downsizing after routing, below). Its figures (29.552 mW, setup +0.102 ns,
hold +0.065 ns, clock-pin slew 148.6 ps) are therefore not those of this build, whose
frozen database reads 29.616 mW, +0.177 ns, +0.062 ns and 142.0 ps. This record gives the
release build's figures. Power is the workload run at the typical corner; 1.0's figures
are those of the release runs of 69d480e.

.. image:: release_1_1_frozen.png
   :width: 600

Frozen database of the release build. The ECO database (``release_1_1_eco.png``) looks the
same at this scale.

Power
-----

=====================================  ==========  ==========  ==========  ==========
Sign-off figure                        1.0 frozen  1.1 frozen  1.0 ECO     1.1 ECO
=====================================  ==========  ==========  ==========  ==========
power on the workload (goal 40.0 mW)   49.219 mW   29.616 mW   50.145 mW   30.236 mW
clock network (``clock_power_mw``)     24.457 mW   6.319 mW    25.002 mW   6.571 mW
registers                              13.482 mW   12.364 mW   13.517 mW   12.416 mW
other logic, hold cells, ports         7.109 mW    6.763 mW    7.454 mW    7.077 mW
SRAMs                                  4.171 mW    4.171 mW    4.172 mW    4.172 mW
=====================================  ==========  ==========  ==========  ==========

The clock network's 6.319 mW is 0.258 of 1.0's, against the target of at most 16.3 mW
(two thirds). ``scripts/power_by_cause.tcl`` on the frozen database with this run's
per-instance power puts 1,179 cells in the clock network: the ``clk`` tree's free and upper
levels 3.05 mW, the buffers behind the ``clk`` gates 2.38 mW, the gates of both domains
0.38 mW, the SRAM taps 0.37 mW and the ``axi_clk`` tree and chain 0.12 mW (ECO: 3.17, 2.48,
0.38, 0.41 and 0.13 mW). The eleven new gates show in the registers: the SRAM capture
registers draw 0.373 mW behind their gates and the AXI registers 0.022 mW behind theirs.
The largest free-running bank is still the issue pool, 552 registers at 2.872 mW, which
has no load enable (specification, Clock gates). Before the tree was built,
``scripts/clock_power_estimate.tcl`` put the tree-stage clock network at 0.241 of 1.0's
(an estimate, runs/clock_tree.rst).

Clock tree
----------

From ``make clock_report`` on each final database and sign-off's ``clocks`` check where
named; spread and mean at the slow corner:

=============================================  ================  ================  ================
Figure                                         1.0 frozen        1.1 frozen        1.1 ECO
=============================================  ================  ================  ================
buffers in both trees, taps and chains         4,511             1,033             1,034
of which serve delay alone (``clk`` tree)      98 + 1,877 pad    10                10
``clk`` mean arrival, sign-off                 2.855 ns          1.879 ns          1.947 ns
``clk`` spread, sign-off (``clock_skew_ns``)   0.438 ns          0.421 ns          0.643 ns
port skew, sign-off                            0.169 ns          0.171 ns          0.179 ns
worst register clock-pin slew, typical         114.2 ps          142.0 ps          148.6 ps
worst gate enable before the tree's repair     -0.28 ns          +0.370 ns
=============================================  ================  ================  ================

The ``clk`` spread misses the aim of 0.30 ns: routing took it from 0.366 ns at the tree
stage to 0.615 ns, and the balancing stage brought it back to 0.434 ns. The late registers
sit in the west of the core behind ``sg13g2_buf_16`` leaves and parents that can't grow,
below one heavily loaded level-4 buffer and the op gate, and some clusters there join two
separate groups of registers (runs/clock_tree.rst, Where the ``clk`` spread comes from).
In the ECO database one register, ``u_issue.entry[5][8]``, arrives at 2.457 ns behind the
``sg13g2_buf_4`` that the ECO's clock-pin slew stage put beside it (its leaf,
``clk_tree_leaf_679``, is one of those clusters); without it the ECO's spread is 0.448 ns
(1.815 to 2.263 ns, by the clock report's arrivals). The worst clock-pin slew passes the
150 ps limit by 8.0 ps (frozen, ``u_intake.write_timestamp[0]``) and by 1.4 ps (ECO,
``u_issue.entry[4][7]``).

Hold
----

``scripts/hold_by_cause.tcl`` with this run's classes and sign-off's parasitics (an
estimate; each hold cell's worst path timed without its hold cells):

==================================  ===========  ===========  ===========  ===========
Hold cells                          1.0 frozen   1.1 frozen   1.0 ECO      1.1 ECO
==================================  ===========  ===========  ===========  ===========
on scan stitches                    1,427        59           1,427        59
on scan stitches and functional     71           3            71           3
functional, SRAM wrappers           88           140          88           140
functional, other units             316          105          316          105
total                               1,902        307          1,902        307
needed at some corner               77           65           83           70
==================================  ===========  ===========  ===========  ===========

All 65 cells that serve an endpoint missing hold without them are needed at the fast
corner only (70 in the ECO database). Most of 1.0's cells were margin: scan stitches need
almost none once the tree is narrower and the tree stage and global route keep 0.05 and
0.08 ns of hold margin in place of 0.1 and 0.15 ns (specification, Hold margins). The
chains were already ordered by placement, and every chain stays in one domain on rising
edges, so a lockup element would have removed none of them. The SRAM wrappers' cells grew
from 88 to 140: with the 1.0 ns lead the SRAM input hold binds at the fast corner
(specification, SRAM clock taps), where 15 of the 140 are needed (18 in the ECO database).
The hold cells draw 0.083 mW (0.36 mW in 1.0).

Downsizing after routing
------------------------

In the release build the post-route stage downsized 1,137 logic cells by one drive strength
(4,425 um2) above its floor of 0.60 ns, and ended at setup +0.177 ns and hold +0.062 ns on
the extraction as at sign-off. ``downsize_check`` timed the result on the updated kit as
sign-off extracts it: the worst path through a downsized cell keeps +0.327 ns, and none is
on a failing path; the database as a whole reads -0.227 ns there (22 endpoints), which is
the ECO's to repair.

The balancing stage's database of the fourth build, byte for byte the release build's, was
also finished without downsizing (floor 1000 ns, a copy of the stage's script, run by
hand), and that result went through the ECO's stages and sign-off's power, slack, clocks
and electrical checks. Against the release build:

=====================================  ==============  ==============
Sign-off figure                        No downsizing   Release build
=====================================  ==============  ==============
cells downsized                        0               1,137 (4,425 um2)
frozen power on the workload           29.689 mW       29.616 mW
frozen setup, slow                     +0.143 ns       +0.177 ns
frozen hold                            +0.063 ns       +0.062 ns
ECO power on the workload              30.307 mW       30.236 mW
ECO setup, slow, updated kit           +0.186 ns       +0.230 ns
=====================================  ==============  ==============

Downsizing saves 0.073 mW on the frozen database and 0.071 mW on the ECO (about 0.25%).
The setup figures are not a measure of it: both runs repair setup and slew after routing,
and their repairs differ. The stage is kept, since both databases keep positive setup and
every downsized cell keeps +0.327 ns on the updated kit, but its gain is small: the logic
draws 6.8 mW of the 29.6, and most of it is already at the smallest drive.

The fourth build's record (commit ae5e18f) gave a saving of 0.137 and 0.120 mW for these
1,137 cells. The frozen database that it had signed off was most likely the stage's first
downsizing, of 1,624 cells including repair buffers (runs/clock_tree.rst, Fourth build):
sign-off's setup of +0.102 ns on it equals that run's own figure, and its cell area is
2,789 um2 below the release build's. Those figures belong to that downsizing, which
``downsize_check`` had failed, and not to the one kept.

Kit-update ECO
--------------

On the updated kit the frozen database starts at -0.227 ns of setup (TNS -1.97 ns), against
-0.047 ns in 1.0. The ECO's first stage (``eco/eco.tcl``) replaced the 189 banned cells
(183 ``sg13g2_nor4_1`` and 6 ``sg13g2_nor4_2``), put 34 buffers beside drivers over 1 ns of
slew, and ended at setup +0.248 ns and hold +0.049 ns on the updated kit's extraction. Its
post-route repair (``eco/repair.tcl``) found nothing to do: no register needed a
useful-skew clock buffer, where 1.0's needed 61. The clock-pin slew stage
(``eco/clock_slew.tcl``) gave one register (``u_issue.entry[5][8]``, 166.9 ps at the slow
corner) a ``sg13g2_buf_4`` beside it, and left three that failed its screen of 0.2 ns of
hold at every input (``u_intake.write_timestamp[0]`` at 181.9 ps, ``u_issue.entry[2][7]``
and ``u_issue.entry[4][7]`` at 166 to 167 ps at the slow corner); all are under 150 ps at
the typical corner, where the limit applies, the worst at 148.6 ps. ``eco/changes.tcl``:
428 instances added, 189 removed, 7 resized of 62,127 placed cells, ``eco_changed_pct``
1.004 (at most 10); ``scripts/check_eco.tcl``: no banned cell left, no SRAM moved, ECO CHECK
PASS. Sign-off on the ECO database: setup +0.230 ns, hold +0.049 ns, 30.236 mW.

The project's checks in the build
---------------------------------

``make check`` passed (outline 2419.20 x 1512.00 um, corridors 141.04 um, six ``clk``
chains of 803 or 804 flops and two ``axi_clk`` chains of 581 or 582). The views' checks
passed for both databases: every SDC stands alone, and the Liberty models are within
12.6 ps (0.51%) of the frozen database and 13.0 ps (0.51%) of the ECO database at every
data port. The scan shift simulation passed every chain with 0 errors and the four-state
reset simulation passed on each netlist.

The flow's own fanout reports (``flow/postroute.txt``, ``eco/*.txt``) count the router's
antenna diodes as loads, and so list a few drivers over 8 (``fanout27773`` with 9 loads:
six gates and three ``sg13g2_antennanp``); sign-off's ``electrical`` check, which
leaves diodes out, reads at most 6 and passes.

Release runs
------------

Verdict lines of ``signoff run signoff/dcr_bank.toml --release`` at commit d4c4358::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 25 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  placement    3 of 3 items passed, 38 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  antenna      1 of 1 items passed, 98 s
    PASS  crossings    4 of 4 items passed, 135 s
    PASS  grid         7 of 7 items passed, 143 s
    PASS  parasitics   3 of 3 items passed, 152 s
    PASS  electrical   19 of 19 items passed, 153 s
    PASS  slack        30 of 30 items passed, 158 s
    PASS  corners      12 of 12 items passed, 159 s
    PASS  macros       7 of 7 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 161 s
    PASS  coverage     3 of 3 items passed, 164 s
    PASS  mutants      2 of 2 items passed, 230 s
    PASS  constrained  19 of 19 items passed, 273 s
    PASS  clocks       16 of 16 items passed, 273 s
    PASS  exceptions   3 of 3 items passed, 273 s
    PASS  sdc          21 of 21 items passed, 274 s
    PASS  gatesim      24 of 24 items passed, 275 s
    PASS  power        4 of 4 items passed, 352 s
    PASS  routing      6 of 6 items passed, 375 s
    PASS  rtl          6 of 6 items passed, 391 s
    PASS  ir           2 of 2 items passed, 525 s
    PASS  lvs          10 of 10 items passed, 640 s
    PASS  drc          3 of 3 items passed, 652 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dcr_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults

Verdict lines of ``signoff run signoff/dcr_bank_eco.toml --release`` at commit d4c4358::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 25 s
    PASS  placement    3 of 3 items passed, 48 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  structure    7 of 7 items passed, 67 s
    PASS  antenna      1 of 1 items passed, 108 s
    PASS  grid         7 of 7 items passed, 142 s
    PASS  parasitics   3 of 3 items passed, 149 s
    PASS  electrical   19 of 19 items passed, 150 s
    PASS  crossings    4 of 4 items passed, 150 s
    PASS  slack        30 of 30 items passed, 154 s
    PASS  corners      17 of 17 items passed, 161 s
    PASS  macros       7 of 7 items passed, 168 s
    PASS  equiv        6 of 6 items passed, 185 s
    PASS  coverage     3 of 3 items passed, 190 s
    PASS  exceptions   3 of 3 items passed, 258 s
    PASS  constrained  19 of 19 items passed, 259 s
    PASS  clocks       16 of 16 items passed, 265 s
    PASS  sdc          21 of 21 items passed, 275 s
    PASS  frozen       4 of 4 items passed, 294 s
    PASS  gatesim      24 of 24 items passed, 294 s
    PASS  mutants      2 of 2 items passed, 356 s
    PASS  power        4 of 4 items passed, 387 s
    PASS  routing      6 of 6 items passed, 414 s
    PASS  rtl          6 of 6 items passed, 428 s
    PASS  ir           2 of 2 items passed, 558 s
    PASS  lvs          10 of 10 items passed, 672 s
    PASS  drc          3 of 3 items passed, 692 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dcr_bank_eco: 31 passed; not applicable: rebuilt, levels, faults
