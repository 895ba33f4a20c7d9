dcr_bank specification
======================

The bank recovers the service clocks of 512 E1 and teleprotection channels. The packet
classifier hands us one record per packet (channel, RTP sequence number, 32-bit
differential timestamp, flags). We put each channel's records back in sequence order, run
one step of that channel's two-state Kalman filter (phase and frequency), write the new
state back to SRAM and send the channel's clock synthesizer a 32-bit frequency word. The
block is one flat level, ``dcr_bank``, on IHP SG13G2 at 118 MHz, with seven 512x32
two-port SRAMs and about 64,000 placed standard cells.

This document is the plan that the RTL, the testbench and the flow are built from. The
ports and registers are specified in the interface document, the intake rules in the
intake and issue document, and the filter arithmetic in the datapath document. Figures
marked as estimates come from the plan or from models, not from a run.

Units
-----

=================  ===============================  ==============================================
Unit               Module                           Job
=================  ===============================  ==============================================
intake             ``intake``                       port register, context read-modify-write,
                                                    sequence check, reorder window, loss counting,
                                                    context sweep, per-channel register commands
issue              ``issue``                        pending pool, oldest eligible record, same-channel
                                                    scoreboard, state and covariance read addresses,
                                                    profile sampling
innovation         ``innovation``                   predicted phase, phase error
prediction         ``prediction``, ``reciprocal``   covariance over the gap, process noise,
                                                    renormalization, innovation variance and its
                                                    reciprocal
update             ``update``                       gains, state and covariance update, write-back,
                                                    write-back history for the forward
output             ``freq_output``                  frequency word port register
registers          ``axi_regs``                     AXI4-Lite slave, eight noise profiles,
                                                    per-channel access handshake to the intake
=================  ===============================  ==============================================

``filter`` groups innovation, prediction and update. Every kit cell that the RTL names sits
behind a wrapper: ``sram_2p_512x32`` (macro, read-capture register, tie-offs),
``clock_gate`` (sg13g2_slgcp_1) and ``reset_sync``. The gain and update products go through
``mult18``, which has two pipeline stages, and the two Newton products of the reciprocal
are 9 x 18 bits with one stage each.

Issue interval
--------------

The parameter ``ISSUE_INTERVAL`` (1 to 3, default 2) is the least number of cycles between
two issued records. It sets how many of the nine gain and update products of one record
share a ``mult18`` (9, 5 or 4 units, derived in the datapath document) and the record
port's peak rate, 118 MHz divided by the interval. At 2 the block takes 59.0 million
records per second, against the classifier's 39.3 million (one record every three cycles).
The spare slots drain reorder releases and register commands. While nothing waits in the
pending pool, the port keeps its peak rate for records of channels that hold no early
records and had no record in the four cycles before, however many the other channels hold.
At 2 and 3, swaps of adjacent sequence numbers of one channel, with many channels
interleaved, are taken at the classifier's rate while the swapped pairs of up to 16
channels overlap in the stream, whatever the other channels hold, and more slowly when more
overlap. At 3 the same holds for in-order records that come in same-channel pairs while
other channels hold four early records each. For this a record is charged at the port with
what its own channel holds, and the pending pool has 14, 18 and 26 entries at 1, 2 and 3
(Intake and issue, section Record port). The interval was chosen by trial synthesis, recorded in runs/.

Pipeline and cycle budget
-------------------------

Cycle 0 is the record port register. The latency limit is 24 cycles to the frequency port
register.

========  ================================================================
Cycle     Work
========  ================================================================
1, 2      context address to the SRAM, access, capture
3         context forward, sequence check, decision
4         issue, state and covariance read addresses, context write, window store or read
5         SRAM access and capture, gap products
6         forward select from the write-back history, gap products
7 to 21   prediction, reciprocal, gains and update (datapath document)
22        write-back register and output register
23        frequency port register
========  ================================================================

A record that issues at once (a restart, an in-order record, or an overflow of a channel
whose window is empty) therefore leaves the block 23 cycles after it entered, one cycle
inside the limit. The bench measures this as ``FIGURE latency_cycles``. The datapath
document gives the exact stage of each product.

Each stage has a budget derived from the slow corner (1.08 V, 125 C):

=======================================  ========
Item                                     ns
=======================================  ========
clock period                             8.474
setup uncertainty                        -0.25
clock-to-output of sg13g2_dfrbp_1        -0.40
setup of the capturing flop              -0.15
=======================================  ========

That leaves 7.67 ns, which the 5% late derate shrinks to 7.3 ns of logic and wire. We aim
at 6.5 ns at synthesis, because placement and scan muxes (about 0.18 ns) take the rest.

The SRAM read path is the exception. Read data appears 6.6 to 6.9 ns after the macro's
clock edge, which is 7.25 ns with the late derate. The capture register sits at the pins,
and the SRAM clock pins are taken from the tree 1.0 ns ahead of the registers (SRAM clock
taps), so the path has about 1.8 ns of slack (estimate, from the macro's Liberty). The
early clock also covers the macro's input hold requirement (0.3 to 1.4 ns at the slow
corner).

Hazards, stalls and forwards
----------------------------

A channel's state and covariance are read at cycle R = 4, used at U = 6 and written at
W = 22 (``STATE_READ``, ``STATE_USE`` and ``STATE_WRITE`` in ``dcr_pkg``). For a record
whose predecessor on the same channel issued d cycles earlier:

===================  =====================================================================
Spacing d            Action
===================  =====================================================================
d < W - U            The record waits in the pending pool. A channel's burst rate is
                     therefore one record per 16 cycles.
W - U <= d <= W - R  The record takes state and covariance from the write-back history
                     (the write-back register and the older write-backs that a forward
                     can still need, newest first). Its SRAM reads are not performed.
d > W - R            The SRAM read is current.
===================  =====================================================================

