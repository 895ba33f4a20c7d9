dcr_bank interface
==================

The bank takes records from the packet classifier on its west edge, sends one frequency
word per filter update to the clock synthesizers on its east edge, and is configured
through an AXI4-Lite slave on its south edge. The record and frequency ports run on
``clk`` (118 MHz). The register port runs on ``axi_clk`` (59 MHz), which is ``clk``
divided by two outside the block with its rising edges aligned to every other rising
edge of ``clk``. Every input is sampled at a rising edge of its clock, and every output
comes straight from a register clocked by that edge. This document says what is seen at
the ports and in the registers, with enough detail to verify the block from it.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

===============  =====  =====  ===========  =====  =========================================
Name             Dir    Width  Clock        Edge   Meaning
===============  =====  =====  ===========  =====  =========================================
``clk``          in     1      \-           west   core clock, 8.474 ns
``rst_n``        in     1      ``clk``      west   core reset, active low
``axi_clk``      in     1      \-           south  register clock, 16.948 ns, divided by two
                                                   from ``clk``
``axi_aresetn``  in     1      ``axi_clk``  south  AXI reset, active low
===============  =====  =====  ===========  =====  =========================================

Records
~~~~~~~

===============  =====  =====  =========  =====  ===========================================
Name             Dir    Width  Clock      Edge   Meaning
===============  =====  =====  =========  =====  ===========================================
``rec_valid``    in     1      ``clk``    west   a record is offered on ``rec_data``
``rec_ready``    out    1      ``clk``    west   the block takes a record at the next edge
``rec_data``     in     64     ``clk``    west   record, format below
===============  =====  =====  =========  =====  ===========================================

Frequency words
~~~~~~~~~~~~~~~

================  =====  =====  =========  =====  ==========================================
Name              Dir    Width  Clock      Edge   Meaning
================  =====  =====  =========  =====  ==========================================
``freq_valid``    out    1      ``clk``    east   one cycle per filter update
``freq_channel``  out    9      ``clk``    east   channel of the last update
``freq_word``     out    32     ``clk``    east   frequency word of the last update, 16.16
================  =====  =====  =========  =====  ==========================================

There is no backpressure on this port.

Registers
~~~~~~~~~

==================  =====  =====  ===========  =====  ======================================
Name                Dir    Width  Clock        Edge   Meaning
==================  =====  =====  ===========  =====  ======================================
``s_axi_awvalid``   in     1      ``axi_clk``  south  write address valid
``s_axi_awready``   out    1      ``axi_clk``  south  write address ready
``s_axi_awaddr``    in     12     ``axi_clk``  south  write byte address
``s_axi_awprot``    in     3      ``axi_clk``  south  ignored
``s_axi_wvalid``    in     1      ``axi_clk``  south  write data valid
``s_axi_wready``    out    1      ``axi_clk``  south  write data ready
``s_axi_wdata``     in     32     ``axi_clk``  south  write data
``s_axi_wstrb``     in     4      ``axi_clk``  south  byte strobes, bit i for ``wdata[8i+7:8i]``
``s_axi_bvalid``    out    1      ``axi_clk``  south  write response valid
``s_axi_bready``    in     1      ``axi_clk``  south  write response ready
``s_axi_bresp``     out    2      ``axi_clk``  south  write response
``s_axi_arvalid``   in     1      ``axi_clk``  south  read address valid
``s_axi_arready``   out    1      ``axi_clk``  south  read address ready
``s_axi_araddr``    in     12     ``axi_clk``  south  read byte address
``s_axi_arprot``    in     3      ``axi_clk``  south  ignored
``s_axi_rvalid``    out    1      ``axi_clk``  south  read data valid
``s_axi_rready``    in     1      ``axi_clk``  south  read data ready
``s_axi_rdata``     out    32     ``axi_clk``  south  read data, 0 with an error response
``s_axi_rresp``     out    2      ``axi_clk``  south  read response
==================  =====  =====  ===========  =====  ======================================

