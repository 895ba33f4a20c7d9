Repairs: overflow latency, record port rate and filter accuracy
===============================================================

Three defects of the design as released in 1.1 broke the requirements at every issue
interval and in revision 2. None of the bench's runs showed them, because each run's cases
stayed clear of the failing input. We wrote a test for each from the specification first,
saw it fail on the 1.1 RTL and model, then mended the RTL, the model and the documents
together, and the tests passed.

Overflow latency
----------------

An overflow record whose window is empty (distance 5 to 32767, gap reset or not) was decided
in cycle 3 as a group of one, went into the held-group register in cycle 4, joined the pool
at its end, was picked in cycle 5 and issued in cycle 6, so its word left at cycle 25, one
over the limit. The intake's direct path took restarts and in-order records only, and the
direct entry of ``issue`` had no place for a gap reset. Now a decision whose group begins
with its own record issues it in cycle 4, with lane 0's gap and gap reset in the direct
entry. Picking the held group a cycle earlier would have given cycle 24, at the limit, and
one more input to the pool's pick, which was already the longest path of ``issue``.

Record port rate
----------------

``rec_ready`` asked for n + min(S, 4n) free pool entries, with S the stored records of all
channels together. From five parked records on, that was 5n of the pool's six entries, so a
record was taken only with the context pipeline empty. The rule now charges each record in
flight with what its own channel may release: the exact count at the decision, L for a
record whose channel's bit is set or whose channel has an op ahead of it, L for the two
records of unknown channel, where L is the most that any channel holds (a bit per channel
written with the context word, and counts of the channels holding 1 to 4 records). Swaps of
16 interleaved channels at interval 2 also need the pool to hold eight records beyond the
issue slots, so the pool has 14 entries at interval 2 (6 before). The Murphi pipeline model
follows the new rule and checks that the bits and counts match the context words.

Filter after a restart and a loss burst
---------------------------------------

After a long first gap p00' is about g^2 p11, the predicted block was normalized to it, and
p11' kept only a few bits. k1 p01' then cancelled almost all of it, v11 rounded to 0, and
the scale k moved by one step a record, so p11 never regained its bits: p11 was 0 from
record 2 to at least record 17 and the word's rms error over records 300 to 600 was about
1,000 LSB against 22 for a double-precision filter. The scale now moves as far as the
leading ones ask in one record, and the update takes p00 and p01 as k0 R and k1 R and p11 in
a form without the difference when the leading ones show that it would cancel. The formats,
the SRAM words and the word's cycle are unchanged. The update has nine products, on 9, 5 or
4 multipliers at intervals 1, 2 and 3.

Before and after
----------------

Bench figures from ``signoff run signoff/dcr_bank.toml --only design,bench`` with the new
bench, on the 1.1 RTL and model (commit c238b0e) and on the repaired ones (commit 4ab1a1b
with the bench of the following commit). Model figures from ``model/convergence.py``.

=============================================  ===================  ===================
Figure                                         1.1                  Repaired
=============================================  ===================  ===================
worst overflow latency (``reorder``)           25 cycles            23 cycles
input A, 5 and 35 parked (``holdpool``)        0.167 per cycle      0.500 per cycle
input B, 16 and 8 channels (``holdpool``)      0.132, 0.163         0.333, 0.333
restart accuracy, six runs (``restart``)       6,565 to 33,820 LSB  10.22 to 34.84 LSB,
                                                                    each within its limit
restart profiles of the grid failing           45 of 55             1 of 55
filter unit test, new vectors                  about 3,830 of 4000  4000 of 4000
                                               fail                 pass
synthesized cells and macros in the core       53.0%                60.5%
=============================================  ===================  ===================

The profile that still fails, (meas_noise 0.01, init_var 100, q_freq 1e-8), reaches a p11
ratio of 1.229 after a burst right after the first record, and the review of the repairs
found more beyond the grid (design review, D2). The scale cannot go below 0 in the
covariance word, so these stay open (datapath document, Accuracy).

By trial syntheses at interval 2 (logic cells plus flops, each against the one before),
the update's forms and fifth multiplier cost about 8,500 cells, the hold-back rule with
its 512 channel bits about 3,700 and the pool's growth from 7 to 14 entries about 4,400.
The outline is fixed at RTL freeze, so the repaired netlist fills 60.5% of the core at the
floorplan and 66.8% as placed, against 53%. The floorplan check now holds the die to the
frozen outline and reports the utilization.

Layouts of the repaired design
------------------------------

The outline is fixed at RTL freeze, so every layout of the repaired netlist holds the same
die (2419.20 x 1512.00 um). Four layouts were started; each was stopped once the next one
had a cause to test, and the last was finished and judged by sign-off.

==============================================  ========  ==========  ============  =========
Layout                                          Commit    Tree stage  Global route  Extracted
==============================================  ========  ==========  ============  =========
first, pool of 14                               4ab1a1b   -0.52 ns    -1.28 ns      stopped
first, pool of 7                                4ab1a1b   -0.62 ns    stopped       stopped
second, loss count beside the distance          adacdf7   -0.41 ns    -1.20 ns      stopped
third, shift and rounding moved                 644b192   -0.62 ns    -1.34 ns      -0.67 ns
==============================================  ========  ==========  ============  =========