At d = W - R the read and the predecessor's write would meet on one address in one cycle,
which the macros do not resolve. The forward covers that case, so no port ever reads an
address that the other port writes in the same cycle. The context read-modify-write follows
the same rule with R = 1, U = 3 and W = 4 and never waits. Per-channel register commands
use the context pipeline too, so they are ordered with records. The RTL derives all three
cases from the constants, never from literal cycle numbers.

Memories
--------

All seven macros are RM_IHPSG13_2P_512x32_c2_bm_bist, one word per channel, with both
ports on ``clk``. Port A reads and port B writes. ``A_DLY`` and ``B_DLY`` are tied to 1
as the macro's datasheet asks, and the BIST inputs to 0.

=====================  ================================================  ================  =================
Instance               Contents                                          Port A            Port B
=====================  ================================================  ================  =================
``u_ctx_ram``          channel context (intake and issue document)       read per record   write-back
``u_win_ram0``, ``1``  four 16-bit early timestamps, slots 0 and 1 in 0  read per record   masked store
``u_phase_ram``        phase, 20.12                                      read at issue     write-back
``u_freq_ram``         frequency deviation, 4.28                         read at issue     write-back
``u_cov_ram0``, ``1``  p00, p01, p11, exponent and scale (64 bits)       read at issue     write-back
=====================  ================================================  ================  =================

After a core reset the intake writes every context word (512 cycles) before ``rec_ready``
rises, so the power-up contents of the context never reach control logic. State and
covariance words are read only for channels whose context says they were initialized.

Each wrapper checks in simulation that its two ports never meet on one address in one
cycle. The check is armed by the wrapper's first reset (``rst_n`` of the core, after its
synchronizer), because before it the enables come from registers that no reset has
reached yet. The arming register feeds only the assertion, so synthesis removes it.

Clocks
------

=============  ============  ===========  ============================================
Clock          Source        Period       Loads
=============  ============  ===========  ============================================
``clk``        port, west    8.474 ns     intake, issue, filter, SRAMs, output
``axi_clk``    port, south   16.948 ns    ``axi_regs``
=============  ============  ===========  ============================================

``axi_clk`` is divided by two from ``clk`` outside the block, with its rising edges aligned
to every other rising edge of ``clk``. Both clocks are created on their ports and timed
together, with no clock groups, so paths between them are ordinary timed paths and need
no synchronizer. Because a one-cycle pulse of ``clk`` can fall between two ``axi_clk``
edges, everything the core sends to ``axi_regs`` is a level held until acknowledged
(four-phase request and acknowledge, interface document).

In scan shift both clocks run at 40 ns (25 MHz), ``scan_en`` and ``test_mode`` are 1, and
the clock gates are open through their test enable (``scan_en``). The block is full scan
with eight chains. Every chain stays inside one clock domain, so no chain needs a lockup
latch. The domains share the eight chains so that the longest chain is as short as that
allows, and the chains of one domain differ in length by at most one flop. With the 4,811
``clk`` and 1,163 ``axi_clk`` flops of the trial placement run, six chains serve ``clk``
(801 or 802 flops) and two serve ``axi_clk`` (581 or 582). Five and three would give
``clk`` chains of 963 flops, and seven and one an ``axi_clk`` chain of 1,163. Release 1.1
adds seven ``read_done`` flops to ``clk``, and its placed netlist has six ``clk`` chains of
803 or 804 flops and two ``axi_clk`` chains of 581 or 582 (floorplan check). The repairs
after 1.1 brought ``clk`` to 6,774 scan flops, where six chains of 1,129 flops with two of
581 or 582 were still the shortest split. The intake's counts of stored records and the pool's head bits
bring ``clk`` to 8,022, so seven chains of 1,146 flops serve ``clk`` and one of 1,163 serves
``axi_clk``, against 1,337 with six and two (floorplan check). Chains 0 to 6 are
the ``clk`` chains and chain 7 the ``axi_clk`` chain.

Clock gates
~~~~~~~~~~~

Clock gates (``clock_gate``) sit on the pipeline stage registers, enabled by the stage's
valid bit, and on the profile registers, enabled by their write strobe. A gate on a bank
with a synchronous reset is also enabled while its domain's reset is asserted, so that the
reset reaches the registers behind it. Release 1.1 adds eleven gates, so there are 142 in
all. Each new one sits on a bank that release 1.0 clocked every cycle although it loads
rarely, and each is named by its row in the power-by-cause table of release 1.0
(runs/power_by_cause.rst). The load rates are counted over the workload run of the
testbench (9,730 ``clk`` and 4,865 ``axi_clk`` edges):

=====================================  ======  ======  =========================================
Bank (gate)                            Flops   Loads   Enable
=====================================  ======  ======  =========================================
SRAM read capture, one gate in each    7 x 32  0 to    read enable of the cycle before; no reset
wrapper (``u_capture_gate``)                   28%
intake command reply ``chan_rdata``    16      0.8%    ``use_command``, or reset
(``u_reply_gate``)
AXI write data and strobes             36      2.1%    ``write_data_take``; no reset
(``u_write_data_gate``)
AXI per-channel command ``chan_*``     34      1.5%    ``channel_start``, or reset
(``u_command_gate``)
AXI read response ``s_axi_r*``         35      3.8%    read address held, or reset
(``u_read_response_gate``)
=====================================  ======  ======  =========================================

The repairs brought the count to 182, and two banks of ``issue`` then took gates of their own,
so there are 213 at interval 2. Each pending-pool entry (49 flops) has a gate that is open
while the entry or the entry above it is valid, or while a held group waits to join. Each
stage of the issue history (9 flops) is clocked only when the stage before it holds an issue.
The workload never fills the pool, and in the first layout of the repaired design, where the
entries were clocked in every cycle, they drew 3.53 mW of the 40.70 mW that sign-off measured.

In release 1.0 these banks drew 2.09 mW, their own power plus their share of the clock
buffers that drive them. The macro holds its read data until its next read, so a capture
register that is not clocked after a cycle without a read keeps the word that it would
have loaded again. The largest free-running banks stay as they are. The issue pool
(``u_issue.entry``, 300 flops and 2.0 mW in release 1.0, 918 flops with the pool of
18 entries) has no load enable, because its age counters run in every entry, and the issue
history (153 flops) shifts in 74% of the cycles. The held group of the issue unit (87
flops) loads in 27% of the cycles, but its only enable is a late decision signal that a
gate ahead of the registers would have to meet earlier.

