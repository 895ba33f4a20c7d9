Pending pool at interval 3
==========================

At ``ISSUE_INTERVAL`` 3 the issue slots come exactly at the classifier's rate of one record
every three cycles, so every record that waits for a slot must sit in the pending pool
beside the entries that the ``rec_ready`` rule keeps free for the records in flight. The
pool had six entries there, the rule's own need (1 + 5) and nothing more. Two ordinary
inputs then held the port below the classifier's rate. Swaps in groups of n channels
(e + 1 of n channels, then e of the same n, the groups in turn over 64 channels) leave n
records beyond the issue slots in each group. In-order records of 48 channels in
same-channel pairs, beside a channel that holds four early records, have the second record
of each pair charged L = 4 and waiting in the pool for its channel's burst rate. In both
cases the free count fell short of what the rule asks, and ``rec_ready`` stayed low.

We sized the pool for swaps of 16 channels, the most that interval 2 takes at the
classifier's rate, plus the rule's own need: 16 + 6 = 22 entries. The hold-back rule and
the pool's structure are unchanged, so the Murphi pipeline model stands as it is. The size
is the package function ``pool_entries`` of the interval, which the top level, intake and
issue share, and the free count ``pool_free`` and its net between intake and issue take
their width from it, 5 bits at interval 3 and 4 bits at intervals 1 and 2, where the pool
keeps 14 entries. The intake unit test has a source that makes one record due every three
cycles and holds it at the port until taken, and it must have taken every due record but
the last by the end of each run. Its pool sizes now follow the design's at every interval
(at interval 2 it had used 7 entries, where the design has 14), and its swap limits are
the figures that the design now gives.

With the old pool (``ISSUE_INTERVAL=3 POOL_ENTRIES=6 tests/intake/run.sh``)::

    interleaved swaps on 16 channels: 1115 of 1600 due records taken in 4800 cycles (0.232 per cycle), 3645 cycles waiting
    same-channel pairs, 1 of the other channels holding four: 481 of 1000 due records taken in 3000 cycles (0.160 per cycle), 2513 cycles waiting
    FAIL intake unit test: 12 errors

With 22 entries (``ISSUE_INTERVAL=3 tests/intake/run.sh``)::

    interleaved swaps on 16 channels: 1600 of 1600 due records taken in 4800 cycles (0.333 per cycle), 0 cycles waiting
    same-channel pairs, 1 of the other channels holding four: 1000 of 1000 due records taken in 3000 cycles (0.333 per cycle), 0 cycles waiting
    PASS intake unit test: 26582 records issued

Records taken per cycle at interval 3, from the same command with ``POOL_ENTRIES`` set
to each size:

=========================================  =====  =====  =====  =====
Input                                      6      14     21     22
=========================================  =====  =====  =====  =====
swaps in groups of 4 channels              0.276  0.333  0.333  0.333
swaps in groups of 8 channels              0.254  0.333  0.333  0.333
swaps in groups of 16 channels             0.232  0.297  0.330  0.333
pairs beside one channel holding four      0.160  0.333  0.333  0.333
pairs beside four channels holding four    0.182  0.333  0.333  0.333
=========================================  =====  =====  =====  =====

The unit test passes at intervals 1, 2 and 3 with the design's sizes. At interval 2
synthesis (``flow/synth.sh 2``) gives a netlist byte for byte equal to the one that was
laid out, and the same synthesis database (sha256 d34726da...), so every later stage of the
layout keeps its result. The bench (``signoff run
signoff/dcr_bank.toml --only design,bench``) passes 16 of 16 items with 59.004 M records/s
and a latency of 23 cycles. Synthesis at interval 3 (``flow/synth.sh 3 2``):

================================  ============  ===========
Cells at interval 3               6 entries     22 entries
================================  ============  ===========
standard cells                    113,866       138,245
logic                             48,016        58,967
flops                             6,635         7,451
buffers                           59,035        71,631
clock gates                       178           194
================================  ============  ===========

The pool's pick compares every entry's channel with those of all older entries, so its
logic grows with the square of the entries, and interval 3 now synthesizes to more cells
than interval 2 (132,813). Nothing at interval 3 was placed, routed or timed, and the bench
runs only the default interval.