At the tree stage of the first layout the worst paths were the scaled square term of the
prediction (``term11_s8``, -0.72 ns), the write-back's rounding (``wb_cov``, -0.35 ns) and the
context write's loss count (``history_word``, -0.33 ns; -0.60 ns with the pool of 7). Each
had about 8.2 ns of logic, and each was captured 0.3 to 0.6 ns earlier than it was
launched, since the tree's ``clk`` spread was about 0.55 ns. The second layout formed the
loss count beside the distance (proved equal by Yosys), and the context write left the list.
The third moved the square term's scale shift into the cycle of the sums and took the
rounding's carries as prefix ANDs. The sums then became the worst path (-0.67 ns at the
tree stage), because the shift amount now comes from a tap of the exponent store, a read
through its multiplexer, and the rounding change gave ``wb_cov`` nothing measurable (-0.56
ns), because its shifter, not its increment, holds most of the cycle.

The third layout routed with no global-route overflow and no detailed-route violation
(68 minutes), at 69% utilization as placed after repair. Balancing took the extracted ``clk``
spread from 0.662 to 0.553 ns in three passes (38 minutes), and the post-route stage read
-1.141 ns of setup before its repair and -0.929 ns (TNS -11.64 ns) after it, hold +0.043
ns, both extracted as sign-off extracts. The extracted figure after routing, -0.67 ns, came
from the routing stage's own extraction; which of balancing and that difference in
extraction cost the 0.47 ns was not measured.

Lines from build/flow/postroute.txt of that build:

::

   after, extracted as at sign-off
   setup WNS -0.929 ns, TNS -11.64 ns
   hold WNS 0.043 ns, TNS 0.00 ns
   u_filter.u_prediction.u_sums.g_file.entry_data[8]$_DFF_P_/D   9.74   10.67   -0.93 (VIOLATED)
   u_filter.u_update.wb_cov[27]$_DFF_P_/D                        9.82   10.58   -0.76 (VIOLATED)
   u_filter.u_innovation.gap_nominal_s6[10]$_DFF_P_/D            9.54   10.25   -0.71 (VIOLATED)

``make signoff`` then ran from a fresh clone (commit 445d0b0 for the frozen database, whose
flow, RTL and constraints are 644b192's; 7117b5f for the ECO, which adds only pending rows),
with build/ linked to that build's folder, so that only the checks and the sign-off runs
were new. The frozen database's run ended in SIGNOFF FAIL: 26 checks passed, ``slack`` and
``goals`` failed and ``mutants`` stayed open.

::

   FAIL  slack        29 of 30 items passed, 152 s
           fail setup/func/slow_1p08V_125C: -0.92936 ns (at least 0), u_filter.u_prediction.u_exponent.g_file.g_tap[1].read_pointer$_SDFFE_PN0P_/Q to u_filter.u_prediction.u_sums.g_file.entry_data[8]$_DFF_P_/D; 46 of 16488 endpoints miss, by 11.64 ns in all
   PASS  drc          3 of 3 items passed, 3120 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail power_mw: 40.703 (at most 40)

===============================  ===================  ======================
Figure                           Release 1.1 frozen   Repaired, frozen
===============================  ===================  ======================
setup, slow corner               +0.177 ns            -0.929 ns
hold, fast corner                +0.062 ns            +0.054 ns
power on the workload            29.616 mW            40.703 mW
clock network power              6.319 mW             10.531 mW
clk spread, slow corner          0.421 ns             0.536 ns
cells counted by ``size``        46,482               63,816
cell area                        880,138 um2          1,248,549 um2
IR drop, worst rail              2.06 mV              0.877 mV
DRC markers, LVS                 0, clean             0, clean
===============================  ===================  ======================

The kit-update ECO on that database replaced 332 ``sg13g2_nor4_1`` and 14
``sg13g2_nor4_2`` and changed 1.679% of the cells (894 added, 346 removed, 237 resized;
``ECO CHECK PASS``). Its repair took setup on the updated kit from -1.145 to -0.933 ns
(TNS -59.74 to -23.63 ns) and left hold at +0.045 ns; the clock-pin slew stage raised the
``clk`` spread at the slow corner to 0.712 ns. Its sign-off run, on the updated kit, read:

::

   OPEN  slack        29 of 30 items passed, 135 s
           fail setup/func/slow_1p08V_125C: -0.9332 ns (at least 0), ... 132 of 16488 endpoints miss, by 23.63 ns in all
   PASS  frozen       4 of 4 items passed, 346 s

A run of its ``power``, ``ir`` and ``goals`` checks alone, started beside it to have the
figure early, read ``fail power_mw: 42.043 (at most 40)`` and an IR drop of 0.877 mV.

It ended in SIGNOFF FAIL with 27 checks passed, DRC (0 markers) and LVS among them:
setup and the power goal missed, and ``mutants`` failed because the run began before its
pending row was written; with the rows now in tb/pending both stand open.

What would close it, in the order we would try it: take the square term's shift amount from
a register of its own in the cycle of the sums instead of the exponent store's tap, split
the write-back's normalization shift over the two cycles before it, and cut the tree's
spread between the filter's stages, which costs every one of these paths 0.3 to 0.6 ns.
None of these was built in this run.