Clock tree
~~~~~~~~~~

Release 1.0 used the stock tree builder with a buffer every 50 um and then padded the
leaves until the gated branches and the free ones arrived together. That took 2,516 tree
buffers and 1,877 padding buffers, put the mean ``clk`` arrival at 2.855 ns at the slow
corner and clocked the gates about 1.9 ns ahead of their registers. The clock network
drew 24.5 mW of the 49.2 mW on the workload, 5.3 mW of it in the padding buffers. From
release 1.1 the trees are built by ``flow/clock_tree.tcl`` so that every register of a
domain is reached through the same number of cells, without padding.

The kit limits every fanout to 8, clock nets included, so the register count sets the
number of levels. The tree is built from the registers up:

#. The registers behind each clock gate are cut into groups of at most 8 by repeated
   halving across the wider side of their bounding box. Halving cuts by count, so a
   group at the edge of a cut can take registers from two separate clumps. A few rounds
   then move each register to a nearer group that has room, or swap it with a register
   of that group where both come nearer to their groups, for a gain over 5 um. A group
   whose registers still lie more than 100 um apart along either axis is cut there. Each
   group gets a leaf buffer at its centroid. The free registers of the domain, the spare
   flops among them, are grouped the same way.
#. The leaf buffers of one gate are grouped again (halving and the same refinement), 8
   at most, until at most 8 remain. The gate drives them through one buffer beside its
   output, because the gate cell has the drive of a ``sg13g2_buf_1`` and a load limit of
   0.3 pF and must never drive a long wire. The gate itself stands at the centroid of its
   registers, where the placement stage's timing repair put it (see below). A gate with k
   levels of buffers below its own buffer therefore stands at level k + 2, counting the
   leaf buffers as level 1.
#. Level by level, every node that has no parent yet (free leaf buffers at level 1, each
   gate at its own level, and the buffers of the level below) is grouped with the others
   of its level and gets a parent buffer. From level 3 up a group holds at most 7, so that
   every upper net has a load free for an SRAM tap. The level with a single node is the
   top.
#. The top is fed from the port through a trunk of ``sg13g2_buf_16`` repeaters at most
   600 um apart.
#. From the top down, every branch and level buffer moves to the median of its loads and
   its own driver and is sized again there. That gives the least wire from the driver
   through the buffer to its loads. At the centroid of its loads alone a parent far from
   its driver made the loads on the driver's side go out and back.

A gate thus takes the place of one buffer on its registers' path. Each buffer starts as
the smallest of ``sg13g2_buf_2``, ``_4``, ``_8`` and ``_16`` whose load (the inputs it
drives plus 0.19 fF/um of wire from it to each) stays under 45, 90, 180 or 360 fF. The sum
of distances is two to four times a Steiner tree over eight pins, so the sizes come out
large (60 ``sg13g2_buf_16`` in the ``clk`` tree and 48 in the ``axi_clk`` tree). A trial
that sized for a Steiner estimate instead (the half perimeter times 1 + 0.06 for each pin
past three) chose 40 and 3, and lowered the tree stage's clock power at default activity
from 9.32 to 8.79 mW, but in its routed build the post-route stage started from -0.635 ns
of setup and ended at -0.008 ns, where the same flow with the larger sizes ended at
+0.177 ns (runs/clock_tree.rst), so the larger sizes stay.

With the 4,811 ``clk`` registers of release 1.0 under 91 gates and 928 free ones, that
makes about 600 leaf buffers and six levels. The ``clk`` pin sits on the west edge at
y = 1240.56 um, and the top of the tree near the centroid of the register mass at about
(1510, 800) um, some 1,950 um away along the wires, so the trunk has four repeaters. The
1,163 ``axi_clk`` registers make five levels below one trunk repeater at the south pin.
About 1,000 buffers serve both trees, against 4,393 in release 1.0.

Equal numbers of cells leave the differences of wire and load, which are evened out where
branches join. First, once for each gate of the port's own tree and before any balancing,
a gate whose branch arrives more than 0.15 ns after the other branches of its net, because
its registers are spread far, is fed from the net one level higher if that net has a load
to spare below the 7 of an upper net, where its own long wires take up the delay of the
stage that it skips. Then, from
the leaves up, at every net that drives more than one branch, each branch whose registers
arrive on average more than 30 ps before the latest branch of the net gets a buffer one
size smaller at its head, and a lone late branch gets one a size larger, one step per
round. A step that overshoots the latest branch, or takes a clock pin over 0.14 ns of slew
at the slow corner, is undone. A gate has one size only, so its branch is adjusted at the
buffer that it drives. Balancing adds no cell, and most of its steps make cells smaller.
Last, any tree buffer whose loads still see more than 0.14 ns is made larger. The sign-off
limit is 150 ps at the typical corner, but the post-route stage replaces the driver of any
register clock pin over 150 ps at the slow corner by a ``sg13g2_buf_16``, which clocks
those registers early. A first routed build with a 0.25 ns bound at this stage had 106
such replacements, and the branches that balancing had slowed with small heads came out
up to 0.7 ns late after routing (runs/clock_tree.rst).

