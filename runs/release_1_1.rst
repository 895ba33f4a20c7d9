Release 1.1 build: power, tree, hold, downsizing and ECO
========================================================

This record gives the figures of the fourth build of release 1.1 (runs/clock_tree.rst),
the first whose databases went through every stage of the 1.1 flow and through sign-off.
Its stages are those of commit afb7ff7 (the tree stage and routing ran at 773fd91, the
balancing, post-route, fill and ECO stages at 4ac67fa, whose scripts for those stages
afb7ff7 keeps; afb7ff7 gives the same synthesized netlist and scan database, byte for
byte; a fresh clone of afb7ff7 then rebuilt the routed database byte for byte and the
balancing stage's report word for word, and the rest of that rebuild was not finished). The
frozen database was put through ``signoff run signoff/dcr_bank.toml`` and the ECO database
through ``signoff run signoff/dcr_bank_eco.toml``, first with ``--only
power,slack,clocks,electrical``, then whole. The whole runs passed every check but
``goals``, which asked for the two power rows of tb/pending to be removed since nothing
failed under them, and ``record``, whose figures were still 1.0's. With the rows removed,
at commit ae5e18f, ``--record`` runs of both ended in SIGNOFF PASS (28 and 29 checks
passed; ``lock`` not applicable in that checkout, and passing with ``--only lock`` in the
project's) and wrote runs/signoff.csv. DRC gave 0 markers, LVS was clean, IR drop 0.18% and
0.19%. The release runs
(``make signoff`` from a fresh clone with an empty build, then ``--release``) are the next
step, and this record does not stand for them. Power is the workload run at the typical
corner; 1.0's figures are those of the release runs of 69d480e.

.. image:: release_1_1_frozen.png
   :width: 600

Frozen database. The ECO database (``release_1_1_eco.png``) looks the same at this scale.

Power
-----

=====================================  ==========  ==========  ==========  ==========
Sign-off figure                        1.0 frozen  1.1 frozen  1.0 ECO     1.1 ECO
=====================================  ==========  ==========  ==========  ==========
power on the workload (goal 40.0 mW)   49.219 mW   29.552 mW   50.145 mW   30.187 mW
clock network (``clock_power_mw``)     24.457 mW   6.320 mW    25.002 mW   6.573 mW
registers                              13.482 mW   12.362 mW   13.517 mW   12.412 mW
other logic, hold cells, ports         7.109 mW    6.698 mW    7.454 mW    7.029 mW
SRAMs                                  4.171 mW    4.171 mW    4.172 mW    4.172 mW
=====================================  ==========  ==========  ==========  ==========

The clock network's 6.320 mW is 0.258 of 1.0's, against the target of at most 16.3 mW
(two thirds). ``scripts/power_by_cause.tcl`` on the frozen database with this run's
per-instance power puts 1,179 cells in the clock network: the ``clk`` tree's free and upper
levels 3.05 mW, the buffers behind the ``clk`` gates 2.38 mW, the gates of both domains
0.39 mW, the SRAM taps 0.37 mW and the ``axi_clk`` tree and chain 0.12 mW. The eleven new
gates show in the registers: the SRAM capture registers draw 0.373 mW behind their gates
and the AXI registers 0.022 mW behind theirs. The largest free-running bank is still the
issue pool, 552 registers at 2.872 mW, which has no load enable (specification, Clock
gates).

Clock tree
----------

From ``make clock_report`` figures of the tree stage and the balancing stage's extraction;
spread and mean at the slow corner, by sign-off's ``clocks`` check where named:

=============================================  ================  ================
Figure                                         1.0 frozen        1.1 frozen
=============================================  ================  ================
buffers in both trees, taps and chains         4,511             1,033
of which serve delay alone (``clk`` tree)      98 + 1,877 pad    10
``clk`` mean arrival, sign-off                 2.855 ns          1.880 ns
``clk`` spread, sign-off (``clock_skew_ns``)   0.438 ns          0.420 ns
port skew, sign-off                            0.169 ns          0.180 ns
worst register clock-pin slew, typical         114.2 ps          148.6 ps
worst gate enable before the tree's repair     -0.28 ns          +0.370 ns
=============================================  ================  ================

The ``clk`` spread misses the aim of 0.30 ns: routing took it from 0.366 ns at the tree
stage to 0.615 ns, and the balancing stage brought it back to 0.434 ns (runs/clock_tree.rst),
where the late registers sit behind ``sg13g2_buf_16`` leaves and parents that can't grow.
The worst clock-pin slew, ``u_intake.write_timestamp[0]``, passes the 150 ps limit by 1.4 ps.
In the ECO database the spread is 0.447 ns and the worst slew 131.7 ps.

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
needed at some corner               77           67           83           71
==================================  ===========  ===========  ===========  ===========

All 67 cells that serve an endpoint missing hold without them are needed at the fast
corner only. Most of 1.0's cells were margin: scan stitches need almost none once the
tree is narrower and the tree stage and global route keep 0.05 and 0.08 ns of hold margin
in place of 0.1 and 0.15 ns (specification, Hold margins). The chains were already
ordered by placement, and every chain stays in one domain on rising edges, so a lockup
element would have removed none of them. The SRAM wrappers' cells grew from 88 to 140:
with the 1.0 ns lead the SRAM input hold binds at the fast corner (specification, SRAM
clock taps), where 18 of the 140 are needed. The hold cells draw 0.083 mW (0.36 mW in 1.0).

Downsizing after routing
------------------------

The same balanced database was finished twice, with the post-route stage's downsizing
(floor 0.60 ns) and with it switched off (floor 1000 ns, a copy of the stage's script), and
both results went through the ECO's stages and sign-off's power, slack, clocks and
electrical checks:

=====================================  ==============  ==============
Sign-off figure                        No downsizing   Downsizing
=====================================  ==============  ==============
cells downsized                        0               1,137 (4,425 um2)
frozen power on the workload           29.689 mW       29.552 mW
frozen setup, slow                     +0.143 ns       +0.102 ns
frozen hold                            +0.063 ns       +0.065 ns
ECO power on the workload              30.307 mW       30.187 mW
ECO setup, slow, updated kit           +0.186 ns       +0.155 ns
``downsize_check``: worst path through
a downsized cell on the updated kit     not applicable  +0.327 ns
=====================================  ==============  ==============

Downsizing saves 0.137 mW on the frozen database and 0.120 mW on the ECO (about 0.45%), for
0.041 and 0.031 ns of setup. The stage is kept, since both databases keep positive setup
and every downsized cell keeps +0.327 ns on the updated kit, but its gain is small: the
logic draws 6.7 mW of the 29.6, and most of it is already at the smallest drive.

Kit-update ECO
--------------

On the updated kit the frozen database starts at -0.227 ns of setup (22 endpoints, the
issue pool's entries and the prediction's gap products), against -0.047 ns in 1.0. The
ECO's first stage (``eco/eco.tcl``) replaced the 189 banned cells (183 ``sg13g2_nor4_1``
and 6 ``sg13g2_nor4_2``), put 43 buffers beside drivers over 1 ns of slew and repaired setup
to +0.155 ns after routing. Its post-route repair (``eco/repair.tcl``) then found nothing to
do: no register needed a useful-skew clock buffer, where 1.0's needed 61. The clock-pin
slew stage gave one register (``u_intake.write_timestamp[0]``, 202.2 ps at the slow corner)
a ``sg13g2_buf_4`` beside it and left four pins at 170 to 171 ps at the slow corner, which
are under 150 ps at the typical corner where the limit applies. ``eco/changes.tcl``: 438
instances added, 189 removed, 6 resized of 62,120 placed cells, ``eco_changed_pct`` 1.019
(at most 10); ``scripts/check_eco.tcl``: no banned cell left, no SRAM moved, ECO CHECK PASS.