Scan
~~~~

===============  =====  =====  ===========  =====  =========================================
Name             Dir    Width  Clock        Edge   Meaning
===============  =====  =====  ===========  =====  =========================================
``scan_en``      in     1      both         south  shift enable, also opens every clock gate
``test_mode``    in     1      both         south  bypasses the reset synchronizers
``scan_in``      in     8      see below    south  chain inputs
``scan_out``     out    8      see below    south  chain outputs
===============  =====  =====  ===========  =====  =========================================

Chains 0 to 5 hold ``clk`` flops and chains 6 and 7 hold ``axi_clk`` flops. The RTL ties
``scan_out`` to 0, and the chains drive it once they are stitched after synthesis. In
functional operation ``scan_en`` and ``test_mode`` must be held at 0. In scan shift both
clocks run at 40 ns and both inputs are 1.

Records
-------

======  ============  ===================================================================
Bits    Field         Meaning
======  ============  ===================================================================
31:0    timestamp     differential timestamp in reference ticks
47:32   sequence      RTP sequence number
56:48   channel       channel, 0 to 511
63:57   flags         bit 57 (flag 0) restarts the channel. In revision 2, bit 58
                      (flag 1) restarts it too. The other flags are ignored.
======  ============  ===================================================================

The packet classifier sets flag 1 on the first record of a channel that it hands over after
a network path switchover, because the differential delay steps there. Revision 2 restarts
the channel on it exactly as on flag 0, and a record with both flags set restarts the
channel once. Revision 1 ignores flag 1 (Revisions). The classifier sets flag 1 on exactly
one record per switchover, and no record with a higher sequence number reaches the block
before it, so records of the old path that arrive later are late and dropped without
counting. A copy of a record that the classifier passes on never carries flag 0 or flag 1.
A copy that did would restart the channel again, as any restart does, and the records
issued since the first copy would later be counted as lost.

A record is taken at a rising edge of ``clk`` at which ``rec_valid`` and ``rec_ready`` are
both 1. The block looks at ``rec_data`` only at that edge, so the classifier may change or
withdraw an offer that was not taken. ``rec_ready`` is a register and does not depend on
``rec_valid`` in the same cycle.

After every accepted record ``rec_ready`` is 0 for at least ``ISSUE_INTERVAL`` - 1 cycles,
so at most one record is taken every ``ISSUE_INTERVAL`` cycles. At the default of 2 the
port takes a record at most every other cycle, 59 million records per second. It is also
0 while the core is in reset, during the context sweep that follows, while a channel
command waits to enter the context pipeline, and while the pending pool cannot take every
record that could still arrive before ``rec_ready`` falls (Intake and issue, section
Record port). While nothing waits in the pending pool, records of channels that hold no
early records are taken at that rate whatever the other channels hold. Outside a core
reset,
every record taken either issues to the filter or is dropped by an intake rule (late or
duplicate, disabled channel, second copy of an early record, stored at a restart).

Each record that issues to the filter gives exactly one frequency word. Between restarts,
records of one channel reach the filter in sequence order. The rules for early, late, lost and restart
records are given in Intake and issue, section Intake rules.

Frequency words
---------------

``freq_valid`` is 1 for one cycle for each filter update, and ``freq_channel`` and
``freq_word`` carry that update's channel and word in the same cycle. While
``freq_valid`` is 0 both hold the values of the last update, and after a core reset they
are 0 until the first update. The testbench can therefore compare all three outputs in
every cycle. Updates come at most once every ``ISSUE_INTERVAL`` cycles.

The word is the channel's frequency in timestamp ticks per packet interval, 16.16
unsigned, formed as the profile's nominal interval plus the channel's frequency deviation
rounded to 2^-16 (Filter datapath, section Frequency word). Counting the cycle after the
accepting edge as cycle 0, a restart, an in-order record, or an overflow of a channel
whose window is empty, gives its word with ``freq_valid`` in cycle ``STATE_WRITE`` + 1
(23) when neither the same-channel scoreboard nor the pending pool holds it back.