Routing moves the branches apart again: in the first routed build of release 1.1 the
``clk`` spread at the slow corner grew from 0.382 ns at the tree stage, on placement
estimates, to 0.619 ns on the extracted routes. The routed tree is therefore balanced once
more on its own extraction (``flow/clock_balance.tcl``, a stage between routing and the
post-route repair). Each round centres a window of 0.25 ns on the median register arrival
at the slow corner. The leaf buffer of every register above the window is made one size
larger (its parent, where the leaf is a ``sg13g2_buf_16`` already), and a small buffer goes
ahead of each highest branch, a gate or a tree buffer, whose registers all arrive below the
window and stay inside it once delayed by 0.2 ns. The delay buffer is sized to the head
that it drives: a ``sg13g2_buf_1`` ahead of a gate or a small buffer, a ``_2`` ahead of a
``_8`` and a ``_4`` ahead of a ``_16``. The edited nets have no fresh parasitics within a
round, so after two rounds the stage legalizes and routes what it changed, extracts again,
and judges the next pass on that, three passes at most. These delay buffers and the SRAM
taps' own are the only ones in the ``clk`` tree whose job is delay, 50 at most, apart from
the capture delays of the stage after the post-route repair (Closure after the tree). The
post-route repair reads the stage's result extracted afresh.

The gates now stand one to four stages ahead of their registers, about 0.2 to 0.9 ns at the
slow corner, against 1.9 ns in release 1.0, so the enable paths keep most of the cycle. The
enables are met before the tree is built. The placement stage's timing repair
(``flow/repair.tcl``) first moves every gate to the centroid of its registers, and times each
enable against a gate clock that is 0.3 ns for the gate and 0.25 ns for each buffer level
below it ahead of the registers, which keep the ideal clock. At the slow corner the tree
stage measured 0.30 ns through a gate and 0.19 to 0.24 ns a buffer stage, and the register
that launches an enable may be clocked up to 0.2 ns after the mean, hence the rounding up.
With ideal clocks at the gates, and with the tree builder moving each gate to its branch,
the worst enable (``u_issue.u_issue_gate``, whose enable wire the move had lengthened by
0.34 ns) missed by 0.061 ns at the tree stage; with both changes it keeps 0.370 ns. The
tree stage reports the worst setup slack from a register to a gate enable before its timing
repair (build/flow/cts_gates.txt). The test controls also reach the enables, but the flow
times them as functional inputs at 40% of the period, while sign-off holds them constant in
``func`` mode and shift runs at 40 ns, so they are left out of that figure.

Release 1.2 changed the grouping and the placement of the parents where the routed tree of
release 1.1 showed its causes (runs/clock_tree.rst). The only register clock pins over
150 ps at the slow corner in the 1.1 kit-update ECO database, on the updated kit's
extraction, hung on two leaves that joined separate clumps of registers
(``clk_tree_leaf_679`` read 0.077 ns at the tree stage and 0.188 ns there), because
placement estimates underrate such long leaf wires. Those pins drew the ECO's slew
buffers, which clock a register early, so the target is every register clock pin at most
150 ps at the slow corner there, and the cut at 100 um serves it. A tighter slew bound of
0.12 ns at the tree stage was tried and cost spread and hold cells. A register cut off
from its clump gets a small leaf of its own and arrives early, which the balancing after
routing evens out with its delay buffers. On 1.1's placement the tree stage went from
0.366 to 0.339 ns of ``clk`` spread, from 1.923 to 1.844 ns of mean arrival and from 217 to
129 ps on the worst clock pin at the slow corner (estimates on placement parasitics).

SRAM clock taps
~~~~~~~~~~~~~~~

The SRAMs stay off the register tree. Each gets one buffer at its clock pins, fed from the
trunk or level net (one that drives no register) whose arrival, plus the buffers and wire
of the tap, comes nearest to the mean register arrival less the SRAM lead L. A tap more
than 0.1 ns early after a second pass gets buffers ahead of its own. The wire from the
tapped net to the SRAM runs up to about 2 mm, so a ``sg13g2_buf_8`` beside the tapped net's
driver drives it, and the tapped net sees one buffer input. Without that buffer, five taps
on one trunk net made the whole tree later than the mean that the lead was set against. At the slow corner the access time is 6.9 ns (7.25 ns
derated), a capture setup about 0.10 ns, a register's clock-to-output about 0.30 ns, and
the macro's input hold up to 1.40 ns. At the fast corner the clock-to-output is about
0.12 ns and the input hold up to 0.64 ns (address) and 0.46 ns (data), and the tree
shrinks, so the lead there is about 0.38 L. With 0.05 ns of wire:

=================================  ===================================================
Path                               Slack
=================================  ===================================================
read into the capture register,    8.474 - 0.25 - 7.25 - 0.10 - 0.05 + L = 0.82 + L
slow
SRAM input hold, slow              0.30 + path - 1.40 - 0.05 + L = path - 1.15 + L
SRAM input hold, fast              0.12 + path - 0.64 - 0.05 + 0.38 L = path - 0.57
                                   + 0.38 L
SRAM input setup, slow             8.474 - 0.25 - setup - 0.30 - path - L
capture register hold, fast        2.35 (least access) - 0.38 L - hold
=================================  ===================================================

Release 1.0 used L = 0.7 ns, and in its frozen database 10 hold cells on SRAM inputs were
needed at both corners and 22 at the slow corner only (runs/power_by_cause.rst, an
estimate). Release 1.1 takes L = 1.0 ns. The read path then keeps 1.82 ns, and an SRAM
input path of 0.15 ns meets hold at the slow corner when the tap lands exactly on the
lead, or of 0.25 ns at the tap's tolerance of 0.1 ns. The fast corner binds, though: there
the same input needs about 0.2 ns of path, so hold repair still delays the shortest SRAM
input paths, and the lead saves mainly the cells that the slow corner needed. The tree
stage reports the SRAM input hold at both corners before its hold repair
(build/flow/cts_gates.txt), and the hold cells on SRAM inputs are counted by
``scripts/hold_by_cause.tcl`` on the routed database. The price of the larger lead is
0.3 ns of the SRAM input setup paths, whose address paths had about 5 ns to spare, and the
capture register keeps about 1.9 ns of hold at the fast corner.

AXI clock
~~~~~~~~~

``axi_clk`` comes from the same source as ``clk`` outside the block, so its registers must
see the same mean arrival. Its tree is shallower, so a chain of ``sg13g2_buf_4`` at its pin
delays it until the mean arrivals at the slow and fast corners are off by about the same
amount in opposite directions, as in release 1.0. These are the only buffers whose job is
delay alone.

