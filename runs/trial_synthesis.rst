Trial synthesis and the issue interval
======================================

We synthesized the complete RTL of commit 37816b1 at each allowed ``ISSUE_INTERVAL``
(``flow/synth.sh``, ORFS with the slow library) to choose the interval. The plan asked for
the interval that comes nearest 30,000 placed cells. Counts are from
``scripts/cell_counts.py`` on the synthesized netlist, before the mapper's buffers are
removed at the floorplan.

==========================  ==========  ==========  ==========
Figure                      i = 1       i = 2       i = 3
==========================  ==========  ==========  ==========
logic cells                 42,277      40,385      38,092
flops                       7,942       5,974       5,297
clock gates                 192         131         113
mapper buffers              51,566      50,029      46,860
18x18 multiplier units      7           4           3
peak records per second     118.0 M     59.0 M      39.3 M
sg13g2_mux4_1               0           0           0
sg13g2_nor4_1               167         181         160
sg13g2_nor4_2               5           4           6
sg13g2_dlygate4sd1_1        2           1           2
sg13g2_dlygate4sd2_1        2           3           3
==========================  ==========  ==========  ==========

Interval 2 placed as 60,004 standard cells (trial placement record), about twice the plan's
30,000. The plan's sizes assumed about 1,300 cells for each multiplier and 3,500 pipeline
flops. The filter needs wider shifters, seven gap products and two Newton multipliers
(datapath document), and every flop without a functional reset carries its own tie cell.
No interval comes near 30,000: interval 3 saves about 2,300 logic cells and 680 flops, but
its peak of 39.3 million records per second misses the workload goal of 59.0. Interval 1
adds 2,000 cells and 2,000 flops for a rate that no source needs. We therefore keep
interval 2, the smallest that meets the throughput goal.

The five cell types that the kit update bans appear at every interval, mostly as the
four-input NOR (160 to 181 instances). The ECO must replace them.
