Post-route repair of the routed database
========================================

This run used the first form of the post-route repair, then called a timing ECO and run by
hand as ``flow/eco.tcl``. It is now ``flow/postroute.tcl``, a stage of ``make finish``, and
the word ECO is kept for the kit update. The commands and folders below are as they were run.

The first sign-off run missed setup by 1.89 ns in the issue pool and had 12 slew misses
(first_signoff.rst). We repaired the routed database as a scripted stage
(``flow/eco.tcl``, ``make eco``) instead of running the whole back end again. The stage
reads the routed database and the parasitics that sign-off extracted, puts a buf_8 beside
every driver with more than 1 ns of extracted slew, upsizes the drivers of SRAM address
pins over 0.55 ns, runs repair_design, setup repair on every failing endpoint and hold
repair, places only the new and resized cells (the other 63,547 stay locked), destroys the
wires of the 210 changed nets, and routes them again incrementally. The five cells that
the kit update bans stay out of every repair. The run took 13 minutes 53 seconds at 8
threads and added 186 cells.

``flow/finish.tcl`` then streamed the result (``make eco_finish``), and we ran the timing,
routing, antenna, placement and equivalence checks of sign-off on it
(``signoff run signoff/dcr_bank.toml -D final=build/flow/eco/final --only ...``):

===============================  =================  ==================
Figure                           Routed database    After the ECO
===============================  =================  ==================
setup WNS, slow corner           -1.89 ns           +0.148 ns
setup TNS                        -74.52 ns          0
hold WNS                         +0.010 ns          +0.035 ns
slew misses                      12                 0
clock buffers over fanout 8      12                 12
register clock pins over 150 ps  14                 19
unbuffered ports                 55                 50
antenna nets                     1                  0
router violations                0                  0
===============================  =================  ==================

From ``build/signoff_runs/eco``::

   PASS  placement    3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   figures: setup_slack_ns=0.14763 hold_slack_ns=0.035276

The ECO closes setup, slew and the antenna net. It cannot mend the clock tree's fanout and
slew or give every port a buffer, because those need the tree and the port buffers built
before routing.

A whole sign-off run on the ECO database followed
(``build/signoff_runs/eco_full``, not recorded into runs/signoff.csv). Every check passed
but four: ``clocks`` and ``electrical`` stay open with the misses above, ``slack`` and
``antenna`` fail only because their pending rows, written for the routed database, no
longer have anything under them, and ``record`` fails because setup slack moved away from
runs/signoff.csv. DRC (main and extra rules) found 0 markers in 37 minutes, LVS, IR drop,
gatesim, rtl and equiv passed, and the workload drew 39.6 mW. The pending rows stay as they
are, because the default configuration still signs off the routed database.

Changes for the next full pass
------------------------------

These changes were tried only through the clock tree, on placement estimates:

======================================================  ============  ===================  ======================
Clock tree                                              Over fanout   Clock pins over      Post-tree WNS, hold
                                                        8             150 ps (worst)
======================================================  ============  ===================  ======================
buffers 400 um apart (recorded run)                     12            5 (247 ps)           0.00, +0.07 ns
buffers 100 um apart                                    0             8 (281 ps)           +0.03, +0.09 ns
and clusters of 50 um                                   0             11 (183 ps)          -0.01, +0.09 ns
and long-wire repair at 200 um                          0             0 (85 ps)            -0.92, +0.08 ns
and long-wire repair at 300 um (kept)                   0             0 (95 ps)            -0.28, +0.09 ns
======================================================  ============  ===================  ======================

The 200 um repair added 416 clock buffers and 3.73 ns of latency, so we kept 300 um. Its
one failing endpoint had been repaired to +0.10 ns and was then broken by hold repair,
which the clock-tree stage still runs with ``-allow_setup_violations``. ``flow/repair.tcl``
now buffers every switching port (122 inputs and 92 outputs). None of this has been
routed yet.