Resets
------

Each domain has its own reset, ``rst_n`` for the core and ``axi_aresetn`` for the AXI
domain. Both edges of each reset pass through two flops of ``reset_sync`` in their own
domain, and every flop of the domain is reset synchronously from the result. We
synchronize the assertion too, because an asynchronous assertion reaches the crossing
flops through their data inputs and can change them inside their setup window, where the
other domain samples them without a synchronizer. The domain's clock must therefore run
during reset, and a reset takes effect at the second clock edge after its pin falls.
``test_mode`` bypasses both synchronizers for scan.

What a reset of one domain alone does is specified in the interface document. In short, a
core reset drops the records in flight, clears every context word by the sweep and holds
``rec_ready`` low until the sweep ends, while the profile registers stay usable. An AXI
reset returns the profiles to their reset values and ends any access in flight, and the
core completes a command that already reached it.

Floorplan
---------

The outline follows from the cell area at 53% utilization of cells plus macros, a die of
1.6:1 with the long side east-west, and a core 40 um inside the die. The seven macros take
7 x 685.49 x 219.77 um = 1.0546 mm2. The trial netlist at interval 2 has 0.7170 mm2 of
cells once the mapper's buffers are removed, so the core needs (1.0546 + 0.7170) / 0.53 =
3.342 mm2. With W = 1.6 H for the die and a 40 um margin, (1.6 H - 80)(H - 80) = 3.342 mm2
gives H = 1512 um. The floorplan stage snaps the core to the placement sites, which makes
the margins 40.32 um east and west and 41.58 um north and south. The result is a core of
2338.56 x 1428.84 um in a die of 2419.20 x 1512.00 um, at 53.02% (trial placement record).
The plan's own estimate of 0.55 mm2 of cells would have given a core of 2225 x 1361 um.
The outline is fixed at RTL freeze from the frozen netlist, and the floorplan stage sets
it by its row and site counts. The repairs of record latency, port rate and filter
accuracy and the record port's charge by channel added cells after freeze, so in the fifth
layout of the repaired design the same core is 64.52% full at the floorplan and 71.57% as
placed (``make check``), above the 53% of the target. The floorplan check fails on it, and tb/pending lists the miss.

::

   north  [ u_ctx_ram  R0 ]  [ u_phase_ram R0 ]  [ u_freq_ram R0 ]
           upper-west channel:                      pins face south
   west    records in, context logic         central band:
   ports  [ u_win_ram0 R0 ]  issue, innovation, prediction,     east
           lower-west channel: window logic  reciprocal, update  ports
   south  [ u_win_ram1 MX ]  [ u_cov_ram0 MX ]  [ u_cov_ram1 MX ]
                AXI corridor ^        scan corridor ^   pins face north

Each macro is a 685.49 x 219.77 um strip with every pin on one long edge, and it blocks
Metal1 to Metal4. We lay the strips east-west so that data runs along them. The north row
is flush with the top core edge and the south row with the bottom edge. Between the strips
of a row are two corridors of (core width - 3 x 685.49) / 2, which is 141.04 um for the
trial core. A corridor must never be narrower than 60 um, so the floorplan script derives it
from the outline and the floorplan check holds it. With less than about 0.48 mm2 of cells the
corridor would fall under 60 um, which bounds how far the logic may shrink.

The west column holds the intake's three memories. The record ports sit in the upper-west
channel beside the context pins, and the two window macros face each other across the
lower-west channel. The datapath macros line the central band, so each read-capture
register can be placed within 50 um of its pins and the band carries the pipeline from west
to east. The AXI pins (114 with clock and reset) come in through the corridor between
``u_win_ram1`` and ``u_cov_ram0`` on Metal2 and Metal4, and ``axi_regs`` sits just inside
it. The scan pins use the other south corridor. Signals route on Metal1 to Metal5, and
above a strip only on Metal5, which runs east-west.

Power grid
----------

The grid has Metal1 rails, TopMetal1 straps running north-south at about 75 um pitch, which
are the block's supply pins, and Metal5 straps over each strip that cross its Metal4 supply
pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``). TopMetal2 is left to the chip. The drops of
the block's grid and of the chip's grid above it add, so the 3% static drop of each rail is
shared between the two levels. The integration notes (Supply) give the block's measured part
and what is left for the chip. The drop analysis feeds the grid where the chip's TopMetal2
straps would cross the TopMetal1 straps, which we take as every TopMetal1 strap at a 100 um
pitch from 50 um above the die's lower edge (465 points for each rail, generated into
signoff/dcr_bank_power.toml by ``scripts/power_sources.tcl``). In the release run of
release 1.1's frozen design (runs/release_1_1.rst) the block drew 29.6 mW on the testbench's
workload at the typical corner, and the worst rail (``VSS``) dropped 2.06 mV (0.17%).
Sign-off splits the power as follows:

==================================  ========
Part                                Power
==================================  ========
clock network                       6.3 mW
registers                           12.4 mW
other logic                         6.8 mW
SRAMs                               4.2 mW
total on the workload               29.6 mW
==================================  ========

Note that ``report_power`` at its default activity, as the clock report prints it, gives
several times the workload's clock power at the typical corner, because it toggles every
net far more often than the workload does.

Closure after the tree
----------------------

Setup repair after the tree, at global route and after routing sizes cells, swaps pins and
clones gates, but inserts no buffers. With buffering allowed after routing, the first layout
of the repaired design gained strings of up to 45 ``buf_1`` cells on single paths (4.3 ns
on one that had 3.5 ns of slack without them) and missed setup by 0.929 ns at sign-off
(runs/repairs.rst).