Register interface
------------------

The slave is AXI4-Lite with a 12-bit byte address and 32-bit data. Address bits 1 and 0
are ignored, so every access goes to the aligned word. ``s_axi_awprot`` and
``s_axi_arprot`` are ignored.

Transfers and ordering
~~~~~~~~~~~~~~~~~~~~~~

The write address and the write data are taken independently. Each ready is 1 while its
channel has nothing held, so the address and the data can arrive in the same cycle or in
either order with any number of cycles between them, and the write is performed when both
are held. ``s_axi_awready`` and ``s_axi_wready`` fall at the edge that takes their
transfer and return to 1 at the edge that takes the write response. ``s_axi_arready``
likewise falls at the edge that takes a read address and returns to 1 at the edge that
takes the read data. So at most one write and at most one read are outstanding, and a
read and a write can be outstanding together.

The slave performs one access at a time. When a read and a complete write are both
waiting to be performed, the write goes first. Otherwise accesses are performed in the
order in which they became complete (the later of address and data for a write). AXI
gives no order between reads and writes, so a host that must read after its own write
waits for the write response first. The write response is given only after the write has
taken effect, so a read issued after the response returns the new value.

A register access other than a channel word takes one cycle. A read whose address was
taken at edge n has ``s_axi_rvalid`` and its data from edge n + 1. A write whose address
and data are both held after edge n has ``s_axi_bvalid`` from edge n + 1, and a profile
register has its new value from that same edge. These are the times of an idle slave. An
access that waits behind another one starts at the edge after the other's response, and a
register access is answered at that edge. So when a read and a write both wait, the write
starts first and the read at the edge after the write's response. With ``s_axi_bready``
and ``s_axi_rready`` held at 1, a register write or read therefore completes every three
cycles. A channel word access takes longer, because it passes through the core (see
Channel words).

Responses and byte strobes
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Address
     - Read
     - Write
   * - 0x000 to 0x008
     - OKAY
     - SLVERR, no effect
   * - 0x00C to 0x0FF
     - DECERR
     - DECERR, no effect
   * - profile registers
     - OKAY
     - OKAY, strobed bytes written
   * - profile offsets 0x14 to 0x1C
     - DECERR
     - DECERR, no effect
   * - 0x200 to 0x7FF
     - DECERR
     - DECERR, no effect
   * - 0x800 to 0xFFF, core ready
     - OKAY
     - OKAY with ``s_axi_wstrb`` = 0xF, otherwise SLVERR at once and not performed
   * - 0x800 to 0xFFF, core not ready
     - SLVERR, not performed
     - SLVERR, not performed

OKAY is 0b00, SLVERR 0b10 and DECERR 0b11. Read data is 0 with every error response.
While ``s_axi_bvalid`` is 0, ``s_axi_bresp`` holds the last write response, and while
``s_axi_rvalid`` is 0, ``s_axi_rdata`` and ``s_axi_rresp`` hold those of the last read.
After an AXI reset all three are 0 until the first response. A
profile register writes each byte whose strobe is 1 and keeps the others, so a write with
``s_axi_wstrb`` = 0 is answered OKAY and changes nothing. Bits 31 to 24 of the 24-bit
profile fields read as 0 whatever is written. A channel word is written as a whole,
because the core updates it in one read-modify-write, so any other strobe pattern is
refused. The core is ready when bit 0 of ``STATUS`` is 1, which is the case once the
context sweep after a core reset has finished.

Register map
------------

