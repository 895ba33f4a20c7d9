Intake and issue
================

The intake takes one record at a time from the record port, reads the channel's context
word, decides what the record means for the channel, and writes the context back four
cycles after the port register. Records that arrive early wait in the channel's reorder
window. Records that can go to the filter either issue at once or wait in the pending
pool, from which ``issue`` picks the oldest record that may go. Per-channel register
commands from ``axi_regs`` use the same context read-modify-write, so they are ordered
with the records. This document gives the rules that the testbench checks. The cycle
numbers count from the record port register (cycle 0), as in the specification.

Memories
--------

The context word of a channel is held in ``u_ctx_ram`` at the channel's address.

======  ==================  ==============================================================
Bits    Field               Meaning
======  ==================  ==============================================================
31:16   expected sequence   e, the sequence number that would be in order
15:12   slot valid          bit i: window slot i holds an early record
11      initialized         the channel has issued a restart since it was enabled
10      enable              records are accepted
9:7     profile             noise profile, sampled by each record at its decision
6:0     loss count          records counted as lost, saturating at 127
======  ==================  ==============================================================

The sweep after a core reset writes 0 to every word, so every channel starts disabled and
uninitialized with e = 0. The channel word seen through the registers is a rearrangement
of the same fields (interface document).

The window of a channel is four 16-bit slots in two macros. The slot of a record is its
sequence number modulo 4, and it holds bits 15 to 0 of the record's timestamp.

==============  ======  ======
Macro           31:16   15:0
==============  ======  ======
``u_win_ram0``  slot 1  slot 0
``u_win_ram1``  slot 3  slot 2
==============  ======  ======

A store writes one slot with a 16-bit write mask. The slot valid bits in the context word
are the only record of which slots are in use, so the window needs no sweep.

Pipeline
--------

======  =========================================================================
Cycle   Work
======  =========================================================================
0       record port register (``rec_data`` bits 63 to 58 are not kept; in revision 2
        bit 58 joins bit 57 in the restart bit)
1       context read address from the stage register, or the read is suppressed
2       SRAM access
3       forward or capture register, sequence check, decision, issue pick
4       context write, window store or window read, first possible issue
6       window read data reach the pending pool
======  =========================================================================

A command from ``axi_regs`` enters at cycle 1 in a cycle in which the port register holds
no record. The pipeline never stalls: an op that enters at cycle 1 is decided at cycle 3
whatever else happens.

Context forward
~~~~~~~~~~~~~~~

With R = ``CONTEXT_READ`` = 1, U = ``CONTEXT_USE`` = 3 and W = ``CONTEXT_WRITE`` = 4, an
op whose channel had an op d cycles earlier sees that op's write in the SRAM only if
d > W - R = 3. For 1 <= d <= 3 the earlier op is at stage U + d (4, 5 or 6) when the later
op uses its word, so the intake keeps the written words of stages 4 to 6 with their
channels and takes the newest match. The SRAM read of such an op is not performed, which
also keeps the read of the d = 3 case off the address that is written in that cycle. The
match is found at cycle 2 and registered. Since W - U = 1, no op ever waits.

Intake rules
------------

Let s be the record's sequence number and d = (s - e) modulo 2^16. A record is handled
by the first rule that applies.

=====================  ===================================================================
Case                   Action
=====================  ===================================================================
channel disabled       dropped, nothing counted
restart                flag 0 (``rec_data`` bit 57) is set, in revision 2 also flag 1
                       (bit 58), or the channel is not initialized. The stored records
                       are discarded and counted as lost, e becomes s + 1, initialized
                       becomes 1, and the record issues with ``issue_restart``. A
                       restart is never stored.
d = 0 (in order)       the record issues, followed by the run of stored records
                       e + 1, e + 2 and so on up to the first empty slot, and e moves past
                       the last of them
1 <= d <= 4 (early)    the record is stored in slot s modulo 4. If the slot is already
                       valid, the record is a second copy and is dropped.
5 <= d <= 32767        every stored record issues in sequence order, then the record
                       itself (overflow). The window is cleared, e becomes s + 1, and the
                       numbers between that were never stored are counted as lost.
d >= 32768 (late)      dropped without counting (a late record or a duplicate of one that
                       issued)
=====================  ===================================================================