Clock delays after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sizing alone runs out of moves on a few paths, so the stage after the post-route repair
(``flow/skew.tcl``, procedures in ``flow/late_repair.tcl``) clocks their capture registers
later. Every register whose D pin has less than 0.1 ns of setup slack gets a ``sg13g2_buf_4``
between its clock net and its clock pin, one buffer for the registers of a net, placed at
their centre, and a register that still misses gets another in series, three rounds at
most. A register is delayed only while its outputs keep 0.4 ns of setup slack and its D pin
0.2 ns of hold slack at the fast corner, and a register on a port path only while it
arrives at most 0.3 ns after the mean ``clk`` arrival, since one buffer more must leave it
within sign-off's 0.5 ns of the mean. On every path still short of 0.1 ns, a cell output
with more than 0.5 ns of slew at the slow corner then gets a ``sg13g2_buf_4`` beside it for
all its loads, because a cell such as ``sg13g2_nand4_1`` has no larger size. Sizing and a
hold repair where the delays broke hold (mostly scan-in pins of delayed registers) follow,
and only the changed nets are routed again.

Hold margins
~~~~~~~~~~~~

Hold is repaired three times: at the tree stage on placement estimates, at global route on
its estimates, and after routing on extraction as at sign-off. Release 1.0 kept margins of
0.1 and 0.15 ns at the first two, and of its 1,902 hold cells only 77 served an endpoint
that would miss hold without them; the other 1,825 left their path at or above zero at both
corners, 1,159 of them with 0.1 to 0.2 ns to spare at the fast corner
(runs/power_by_cause.rst, an estimate). From release 1.1 the margins are 0.05 ns at the
tree stage, 0.08 ns at global route, which covers most of the clock arrivals' move from
its estimates to extraction, and 0.05 ns after routing, where the estimate is the
extraction itself.

Power recovery after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After its repairs the post-route stage makes logic cells smaller, one drive strength at a
time (``flow/downsize.tcl``), where every path through them keeps at least 0.60 ns of setup
slack at the slow corner as the stage times it. The floor leaves the kit-update ECO its
margin. On the updated kit as sign-off extracts it the frozen database of release 1.0 lost
0.221 ns of setup on its worst path (+0.174 to -0.047 ns), which the ECO bought back with 61
useful-skew clock buffers, and the first routed build of release 1.1 lost 0.351 ns (+0.161
to -0.190 ns). That build was downsized at a floor of 0.30 ns, and 53 of its downsized
cells ended on paths that failed on the updated kit: the stage times the nets that its
repairs changed on placement estimates, and read its worst path 0.136 ns better than the
extraction after routing. The floor of 0.60 ns covers the larger loss, that optimism and
about 0.1 ns for the ECO's own repair. Once swapped, a cell's nets are timed on placement
estimates in that stage, which are too optimistic for long or wide nets: at 0.60 ns two
downsized repair buffers (``fanout27727``, ``place25032``) still ended on paths that failed
on the updated kit. Buffers, inverters and cells that drive more than four loads or a net
over 100 um across are therefore left as they are, as are cells with a pin on a clock net
(the trees, SRAM taps and registers), hold cells, port buffers, antenna, tie and fill cells,
and a swap that takes a load over 0.45 ns of slew or adds a slew or capacitance violation is
undone. The ``downsize_check`` stage then times the downsized database on the updated kit
as sign-off extracts it (``scripts/eco_start.tcl`` with ``DOWNSIZED``), and fails if any
downsized cell lies on a path that misses setup there.

Antennas
--------

The route stage repairs antennas with ``repair_antennas`` on global and detailed routes,
with a margin of 20%, and sign-off's ``antenna`` check runs ``check_antennas``. Both judge a
net by the technology LEF's rules and by what each cell's LEF states, and an SRAM's LEF
gives each input pin only the metal of the pin's own shape and the gate area behind it. The
GDS holds the macro's own wire behind each pin as well. And an SRAM output's driver joins
its net only at the pin's layer, so the lower metal towards each gate that it drives has no
driver under it while it is etched. Counted with a diode or driver only from the metal that
joins it, nets at the SRAMs' edges can therefore break the antenna ratio of 200 in the GDS
while both checks pass, and which nets do moves with every route.

A stage after the clock delays (``flow/diodes.tcl``, procedures in
``flow/macro_diodes.tcl``) therefore gives each SRAM input and each gate that an SRAM output
drives an ``sg13g2_antennanp`` beside it, unless a diode or a standard cell that drives the
net already lies within 30 um of the pin. A driver's output diffusion protects the gate as a
diode does, and most SRAM inputs are tied, each by its own tie cell beside the pin. A new
diode goes just outside the SRAM's pin keep-out, or onto the gate's own cell, and is
legalized with every other cell locked; only the nets that gained a diode are routed again.
The diodes and their wires load each net's driver, and a few ``sg13g2_buf_1`` cells drive
eight SRAM mask inputs each, so every buffer that then drives an SRAM input over 0.45 ns
on placement estimates gets the next larger size, up to ``sg13g2_buf_16``. The stage fails
on any slew or capacitance violation on its extraction after routing.
The kit-update ECO repeats the step in its clock-slew stage (``eco/clock_slew.tcl``), after
its last repair, where it adds only what its repairs left missing.

``make antenna_check`` and ``make eco_antenna_check`` measure each final GDS with a copy of
the kit's antenna deck (``scripts/antenna_check.sh``) in which a diode or driver counts for
a layer only where the metal up to that layer joins it, and fail on any marker. ``make
signoff`` runs them beside the two sign-off runs. The kit's own deck takes a net as
protected when a diffusion joins it on any layer. ``tests/antenna/run.sh`` runs the copy on
three small layouts (``tests/antenna/cases.py``): it must fail on a gate under a bare Metal1
plate and on one whose diode joins the plate only through Metal2, which the kit's deck
passes, and pass on one whose diode joins it on Metal1.

Sizes
-----

The plan estimated 30,000 cells as placed. The trial netlist at interval 2 placed as about
twice that (runs/trial_placement.rst):

=======================================  ==============
Kind                                     Cells
=======================================  ==============
logic                                    35,984
flops (4,811 clk, 1,163 axi_clk)         5,974
ties, one for each flop without reset    7,705
buffers and inverters                    10,210
clock gates                              131 (142 from release 1.1)
total as placed, before the clock tree   60,004
=======================================  ==============