===============================  ==============  ======  ==========================================
Address                          Name            Access  Contents
===============================  ==============  ======  ==========================================
0x000                            ``IDENT``       RO      identification and revision
0x004                            ``CONFIG``      RO      sizes and issue interval
0x008                            ``STATUS``      RO      core ready, channel port busy
0x100 + 0x20 p + 0x00            ``Q_PHASE``     RW      process noise of phase, profile p, 0 to 10^-2 MEAS_NOISE, at most 1 tick^2 per interval
0x100 + 0x20 p + 0x04            ``Q_FREQ``      RW      process noise of frequency, 10^-14 to 10^-6 MEAS_NOISE
0x100 + 0x20 p + 0x08            ``MEAS_NOISE``  RW      measurement noise, 1 to 10^3 tick^2
0x100 + 0x20 p + 0x0C            ``INIT_VAR``    RW      initial variance, 10^-4 to 10^2 MEAS_NOISE
0x100 + 0x20 p + 0x10            ``NOMINAL``     RW      nominal interval
0x800 + 4 c                      ``CHANNEL``     RW      word of channel c, 0 to 511
===============================  ==============  ======  ==========================================

Identification and status
~~~~~~~~~~~~~~~~~~~~~~~~~

``IDENT`` reads 0x4443_5201 in revision 1 and 0x4443_5202 in revision 2, which is "DCR" in
ASCII followed by the revision number (Revisions).

========  ==================  =================================================
Bits      ``CONFIG`` field    Value
========  ==================  =================================================
15:0      channels            512
19:16     profiles            8
23:20     issue interval      ``ISSUE_INTERVAL``
31:24     reserved            0
========  ==================  =================================================

========  ==================  =================================================
Bits      ``STATUS`` field    Meaning
========  ==================  =================================================
0         core ready          the core is out of reset and its sweep is done
1         channel port busy   the core still holds busy or acknowledge of a
                              channel access
31:2      reserved            0
========  ==================  =================================================

Bit 1 is the core's busy or acknowledge, which no port shows, and a read of
``STATUS`` is never performed during a channel access. A ``STATUS`` read answered at the
edge after the OKAY response of a channel access reads 1 in bit 1, because the core drops
busy at the second ``clk`` edge after the request falls, and a later read reads 0. After an
AXI reset alone bit 1 reads 1 until the core has finished a command that it had taken
(AXI reset alone).

Profiles
~~~~~~~~

Profile p (0 to 7) has five registers at 0x100 + 0x20 p, one field each, so a single write
changes one whole field. ``Q_PHASE``, ``Q_FREQ``, ``MEAS_NOISE`` and ``INIT_VAR`` hold an
18-bit mantissa in bits 17 to 0 and a 6-bit exponent in bits 23 to 18. ``NOMINAL`` holds
the nominal packet interval in timestamp ticks as 16.16 unsigned. The value that each
field stands for is given in Filter datapath, section Profile fields, where a field of
zero switches its term off. Every profile register resets to 0 on an AXI reset, so the
host writes the profiles before it enables a channel. A core reset leaves the profiles
unchanged.

The frequency words follow the filter within the accuracy of Filter datapath, section
Accuracy, while all four variance fields stay in the ranges of the register table.
Outside them, a measurement noise of 0 included, the words are not specified. The ranges
of ``INIT_VAR``, ``Q_FREQ`` and ``Q_PHASE`` are relative to ``MEAS_NOISE``, since the
filter depends on their ratios to it. With a measurement noise of 100 tick^2, for example,
the initial variance can be 0.01 to 10^4 tick^2, ``Q_FREQ`` 10^-12 to 10^-4 and
``Q_PHASE`` 0 to 1, in the units of Filter datapath, section Profile fields. Above a
measurement noise of 100 tick^2 the limit of 1 on ``Q_PHASE`` is the lower one. A
``Q_FREQ`` of 0 is outside the range.

A channel's profile is chosen by the profile field of its channel word. A record takes
all five fields of its profile once, in the cycle in which it issues to the filter.

Channel words
~~~~~~~~~~~~~

The word at 0x800 + 4 c is channel c's context as the core keeps it. A read or write of
it is carried out by the core in its context pipeline, in order with the records (see
Ordering at shared resources).

