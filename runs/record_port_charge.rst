Record port charge by channel
=============================

The ``rec_ready`` rule charged every record in cycles 0 to 2 whose channel held stored
records with L, the most that any one channel holds. In interleaved swaps every in-order
record e belongs to a channel that holds one record (e + 1), so beside a single channel
that holds four early records each of them was charged four entries where it could release
one. The pool had been sized for swaps with L = 1 (14 entries at intervals 1 and 2, 22 at
3), and the swaps' released records wait in the pool for their channel's spacing, so the
rule found too few free entries and held the port back at every interval.

We now charge a record with what its own channel holds. The intake keeps a count of stored
records per channel, 0 to 4, as three 512-bit planes written with the context word, in
place of the single bit per channel. The port record takes its channel's count, or the
count of the word in the write stage when that is its channel, plus one for each op of its
channel in cycles 1 to 3, at most 4, and keeps that charge until its decision. Only the
record being accepted and the next one are still charged L, since their channels are not
known when ``rec_ready`` is formed, so the pool was resized for the swaps beside channels
that hold four: 14, 18 and 26 entries at intervals 1, 2 and 3. The intake and issue
document (Record port) gives the rule and the sizes, and the design review's section
Record port charge lists what its review found.

Intake unit test
----------------

Four new runs offer interleaved swaps of 16 and then 8 channels, round channels 0 to 59, at
one record every three cycles beside one and then four channels that hold four records
each, for 4,800 cycles. Each must take every record in the cycle that it falls due. With
the RTL before the change (``ISSUE_INTERVAL=i tests/intake/run.sh`` on the previous
commit's RTL with the new test)::

    interleaved swaps on 16 channels, 1 of the other channels holding four: 1597 of 1600 due records taken in 4800 cycles (0.333 per cycle), 1934 cycles waiting
    interleaved swaps on 16 channels, 4 of the other channels holding four: 1597 of 1600 due records taken in 4800 cycles (0.333 per cycle), 2522 cycles waiting
    FAIL intake unit test: 3 errors

=====================================  ================  ================  ================
Run (cycles a due record waited)       Interval 1        Interval 2        Interval 3
=====================================  ================  ================  ================
16 channels, 1 holding four            1,346             1,934             3,141 (0.320)
8 channels, 1 holding four             0                 0                 0
16 channels, 4 holding four            1,885             2,522             3,234 (0.314)
8 channels, 4 holding four             1,094             1,490             0
after the change, every run            0                 0                 0
=====================================  ================  ================  ================

The rates in parentheses are records taken per cycle where the port fell more than one
record behind. The 8-channel run beside one holder never failed, so it guards only the
rule's own need. After the change the whole unit test passes at intervals 1, 2 and 3
(``PASS intake unit test: 33032 records issued``).

Pool size
---------

The sizes are the smallest at which the swap runs take every record when due, from the
same command with ``POOL_ENTRIES`` set. A probe of the pool count during those runs read at
most 6, 11 and 20 entries taken at intervals 1, 2 and 3, and the rule's need beside the
peak is 7 at interval 2 and 6 at interval 3.

========================================  ===========================  ===========================
Pool entries (cycles waiting, 16 ch.)     New charge                   Old charge
========================================  ===========================  ===========================
interval 2                                16: 395, 17: 49, 18: 0       18: 792, 22: 0
interval 3                                24: 0.321, 25: 0.330, 26: 0  26: 0.321, 30: 0
========================================  ===========================  ===========================

With the old charge the pool would have needed 22 and 30 entries. At interval 2 that
synthesizes to 62,009 logic cells and 8,343 flops, against 62,509 and 9,167 with the new
charge and 18 entries, so the per-channel count costs about as much as the four extra
entries would have. We kept the count because it takes the overcharge off every record in
flight, not only in these runs, and keeps the pool's pick, which already bounds timing,
four entries shorter.

Models and bench
----------------

The Murphi pipeline model follows the change: a count per channel in place of the bit, and
the port record's charge with the ops ahead and the cap at the window. ``make model``
passes all five runs (``pipeline`` 3,233,390 states in 68 s at four threads). With the
ops-ahead term taken out of the model, ``pipeline_pool`` fails with ``held group does not
fit the pool`` after 95,635 states. The bench (``signoff run signoff/dcr_bank.toml --only
design,bench``) passes 16 of 16 items with 59.004 M records/s and a latency of 23 cycles,
and revision 2's bench passes as well after its RTL patch was rebased onto the new
``intake.sv``.

Synthesis
---------

==================================  ===========  ===========  ===========
Cells (``flow/synth.sh``)           before, 2    charge, 2    head bit, 2
==================================  ===========  ===========  ===========
logic                               55,854       62,509       63,212
flops                               7,935        9,167        9,185
buffers                             68,809       77,931       78,787
standard cells                      132,813      149,826      151,403
==================================  ===========  ===========  ===========

The count planes add 1,024 flops, the pool's four entries about 200 more, and the head
bits 18. At interval 3 the pool has 26 entries, and the design is synthesized only.

Pool pick and scan chains
-------------------------

The first placement of the new netlist missed setup by 0.73 ns after the clock tree, with
a total of -228 ns over 58 pool endpoints (flow log of the tree stage). With four more
entries the pick was longer by their compares: from ``entry_valid[0]`` through the compares
of every entry's channel with all older ones, about 2.5 ns of and/nand trees, then the
oldest-eligible priority and the shift select::

    u_issue.entry_valid[0][2]$_SDFF_PN0_/Q   2.970
    _185850_/Y (sg13g2_nand4_1)              4.502
    _186423_/X (sg13g2_and4_2)               5.559
    _200425_/Y (sg13g2_nand4_1)              8.888
    u_issue.entry[764]$_DFFE_PP_/D          10.662   slack -0.827 (slow, propagated clocks)

Each entry now carries a head bit, the first condition of eligibility, which the pool
update writes from the compares of the cycle. The bit lags one cycle behind the issue of an
older entry of its channel, which that issue already hides by setting the entry's age to 2.
No issue moved: the intake unit test's logs at intervals 1, 2 and 3 are identical line for
line with and without the bit. The Murphi pipeline model carries the same bit and an
invariant that a head entry has no older entry of its channel, which fails when the lanes'
check of the pool is taken out. After the tree the layout then read -0.36 ns with a total
of -5.65 ns, against -0.21 and -0.40 ns in the fourth layout.

The first placement also failed the floorplan check on the scan split: the counts bring
``clk`` to 8,004 scan flops (8,022 with the head bits), and six ``clk`` chains of 1,334
are longer than one ``axi_clk`` chain of 1,163. The place stage and the three SDCs now take seven ``clk``
chains (1,146 flops each) and one ``axi_clk`` chain.

Fifth layout
------------

The netlist with the head bits was laid out in the outline fixed at RTL freeze with the
flow unchanged but for the scan split (commit 5ee4a81). It fills 64.52% of the core at the
floorplan and 71.57% as placed (``make check``), against 60.58% and 66.54% in the fourth
layout. Global routing had no overflow, and detailed routing ended with no violation.
From the stage reports (slow corner; the tree stage and later on propagated clocks):

==========================================  ====================  ====================
Stage                                       Fourth layout         Fifth layout
==========================================  ====================  ====================
placement repair, WNS and TNS               -0.42, -9.25 ns       -0.50, -8.88 ns
clock tree, WNS and TNS                     -0.21, -0.40 ns       -0.36, -5.65 ns
global route repair, WNS and TNS            -1.03, -385.6 ns      -1.04, -419.6 ns
routed and extracted, WNS and TNS           -0.16, -0.38 ns       -0.77, -1.34 ns
``clk`` spread after balancing              0.505 ns              0.815 ns
post-route stage, before and after (WNS)    -0.400, +0.133 ns     -1.222, -0.262 ns
post-route stage, hold after                +0.034 ns             +0.051 ns
==========================================  ====================  ====================

The frozen database misses setup by 0.262 ns (TNS -1.68 ns) on extraction as at sign-off::

    u_filter.u_prediction.u_sums.g_file.entry_data[35]$_DFF_P_/D   9.92   10.19   -0.26 (VIOLATED)
    u_filter.u_innovation.gap_deviation_s8[27]$_DFF_P_/D          9.99   10.22   -0.23 (VIOLATED)
    u_issue.entry[597]$_DFFE_PP_/D                                 9.84    9.96   -0.12 (VIOLATED)

The post-route stage's sizing ran out of moves on these endpoints ("Unable to repair all
setup violations" at -0.254 ns). Two of them are filter paths that the RTL change did not
touch, which the fuller core and the wider spread of the tree lengthened. The kit-update
ECO's repair stage delays the clocks of such endpoints before it sizes, and the frozen flow
had no such step at 5ee4a81, so this database was open on ``slack``. The clock-delay stage
that followed closed it (clock_delays.rst).

Sign-off
--------

One ``make signoff`` in a clean checkout judged both databases, with build/ linked to the
fifth layout's folder. The frozen run::

    OPEN  slack        29 of 30 items passed, 118 s
            fail setup/func/slow_1p08V_125C: -0.26151 ns (at least 0), u_filter.u_prediction.scale_s8[0]$_DFF_P_/Q to u_filter.u_prediction.u_sums.g_file.entry_data[35]$_DFF_P_/D; 30 of 19029 endpoints miss, by 1.682 ns in all
    PASS  drc          3 of 3 items passed, 3035 s
    SIGNOFF OPEN dcr_bank (not signed off): 27 passed; open: mutants, slack; not applicable: frozen, rebuilt, levels, faults, record

Its other figures: hold +0.035 ns, workload power 34.227 mW (clock network 7.403 mW), IR
drop 0.17% (VDD 2.09 mV), 72,606 cells by ``size``, LVS clean. The kit-update ECO's repair
stage delayed the clocks of 526 registers on 133 leaf nets and then sized, from -0.476 ns
to -0.379 ns (TNS -24.46 to -6.25 ns) on the updated kit, so its database misses setup as
well. Its run had passed 19 checks when this record was written, and DRC and LVS had not
ended::

    OPEN  slack        27 of 30 items passed, 136 s
            fail setup/func/slow_1p08V_125C: -0.37856 ns (at least 0), u_intake.level_count[0][41]$_SDFFCE_PN0P_/Q to u_intake.rec_ready$_SDFF_PN0_/D; 66 of 19029 endpoints miss, by 6.25 ns in all
            fail hold/func/fast_1p32V_m40C: -0.053291 ns (at least 0), rec_valid to u_intake.port_valid$_SDFF_PN0_/D; 2 of 19024 endpoints miss, by 0.05348 ns in all

The ECO's worst path is the new rule's, from the level counts through L, the clamp and
the compare with the free entries into ``rec_ready``. A clock-delay stage in the frozen
flow and two more steps in the ECO's repair stage then closed both databases on the same
placement and routing (clock_delays.rst).