The filter is the largest part. One ``mult18`` is about 1,450 cells, the seven gap
products 500 to 1,000 each, the two Newton multipliers about 1,900 together, and the eight
saturating shifters 300 to 430 each. Interval 1 adds about 2,000 logic cells and 2,000
flops, and interval 3 removed about 2,300 logic cells but misses the throughput goal
(runs/trial_synthesis.rst). In the repaired RTL the pending pool has 18 entries at
interval 2 and 26 at interval 3. Each entry's channel is compared with those of all older
entries, and the result is kept as the entry's head bit. With the intake's count of stored
records per channel (1,536 flops), interval 2 synthesizes to 63,212 logic cells and 9,185
flops (runs/record_port_charge.rst).

At RTL freeze the ceiling was set from the trial netlist to 128,000 placed cells, twice the
measured size, so that the clock tree, the repairs and the ECOs have room. The signed-off
frozen database holds 67,055 placed cells, as sign-off counts them (``placed_cells``,
runs/release_1_0.rst).

Verification
------------

The bit-exact reference of the filter is model/filter.py, and the reference of the bank at
its ports is model/bank.py, which calls it. The top-level testbench is self-checking,
compares each channel's frequency words with the model's, and has the runs listed in the
design review table. Its workload run drives the record port as fast as ``rec_ready``
allows, in order over many channels, and prints ``FIGURE throughput_mrps`` and
``FIGURE latency_cycles``. The reorder protocol and the two read-modify-write pipelines are
model-checked in Murphi (``make model``). Project scripts cover scan shift through every
chain, a four-state reset simulation, the floorplan and scan targets, and the ECO's own
targets.

Kit update
----------

After sign-off the foundry's yield release bans five cells and raises the wire capacitance
per unit length of Metal1 to Metal5 by 12%. The frozen design keeps the installed kit. The
kit-update ECO and its sign-off read an updated kit that ``make kit`` derives from the
installed platform into build/kit (``scripts/derive_kit.tcl``). The derivation stops if a
banned cell or a layer that it must scale is missing from its input, and it lists what it
changed in build/kit/changes.txt.

The banned cells are ``sg13g2_mux4_1``, ``sg13g2_nor4_1``, ``sg13g2_nor4_2``,
``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd2_1``. They stay in the derived Liberty of
all three corners and are marked ``dont_use``, so that no repair can choose one. We do not
remove them, because sign-off reads the synthesized netlist through the same Liberty as the
reference for equivalence and gate simulation, and that netlist contains 200 of them (188
``sg13g2_nor4_1``, 6 ``sg13g2_nor4_2`` and 6 delay gates). The ECO also has to time the
frozen database, with its banned instances, before it replaces them. Sign-off therefore
does not flag a banned instance, and the ECO's own check counts them. The cells stay in the LEF and GDS views, which the frozen database needs.

In the layer RC the capacitance of Metal1 to Metal5 is multiplied by 1.12, and so are the
signal and clock wire averages of ``set_wire_rc``, which come from the same fit over the
routing layers. In the OpenRCX rules each table belongs to the wire of its first layer.
``Metal 3 OVER 1 UNDER 5``, for example, is a Metal3 wire with Metal1 below and Metal5
above, and its coupling and fringe columns are that wire's capacitance per unit length. Every
coupling and fringe entry of a Metal1 to Metal5 table is multiplied by 1.12, whatever its
context, so a Metal5 wire under TopMetal1 and the diagonal entries scale too. The tables of
TopMetal1 and TopMetal2 wires, the resistance column and the resistance tables (RESOVER)
stay as they are. TopMetal1 carries only the grid and TopMetal2 is unused, so every signal
takes its capacitance from scaled tables. Nothing else that the flow or sign-off reads gives
wire capacitance. The technology LEF's values are overwritten in the database by the layer
RC, and no constraint selects a Liberty wire-load model.

Sign-off takes the kit's rules as nominal and multiplies their capacitance by 1.12 at the
slow corner and 0.88 at the fast one, but only for a file named IHP_rcx_patterns.rules. The
derived rules are therefore also written under that name, and the ECO's sign-off names that
copy. With the other name the slow corner would lose the spread and see no more capacitance
than the frozen sign-off did.

The frozen flow already kept banned cells out of its repairs before the update applied, so
that the ECO has fewer instances to replace. The tree, routing and placement repair stages
(``flow/cts.tcl``, ``flow/route.tcl``, ``flow/repair.tcl``) never choose the two shorter
delay gates, and the post-route repair (``flow/postroute.tcl``) never chooses any of the
five. Hold repair therefore built its delays from buffers and the longest delay gate,
``sg13g2_dlygate4sd3_1``. Synthesis was left as it was, so every banned instance in the
signed-off frozen database (189 in release 1.1: 183 ``sg13g2_nor4_1`` and 6
``sg13g2_nor4_2``) comes from the synthesized netlist, and none from a repair. Without that restriction every short delay
gate that hold repair placed would have been one more instance for the ECO to replace.

The ECO itself runs in four stages on the frozen final database. The first replaces the
banned cells, repairs the changed nets on placement estimates and routes them
(``eco/eco.tcl``). The second works on extraction with the updated kit's rules
(``eco/repair.tcl``). It delays failing capture registers with the frozen flow's
procedures (Clock delays after routing), for endpoints under 0.15 ns, buffers the weak
drivers of paths still under 0.05 ns, and then sizes up the endpoints left, without other
buffers, clones or pin swaps, so that few nets are routed again. Last, each data input
whose paths keep less than 0.12 ns of hold slack at the fast corner gets a
``sg13g2_dlygate4sd3_1`` after its port buffer, where it has more than 2.5 ns of setup
slack. Sign-off times each corner in a session of its own and counts input delays from that
corner's own mean arrival, which on the fifth layout's ECO lay 0.064 ns before the flow's,
in whose session both corners are loaded. The last two stages repair register clock pin
slew, give each driver that the extraction with the updated kit's rules puts over its slew
or capacitance limit the next larger size of its cell, give the SRAMs' edges the diodes
that the repairs left missing (``eco/clock_slew.tcl``, Antennas), and add fill. The
clock-slew stage fails on any slew or capacitance violation on its extraction after
routing.