The first record after an enable therefore restarts the channel whatever its sequence
number (review case R1). A restart at any distance, early ones included, is never stored,
because the window keeps only 16 timestamp bits and the phase is initialized from the full
timestamp.

The records that one decision issues form its release group, and they reach the filter in
the order of the table: for an in-order record the record first, for an overflow the
stored records first (review case R2). The stored records of a group issue with
``issue_released``, their 16-bit timestamp in ``issue_timestamp[15:0]`` and bits 31 to 16
at 0.

Gaps
~~~~

Every record carries its gap, the number of packet intervals since the channel's previous
issued record. While a channel is initialized, e - 1 is the sequence number of its last
issued record, so the first record of a group has the gap (its sequence number) - (e - 1),
and each further record of the group has the difference between its sequence number and
that of the record before it in the group. A gap above 63 sets ``issue_gap_reset`` and ``issue_gap`` is 0. A restart has
``issue_gap`` = 0 and no gap reset.

For example, with e = 100 and records 101 and 103 stored, record 110 overflows (d = 10).
The group is 101 (gap 2), 103 (gap 2) and 110 (gap 7). Eight numbers (100, 102 and 104 to
109) are counted as lost, which is d minus the two stored records. With 101 to 104 stored,
record 105 issues 101 to 105 with gaps 2, 1, 1, 1 and 1 and one loss.

Loss count
~~~~~~~~~~

Losses are counted in the decision's own read-modify-write, before any subtraction by a
command, and the count stops at 127. An overflow adds d minus the number of stored
records. A restart adds the number of stored records it discards, and so does a write that
disables the channel. Dropped records (disabled, second copy, late) add nothing. A number that
never arrives is counted when an overflow passes it, and not by a restart, which counts
only the stored records that it discards.

Pending pool and issue
----------------------

``issue`` keeps a pool of records in decision order, one record per entry. It has 14, 18
or 26 entries at an ``ISSUE_INTERVAL`` of 1, 2 or 3, which section Record port derives. A
decision's group is held in a register for one cycle (cycle 4) and then appended to the
pool in issue order, which keeps the pool's insertion logic out of the decision cycle. In
every cycle that the issue interval allows, the pick takes the oldest pool entry that is
eligible, and only if there is none, the new decision's first record:

* An entry is eligible if no older entry has its channel, its window data have arrived,
  and its channel's last issue is at least W - U cycles back (below).
* The new decision's first record may issue at once if it is the decided record itself,
  no entry of its channel is pending in the pool or in the held group, and the same
  spacing rule holds. That is the case for a restart, an in-order record and an overflow
  whose window is empty. The record takes the group's first gap and gap reset with it,
  and the rest of its group joins the pool. An overflow that releases stored records
  begins its group with them, so its own record always goes through the pool.

Within a channel the records therefore issue in decision order, and a channel that waits
never blocks another. Each entry keeps the first condition as a head bit, which the pool
update writes from the compares of every entry's channel with those of the older entries,
so that the compares stay off the pick. The bit turns on one cycle after the issue of the
older entry, which changes no issue, because that issue sets the entry's age to 2 and the
entry waits for W - U anyway. An appended group's first record is head when no pool entry
has its channel. Issue happens at most once every ``ISSUE_INTERVAL`` cycles.
``issue_valid`` is 1 in cycle 4 for a record that issues at once, which leaves the
latency of the specification's budget. An overflow alone in its group therefore issues in
cycle 4 like an in-order record, at any distance and with or without a gap reset. A held
group is not yet eligible in cycle 4, so a record that joins the pool can issue at cycle
6 at the earliest.

A released record's timestamp is read from the window at cycle 4 of its decision and
written into its entry at cycle 6, so a group that begins with a released record issues at
cycle 8 at the earliest. The window read and any store happen only at cycle 4, so a read
never meets a write of the same channel, and a slot can be reused by a later record once
the decision has cleared it.

The profile number that the channel's context had at the decision travels with the
record. ``issue`` registers it with the other issue signals, and the five profile fields
are selected from ``profile_table`` by that register, so the filter samples them at the
end of cycle 4. A host write to a profile that lands in that cycle is seen by the record,
which is the one record per rewrite that may mix old and new fields.

State scoreboard
~~~~~~~~~~~~~~~~

