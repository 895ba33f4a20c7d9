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
Cells (``flow/synth.sh``)           before, 2    after, 2     after, 3
==================================  ===========  ===========  ===========
logic                               55,854       62,509       66,341
flops                               7,935        9,167        8,683
buffers                             68,809       77,931       81,482
standard cells                      132,813      149,826      156,706
==================================  ===========  ===========  ===========

The count planes add 1,024 flops, and the pool's four entries about 200 more. Interval 3
has 26 entries, whose pick compares every entry with all older ones, and it is synthesized
only.