Spare cells
-----------

The chip is made from the kit-update ECO database, so a late change of the logic has to be
possible with metal and via masks alone. From release 1.2 the layout carries islands of
spare cells for that (``flow/spares.tcl``).

Each island holds one of each cell that a metal ECO of this logic needs, three tie-low
cells and one tie-high cell:

==================  =============================================================
Cell                Use
==================  =============================================================
sg13g2_sdfrbpq_1    the design's scan flop, for a new register
sg13g2_nand2_1      2-input NAND
sg13g2_nor2_1       2-input NOR
sg13g2_inv_1        inverter
sg13g2_a21oi_1      AND-OR inverting gate
sg13g2_o21ai_1      OR-AND inverting gate
sg13g2_mux2_1       2-input multiplexer
sg13g2_xor2_1       XOR
sg13g2_buf_2        buffer, also a port buffer for a newly read input
==================  =============================================================

None of them is a cell that the kit update bans, so the kit-update ECO leaves every spare
as it is. The inputs are tied low, three tie cells for the 20 inputs so that no tie net
has more than eight loads, the flop's reset is tied high, and the outputs are open. The
combinational spares and their ties are dont_touch, so no repair resizes or removes them.
The flop is not, because the tree builder has to connect it.

A spare gate must sit close to the logic that it joins, so that its new wires stay short:
every logic cell has an island within 150 um, Manhattan. The islands stand on a staggered
lattice, rows of islands 135 um apart with islands 270 um apart along a row and every
other row shifted by 135 um. A diamond of radius 135 um around each lattice point then
covers the plane, and the other 15 um take up the spread of an island's 13 cells once
legalized (about 10 um). The lattice starts at the core's lower-left corner, half a row
up. A lattice point with no logic cell within 135 um is dropped, which takes out the
points over the strips, and one that falls on a keep-out (an SRAM halo or a corridor) or
off the rows moves to the nearest place on the rows within half the radius. A logic cell
that is then still beyond 135 um of every island gets an island of its own. The rows
outside the strips and corridors cover about 2.1 mm2, and one island per 2 x 135^2 um2 is
about 58 islands; the band's edges along the strips need more. One more island stands at
the west record pins, so that a newly read record input can take its spare buffer as port
buffer (sign-off wants a buffer between every port and its logic). In the layout of the
repaired design the placement stage placed 92 islands and 1,196 spare cells, 1.43% of the
83,849 placed cells and 15,858 um2, with every logic cell within 126.1 um of a spare (run
record Spare cell placement).

Each spare flop is a sink of the clock tree of the domain whose registers are the
majority within 135 um of its island (``axi_clk`` next to ``axi_regs``, ``clk`` elsewhere),
and the tree builder builds and balances it with every other register. A metal ECO that
uses one therefore changes no clock net, and no leaf goes over its fanout of 8. Its data
and scan inputs are tied, so it is not in a scan chain, and the floorplan and scan check
leaves the ``spare_*`` flops out of its chain count for that reason. At the full clock
rate each spare flop adds its own clock pin and a share of its leaf.

The islands are placed by query of the rows, keep-outs, logic cells and registers after
global placement and after the placement stage's constraint check, and after the capture
registers have moved to their SRAM pins, so that the islands cover them. The constraint
check then runs again with the spares in. Legalization places them with the other cells,
and from then on their status is FIRM, so no later stage (repair, tree, routing,
balancing, downsizing, the kit-update ECO and its slew stage) moves them.
``scripts/check_spares.tcl`` holds a database to these rules (mix, ties, fanout, place,
distance) and, given an earlier database, checks that every spare stands as it did there.
``make spares_check`` runs it on the placed and the final frozen database, and ``make
eco_spares_check`` on the kit-update ECO database against the frozen one.

Revisions
---------

Three databases come from one frozen design. The frozen database and the kit-update ECO
database carry revision 1. A metal-only ECO on the kit-update ECO database is to carry
revision 2, and no script builds it yet. In revision 2 flag 1 (``rec_data`` bit 58, set by
the classifier on the first record after a network path switchover) restarts the channel
as flag 0 does, and ``IDENT`` reads 0x4443_5202. The interface document (Revisions) gives
the rule, and the intake and issue document (Intake rules) the restart case.

The kit-update ECO database is the one the chip is made from, so revision 2 must not need
new base layers. It is built from the spare cells (Spare cells) by rewiring alone: no
cell is added, removed, moved or resized, fill stays as it is, and only Metal1 to Metal5
and Via1 to Via4 change. An antenna on a new wire is met by routing, because a diode is a
cell. The newly read ``rec_data[58]`` gets a spare buffer as its port buffer, next to the
west record pins.

In RTL terms the change is one OR at the port register of the restart flag and one
constant in ``axi_regs``. The frozen RTL, bench and cases stay those of revision 1.
Revision 2 is a patch in eco/ that ``make revision2`` applies to a copy of the RTL and the
bench under build/revision2, where the cases are generated again from the revision 2
model (``bank.Bank(revision=2)`` in ``model/bank.py``). Every register script reads
``IDENT``, so the cases of every run change at those reads. The three runs whose cases set
decoy flags (``inorder``, ``reorder`` and ``commands``) set them on bits 58 to 63 in
revision 1, so their revision 2 cases carry them on bits 59 to 63 only, and their records
change too. The switchover cases join the ``restart`` run, so that the bench keeps twelve
runs. Sign-off of revision 2 (``signoff/dcr_bank_metal_eco.toml``) takes the patched RTL
and bench from build/revision2 and compares the metal ECO's netlist with a synthesis of
the patched RTL (build/revision2/synth), made with the frozen design's settings. The unit
tests under tests/ are not run on revision 2.