With R = ``STATE_READ``, U = ``STATE_USE`` and W = ``STATE_WRITE`` from ``dcr_pkg`` (4, 6
and 22 at present), a record whose channel issued d cycles before it may issue only if
d >= W - U (16). For W - U <= d <= W - R (16 to 18) it issues with ``issue_forward`` set
and takes state and covariance from the write-back history. Above that it reads the SRAMs.
``state_read_enable`` is ``issue_valid`` and not ``issue_forward`` and not
``issue_restart``, and ``state_read_address`` is ``issue_channel``. The issue logic keeps
the channels of the last W - R issues, and every pool entry counts the cycles since its
channel last issued.

The review case of channel 7 with records 10, 11, 13 and 12 taken at cycles 0, 3, 6 and 9
(channel expecting 10) runs as follows at the default interval. Record 10 issues at cycle
4. Record 11 is in order but must wait for d = 16, so it enters the pool and issues at
cycle 20. Record 13 is stored. Record 12 is in order, its channel has an entry pending, so
it enters the pool behind 11, followed by 13 from the window. They issue at cycles 36 and
52. Other channels' records issue in the cycles between.

Record port
-----------

``rec_ready`` is a register. After an accepted record it is 0 for ``ISSUE_INTERVAL`` - 1
cycles. It is also 0 while a channel request waits to be taken, so that a command finds a
free cycle even at an interval of 1, and until the sweep has ended.

Because ``rec_ready`` is registered and decisions come three cycles after the port
register, the records in cycles 0 to 3, the one being accepted and the next one can all
reach the pool before a low ``rec_ready`` takes effect. A record adds itself and at most
the stored records of its own channel. The records of one channel together add no more
than their number plus what the channel holds now, because a record that is stored adds
nothing when it arrives and one more record to release later. ``rec_ready`` is therefore
1 in the next cycle only if the free entries of the pool, with the held group counted as
taken, are at least n + min(S, R) (review case R3). Here n counts those records, S is the
number of stored records of all channels, and R charges each record with what its channel
may release. S is a register that each decision updates in the next cycle, so it includes
the word written in cycle 4 but not the decision in cycle 3, whose released records may
still be on their way to the pool. A core reset clears S and the level counts below.


================================  ==========================================================
Record                            Charge
================================  ==========================================================
cycle 3                           the stored records of its channel, from the context word
cycles 0 to 2                     the charge found in cycle 0: the stored records of its
                                  channel, plus one for each op of its channel in cycles 1
                                  to 3, at most 4
being accepted, and the next one  L, since its channel is not known yet
================================  ==========================================================

The intake keeps a count of stored records per channel, 0 to 4, written with the context
word. The sweep after a core reset writes 0 to every count, and its writes leave the level
counts as the reset left them, at 0. A record reads its channel's count in cycle 0 and keeps the
charge until its decision. The count shows a decision from the cycle after its context
write, so a record whose channel is in cycle 4 takes the count from the word being written
instead. Each op of its channel in cycles 1 to 3 adds one, because each of those may store
one more record before this record is decided. L is the largest number of stored records
that any one channel holds. The intake counts the channels that hold at least 1, 2, 3 and
4 records, from which L follows. The counts show the channel in cycle 4 with its count
before the write, so L is the larger of their maximum and the count being written.

The rule holds because the records of one channel in flight together add at most their
number plus what the channel holds when the first of them is decided, and a record that
is stored adds nothing when it arrives. The first record of a channel in flight is charged
what the channel holds, and each later one what the channel may hold by its own decision.
The record being accepted and the next one are charged L, which may be less than their
channel will hold if records of the same channel ahead of them are stored. Those records
are counted in n and add no entry, so the sum still covers the group. No group ever finds
the pool without room, and the context pipeline never waits.

For example, with channel 9 holding four early records and channel 5 holding one, an
in-order record of channel 5 is charged 1 in cycles 0 to 3, and 4 only in the cycles in
which it is the next record or the one being accepted.

The pool is sized so that the port keeps the interval's rate while the records in flight
belong to channels that hold nothing and had no record in the four cycles before, whatever
the other channels hold. At interval 2 the ready that follows an accept sees two records
in flight and the next one, which may release four (1 + 1 + 5 = 7 entries). At interval 3
it sees one record and the next one (1 + 5 = 6), and at interval 1 four records and two of
unknown channel (4 + 2 x 5 = 14). At intervals 2 and 3 the pool has more entries than
that, for the swaps below.