======  ===============  ======================================================  ========
Bits    Field            Read / write                                            Reset
======  ===============  ======================================================  ========
0       enable           1 takes the channel's records, 0 drops them (RW)        0
3:1     profile          profile number (RW)                                     0
4       initialized      the channel has issued its restart since it was         0
                         enabled (RO)
7:5     reserved         read 0, written value ignored
11:8    slot valid       bit 8 + i is set while window slot i holds an early     0
                         record (RO)
15:12   reserved         read 0, written value ignored
22:16   loss count       lost records, saturating at 127 (RO), and on a write    0
                         with bit 31 set the amount to subtract
30:23   reserved         read 0, written value ignored
31      subtract         reads 0, and a write with this bit set subtracts bits
                         22 to 16 from the loss count, saturating at 0
======  ===============  ======================================================  ========

Every channel write sets enable and profile from the written word, and leaves the loss
count alone unless bit 31 is set. To collect losses without missing any, the host reads
the word and writes it back with bit 31 set. The subtraction happens in the same
read-modify-write as the core's own counting, so a loss counted between the read and the
write stays in the count. For example, a read returns a count of 5, one more record is
lost (6), and the write-back with bit 31 set leaves 1. The reset values are those left by
the context sweep after a core reset. Disabling a channel discards its stored records,
counts them as lost and clears the initialized bit, so the first record after the next
enable restarts the channel (Intake and issue, section Register commands).

A channel access proceeds as follows. ``axi_regs`` loads the channel, the written word and
the read or write type into its command registers, and then raises its request, but only
while the core shows neither busy nor acknowledge for an earlier access and the core is
ready. The core takes the request, raises busy, performs the command in the context
pipeline, and raises acknowledge with the channel word as read (after a write, the word
before the write). ``axi_regs`` gives the AXI response at the edge at which it drops its
request, and the core then drops acknowledge and busy. The time from the request to the
acknowledge depends on the record traffic (Intake and issue, section Register
commands), and the testbench should not rely on it.

If the core is not ready when a channel access comes up, the access is answered SLVERR
at once and not performed. If the core is reset while a channel access is in progress,
``axi_regs`` drops its request at the next ``axi_clk`` edge and answers SLVERR. The
command may or may not have reached the context, but the sweep clears the context in
either case.

Resets
------

Both resets are active low and can be asserted or released at any time. Each pin passes
through two flops clocked by its own domain's clock, on both edges, and every register of
the domain is reset synchronously from the result. The domain's clock must therefore run
while its reset is asserted. Counting the first rising edge at which the pin is sampled
at its new level as edge 1, every register of the domain holds its reset value from
edge 3, and on release the first register leaves its reset value at edge 3. The pin must
stay low for at least three rising edges. A shorter pulse can end before its own
assertion has reached the port registers, so that a ready still shows 1 when the other
side has already left reset, and the transfer taken there is then lost. In scan
(``test_mode`` = 1) the pins reach the logic directly.

An AXI master holds its valid signals at 0 while ``axi_aresetn`` is 0. After release it
may raise them in the next cycle, and the slave's readies are 1 from edge 3, so an address
offered in the first cycle after release is taken at edge 4.

Core reset alone
~~~~~~~~~~~~~~~~

From edge 3 every record in flight is dropped, ``rec_ready`` and ``freq_valid`` are 0, and
``freq_channel`` and ``freq_word`` are 0. A record taken at edge 1, 2 or 3 is dropped too.
Words of records that were already in the filter may still leave at edges 1 and 2. On
release the intake writes every one of the 512 context words (reset values as in the
channel word table, so every channel is disabled), and ``rec_ready`` rises only after the
last of them, at edge 514 counted from the release (Intake and issue, section Reset and
sweep). ``STATUS`` bit 0 rises at the same edge, which need not be an ``axi_clk`` edge.
The slave takes core ready as it is just before the ``axi_clk`` edge at which it would
start a channel access, so an access that would start after edge 3 and no later than
edge 514 is answered SLVERR at that edge and not performed, while ``IDENT``, ``CONFIG``,
``STATUS`` and the profiles stay usable as normal. A channel access in progress when core
ready falls at edge 3 is answered SLVERR at the first ``axi_clk`` edge after it. Profile
values and channel state and covariance words are not touched, and a channel's state is
initialized again from its profile by its first record after it is enabled.