A swap of adjacent sequence numbers (e + 1 before e) parks one record, then issues two.
When n channels' pairs overlap in the stream, for example e + 1 of n channels and then e
of each, the n in-order records issue 2n records in 3n cycles, which leaves n/2 records
beyond the issue slots at interval 2 and n at interval 3. Each released record also waits
16 cycles after its channel's in-order record, so a few more stand in the pool, and the
held group takes its entries for a cycle. At interval 3 the issue slots come exactly at the
classifier's rate, so the n records drain only while the next group's e + 1 records are
being stored. The pool must hold, in every cycle, the entries taken plus the rule's need
with L = 4. For n = 16 the swap runs of the intake unit test take at most 11 entries at
interval 2 and 20 at interval 3, and the need beside those peaks is 7 and 6 (at interval 3
the peak falls in a cycle whose record in flight is a store). The pool has 11 + 7 = 18
entries at interval 2 and 20 + 6 = 26 at interval 3. With one entry fewer, the same runs
hold the port back.

The port takes such swaps at the classifier's rate of one record every three cycles, with
many channels interleaved, at interval 1 for any n and at intervals 2 and 3 for n up to 16,
whatever the other channels hold. The intake unit test runs them with n = 4, 8 and 16, and
with n = 8 and 16 beside one and then four channels that each hold four records, and the
bench's holdpool run takes n = 16 at interval 2. Beyond that the pool fills and
``rec_ready`` holds the port back. At every interval each channel's records must also be at
least 16 cycles apart, the channel's burst rate, so four channels interleaved in this way
are limited to one record every four cycles.

Records that come in same-channel pairs (two consecutive sequence numbers of one channel,
then two of the next) need room of their own. The second record of a pair is charged one
more than its channel holds, because the first is three cycles ahead of it, and it then
waits in the pool until 16 cycles after the first record's issue. At interval 3, in-order pairs of 48 channels are
taken at one record every three cycles while one channel, or four, hold four early records
each.

Register commands
-----------------

A command is taken when ``chan_req`` is 1, ``chan_busy`` and ``chan_ack`` are 0, the core
is ready and the port register is empty. The core then raises ``chan_busy``, the command
passes the context pipeline like a record, and at cycle 3 of the command ``chan_rdata``
takes the channel word as read (before the command changes it) and ``chan_ack`` rises.
``chan_ack`` falls in the cycle after ``chan_req`` is seen at 0, also when the request fell
before the acknowledge, and ``chan_busy`` falls one cycle after ``chan_ack``.

==================  ==========================================================================
Command             Effect on the context word
==================  ==========================================================================
read                none
write               enable and profile from the written word. A write with enable 0 also
                    discards the stored records (counted as lost), clears initialized and
                    sets e = 0, so the first record after the next enable restarts.
write with          as a write, then the count field of the written word is subtracted from
subtract            the loss count, stopping at 0 (review case R5)
==================  ==========================================================================

Records decided before a command still issue after it, including records of a channel
that the command disables. A record decided after a profile change uses the new profile.

Reset and sweep
---------------

A core reset alone empties the pipeline and the pool, so records in flight are dropped
without counting. ``rec_ready``, ``core_ready``, ``chan_busy`` and ``chan_ack`` are 0 from
the same edge. After release the intake writes 0 to the 512 context words, one per cycle,
starting at the first edge at which the synchronized reset is inactive. ``rec_ready`` and
``core_ready`` rise together 511 cycles after that edge, which is edge 514 when edge 1 is
the first rising edge that samples ``rst_n`` high, so the first record is taken at edge 515
at the earliest. No channel request is taken before ``core_ready`` is 1. A request that
stays raised across a core reset is performed after the sweep. The window, state and
covariance SRAMs are not cleared.

Interface between intake and issue
----------------------------------

The decision is valid in cycle 3 and is not registered, because the pick in the same
cycle may issue its first record at once.

=========================  =====  ============================================================
Signal                     Width  Meaning
=========================  =====  ============================================================
``decide_valid``           1      the decision issues records
``decide_channel``         9      channel
``decide_profile``         3      profile number from the context
``decide_timestamp``       32     the record's own timestamp
``decide_restart``         1      the record restarts the channel
``decide_direct``          1      the group begins with the record itself (restart, in order,
                                  or overflow with an empty window), which may issue at once
``decide_lanes``           3      records in the group, 1 to 5, in issue order
``decide_lane_window``     5      bit l: record l comes from the window
``decide_lane_slot``       10     window slot of record l, bits 2l+1 to 2l
``decide_lane_gap``        30     gap of record l, bits 6l+5 to 6l
``decide_lane_gap_reset``  5      bit l: record l has a gap above 63
``pool_free``              4, 5   free pool entries, less the held group (from issue), 5 bits
                                  at intervals 2 and 3
=========================  =====  ============================================================

Model checking
--------------

Two Murphi models cover the protocol before the RTL, and ``make model`` runs them with
rumur (``scripts/run_models.sh``, four threads unless ``MODEL_THREADS`` sets another
number, C compiled with -O2 -mcx16, five minutes each at most).

``model/reorder.m`` has one channel at message level. A sender numbers its records, a
network reorders and duplicates them, and a skipped number stands for a lost record. The
host may disable and enable the channel at any time, and the sender may restart with
flag 0. The model checks that a released slot holds its record, that the filter sees the
channel's records in sequence order with each gap equal to the step in sequence numbers,
that the losses counted equal the gaps minus one, that no record reaches the filter before
the channel's restart, and that a slot is never owned by two records.

``model/pipeline.m`` has two channels, one rule per clock cycle. It holds the port
register, the context stages with their write history, the context, window and state
SRAMs with their two-cycle reads, the held group, the pool with its age counters, the
issue history, the state pipeline to W + 2, the ``rec_ready`` rule with the count of stored
records per channel, the level counts and the port record's charge, and the command
handshake with a request
that may fall early. Data are version numbers, so that a stale read shows. It checks that
no SRAM address is read and written in one cycle, that every context and state use sees
the newest write, that window data arrive for the right entry, that a channel's records
issue in decision order, that every entry's age matches the issue history, that the pool
never overflows, that the per-channel counts and level counts match the context SRAM, that an
acknowledge belongs to the request that is up, and that every run can finish.

======================  ==========================================  =========  =======
Run                     Sizes                                       States     Seconds
======================  ==========================================  =========  =======
``reorder``             sequence modulo 16, network of 3, 2 copies  683,296    9
``pipeline``            W from ``dcr_pkg``, 3 records, 1 command    3,233,390  68
``pipeline_short``      W = 10, 4 records, 1 command                5,715,996  122
``pipeline_pool``       W = 10, 4 records, pool of 3                185,335    3
``pipeline_interval1``  interval 1, W = 10, 4 records, pool of 3    352,691    7
======================  ==========================================  =========  =======

The seconds were measured with four threads, the default.

What the models had to decide, and what they leave out:

* Sequence numbers are modulo 16, so the early range is 1 to 4, overflow 5 to 7 and late
  8 to 15, and the gap reset and the loss count limits are scaled down. The sender keeps
  its records in flight within seven numbers, as the real ranges keep them within 32767.
* A flag-0 restart is delivered before the sender sends again, and a restart record is
  never duplicated. A duplicate of a restart would restart the channel again, which the
  rules allow.
* Flag 1 of revision 2 is not modeled. The model's restart is the sender's flag 0, taken
  with an empty network and new numbering. A switchover keeps the numbering and has
  records of the old path in flight, which the rules drop as late once the flagged record
  has restarted the channel (interface document, Records).
* The reorder model hands a decision's records to the filter check at once, because the
  pool is first in, first out within a channel. The pool itself is in the pipeline model.
* The pipeline model does not compute sequence numbers. Each decision picks its outcome
  among those that the channel's window allows (drop, store, in order with a release of
  some stored records, overflow, restart). The window has two slots, so a group has at
  most three records and L is at most 2, and the pool has four entries (three in the
  pool and interval 1 runs), so that four or five records can fill it. The pool sizes of
  the RTL follow from the same rule and are covered by the unit test.
* The pipeline model runs at an interval of 2 with commands, which are inserted in the
  gaps and so give the d = 1 and d = 2 context cases, and at an interval of 1 without
  commands in a smaller run. An interval of 3 is not modeled.