AXI reset alone
~~~~~~~~~~~~~~~

From edge 3 the readies, ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0, any access in
flight is ended without a response, and every profile register holds its reset value.
Records and frequency words are not affected, and a record that issues from edge 3 on
uses the reset profile values. A channel command that the core had already taken
completes in the context pipeline, and its acknowledge is returned and dropped by the
core on its own. After release the slave takes new transfers, but a new channel access
waits until the core has dropped busy and acknowledge of the old one, so the old
acknowledge can never complete the new access. An access offered in the first cycle after
release is therefore performed exactly as written, only later. A channel command that had
not reached the core when the reset took effect is not performed.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Each domain does as above, and a channel command in the core is dropped by the core reset.

Ordering at shared resources
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - a record and a channel command on one channel's context
     - Ordered by their entry into the context pipeline. A record that enters before a
       write sees the old enable and profile, one after it the new ones. A record decided
       before a write that disables its channel still issues. A read returns the context
       left by every record that entered before it. Loss counting and subtraction act in
       that order and lose nothing.
   * - a release and a new record of one channel
     - The filter sees the channel's records in decision order, so the new record waits
       behind the release group (Intake and issue, section Pending pool and issue).
   * - the two ports of one SRAM
     - Never the same address in one cycle. The hazard rules of the specification,
       section Hazards, stalls and forwards, make a read that would meet a write take
       the forwarded value instead.
   * - a profile rewrite and the records that use the profile
     - A record samples its profile once, at issue. Each field changes at one edge, so
       a record never sees part of a field write. While the host rewrites several
       fields, one record may use old and new fields together.
   * - a profile number change and the records of that channel
     - Ordered in the context pipeline, like any channel command. A record uses the
       profile number that its context held when it entered.
   * - an AXI read and an AXI write
     - Performed one at a time. A complete write goes first when both wait, otherwise
       they go in order of completion.
   * - a core reset and a record handshake
     - A record taken at edges 1 to 3 of the reset is dropped. From edge 3
       ``rec_ready`` is 0.
   * - an AXI reset and an AXI handshake
     - A transfer taken at edge 1 or 2 may be performed, but a response not taken by
       edge 3 is withdrawn there. From edge 3 every ready is 0.
   * - a reset and a channel access
     - As given under Core reset alone and AXI reset alone.
   * - flag 0 and flag 1 of one record (revision 2)
     - One restart. The record issues once, with the channel initialized from its
       profile, and the stored records it discards are counted once.

Revisions
---------

Two revisions of the block exist. They differ only in what is given here, and every
other port, register, rule and figure is the same in both.

========  ===============================================  =====================
Revision  Change                                           ``IDENT``
========  ===============================================  =====================
1         first release                                    0x4443_5201
2         flag 1 (``rec_data`` bit 58) restarts a channel   0x4443_5202
========  ===============================================  =====================

In revision 2 a record restarts its channel when flag 0 or flag 1 is set, or when the
channel is not initialized. Nothing else about a restart changes: it skips the distance
check, discards and counts the stored records as lost, sets the expected sequence number
to s + 1, is never stored, and issues with phase, frequency and covariance initialized
from the profile. A disabled channel drops the record whatever its flags. Flags 2 to 6
(bits 59 to 63) stay ignored. The latency and the record rate are those of revision 1.

The frozen database and the kit-update ECO database carry revision 1. Revision 2 is the
metal-only ECO on the kit-update ECO database, which is built from spare cells with
changes to Metal1 to Metal5 and Via1 to Via4 alone (specification, Revisions).