* Neither model has timestamps beyond a tag, profiles, resets or the sweep. Those are
  covered by the unit test and the testbench.

Counterexamples
~~~~~~~~~~~~~~~

The models were run against the plan's rules before the review fixes and against earlier
drafts of the pipeline. Each counterexample is a bench case.

=====================================================  ==================================  ===============================================================
Change                                                 Failure                             Bench case
=====================================================  ==================================  ===============================================================
overflow record issued ahead of the stored ones (R2)   gap differs from the sequence step  single loss followed by a full window
restart only on flag 0 (R1)                            record before the restart           enable, then a first record at any distance
release of every stored slot, not the run              release of an empty slot            e + 2 and e + 4 stored, then e, e + 1, e + 3
context read kept for d = 3                            read and write of one address       ops of one channel three cycles apart
context history of two words                           use without read or forward         ops of one channel three cycles apart
new record not held by a pending entry of its channel  out of decision order               channel 7 records 10, 11, 13, 12
``rec_ready`` without the stored count                 pool overflow                       full windows released at the port's rate
scoreboard limit one cycle short                       forward finds no write-back         same channel at d = W - U - 1 and W - U
held group not counted as pending (interval 1)         out of decision order               overflow, then the channel's next record in the following cycle
port lookup without the op in the write stage          pool overflow                       random reordering on two channels
port lookup without the ops ahead of it                held group does not fit the pool    random reordering on two channels (interval 1)
L without the count written in the write stage         pool overflow                       single loss followed by a full window
=====================================================  ==================================  ===============================================================

Unit test
---------

``tests/intake/run.sh`` builds intake, issue and the three intake SRAMs with Verilator
(the kit's SRAM model with ``FUNCTIONAL`` and a stand-in for the clock gate cell) and
checks every issued record against a reference of the rules above. It checks the issue
interval, the same-channel spacing, ``issue_forward`` and the state read port, the profile
fields, every SRAM port pair for a read and write of one address, the pool's occupancy,
``rec_ready`` spacing and the sweep time. The runs are in-order traffic on 64 channels, the channel 7 case, swaps,
duplicates and late records, holes in the window, R2, an overflow with holes and a gap
above 63, R1, releases of five on two channels at the port's rate, adjacent swaps on 64
channels at one record per three cycles (no wait allowed) and at the full rate, R5 in
mid-traffic, disable and enable with stored records, and commands between records of the
same channel. Further runs check rates and issue cycles:

* overflows alone in their group at distances 5, 10, 62, 63, 1000 and 32767, each of which
  must issue in cycle 4, as must the in-order record after each and the closing restart
* in-order records of 48 channels offered in every cycle, with one record parked in each
  of five other channels and then four more in a sixth, taken at the interval's rate
* swaps repeated on 4 to 64 channels and swaps in groups of 1 to 16 channels, at one
  record every three cycles, against the rates of section Record port
* the classifier's rate, from a source that makes one record due every three cycles and
  holds it at the port until taken: swaps in groups of 4, 8 and 16 channels over 64
  channels for 4,800 cycles each, and same-channel pairs of 48 channels beside one and
  then four channels that hold four early records, for 3,000 cycles each. By the end of
  each run the port must have taken every due record but the last.
* from the same source, swaps of 16 and then 8 channels over 60 channels beside one and
  then four channels that hold four early records, 4,800 cycles each, in which the port
  must take every record in the cycle that it falls due, and in-order records of 48
  channels while two channels fill their windows and release them two records apart
* in every cycle of every run, ``rec_ready`` against the rule of section Record port,
  formed from the reference's stored records as the decisions leave them: n, S, the
  charges, L and the free entries. A port that holds back more than the rule or less
  than it both fail.
* 6,000 records of random distance on four channels at the full rate, and 6,000 on two
  channels with random spacing, against the reference and the pool's occupancy
* three core resets low at exactly one edge while a record that stores, releases four or
  releases nothing is in cycle 3, each followed by the sweep and by full-rate swaps of 48
  channels under the rule check

``ISSUE_INTERVAL`` selects the interval, and all three pass. ``POOL_ENTRIES`` overrides
the pool size. ``+inject=1`` adds a wrong expectation to the channel 7 case, and the test
then fails.
