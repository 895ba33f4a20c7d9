Design review
=============

The plan was reviewed twice before design work, the power job of release 1.1 and its
clocking change once each, and the spare cell and metal ECO job of release 1.2 and its
functional change (revision 2) once each, and the repairs of record latency, port rate and
filter accuracy and the record port's charge by channel once each, every time by reading
them against the requirements and working concrete cases through them. Every finding below
had a failing case, and the plan was changed. The last column names the bench run
(``+test=NAME``), model or flow run that covers the finding.

First review
------------

====  ======================================================  ========  ==========================================================  ============================
ID    Failing case                                            Severity  Fix                                                         Covered by
====  ======================================================  ========  ==========================================================  ============================
R1    After the sweep a channel expects 0. Enabling it and    high      A restart (first record after enable, or flag 0) skips the  ``restart``, reorder model
      sending 40000 drops about 25,000 packets as late. A               distance check, discards and counts the stored records,
      flag-0 restart at distance 1 to 4 was stored with only            sets e = s + 1 and issues with the profile's initial
      16 timestamp bits.                                                values. It is never stored.
R2    Channel expects 100, 100 is lost, 101 to 104 are        high      The release group is the stored records in order followed   ``reorder``, reorder model
      stored, 105 overflows. 105 issued first and 101 to                by the overflowing record, gaps counted in issue order.
      104 after it.
R3    ``rec_ready`` is registered and the decision comes at   high      A pending pool sized for every record accepted before       ``holdpool``, pipeline model
      cycle 3. A draining channel's record arrives while the            ``rec_ready`` falls. The context pipeline never stalls.
      single hold register is taken.
R4    Timestamp 0x0123_4567 against predicted phase           high      The error is taken modulo the phase range as signed before  ``wraps``, filter unit test
      0x23_4567 gave an error of 2^24, saturated.                       saturation, modulo 2^16 for released records.
R5    Count 5 read, one loss makes 6, a write-one-to-clear    medium    The count is read only. A write with the subtract bit set   ``losscount``
      of 5 leaves 2.                                                    subtracts the written count, saturating at 0, in the
                                                                        intake's read-modify-write.
R6    After an AXI reset alone, the late acknowledge of an    high      The core holds busy until its acknowledge is back at 0 and  ``axi_reset``
      old write completes the next read.                                drops the acknowledge even if the request fell.
                                                                        ``axi_regs`` starts no access while busy or acknowledge is
                                                                        high.
R7    ``axi_aresetn`` falling just before a ``clk`` edge      high      Every flop that the other domain reads is reset             ``core_reset``,
      clears request and command bits with different                    synchronously from its own domain's synchronized reset.     ``axi_reset``, crossings
      delays.                                                           (Tightened by S4.)
R8    Profile fields straddled 32-bit words, so a rewrite     medium    One field per 32-bit register, five registers per profile   ``profile``
      exposed half-written values.                                      at a 32-byte stride from 0x100.
R9    Issue peaked at 0.405 records per cycle, below 0.5,     high      The port accepts one record every ``ISSUE_INTERVAL``        ``workload``
      and the figure could reach only 39.3 million/s.                   cycles and the workload drives it as fast as ``rec_ready``
                                                                        allows.
R10   Three strips and two 85 um corridors did not fit the    low       The corridor is derived from the outline, with a floor of   floorplan check
      planned core of 2225 um.                                          60 um. The AXI pins use Metal2 and Metal4.
====  ======================================================  ========  ==========================================================  ============================

Second review
-------------

====  ======================================================  ========  ==========================================================  ============================
ID    Failing case                                            Severity  Fix                                                         Covered by
====  ======================================================  ========  ==========================================================  ============================
S1    With measurement noise 1 tick^2 and frequency noise     high      Frequency is stored as a signed deviation from the nominal  convergence model,
      1e-12, k1 is about 1e-6. A frequency error of 0.005               interval in 4.28, phase in 20.12. The 16.16 word is formed  filter unit test
      ticks per interval gives corrections of 5e-6, which               at the output.
      round to zero in 16.16. The word never converges.
S2    With the same noise, p11 is 0.09 LSB of the shared      high      A 4-bit scale k stores p01 times 2^k and p11 times 2^2k,    ``restart`` (restart and
      exponent. It collapses to 0 or sticks, and the                    moved as far as the leading ones ask in one record, and     loss-burst accuracy),
      programmed frequency noise has no effect.                         the update takes forms without a cancelling difference.     convergence model, filter
                                                                                                                                    unit test
S3    Channel 7 records 10, 11, 13, 12 at cycles 0, 3, 6, 9.  high      Decided records and release groups enter an in-order        ``holdpool``, pipeline model
      11 waits at issue while the group 12, 13 is formed,               pending pool. The oldest eligible entry issues, and an
      and both pass the scoreboard at once.                             entry is eligible only with no older entry of its channel.
S4    ``axi_aresetn`` falling asynchronously reaches the      high      Both edges of each reset are synchronized through two       ``core_reset``,
      synchronously reset crossing flops through their                  flops, every flop is reset synchronously from the result,   ``axi_reset``
      data inputs inside their setup window.                            and the clock gates are open during reset.
S5    Adjacent swaps on many channels at one record per       medium    The pending pool holds several channels' groups and         ``holdpool`` (rate phases of
      three cycles. The single release engine serves one                interleaves them, each waiting only for its own channel.    16 and 8 interleaved
      channel at a time and issue falls to 16.9 million/s.              The port holds back only for what the records in flight     channels' swaps), intake
                                                                        can release, each charged with what its own channel holds,  unit test, pipeline model
                                                                        and the pool (14, 18 and 26 entries at intervals 1, 2 and
                                                                        3) takes the swaps of 16 overlapping channels beside
                                                                        channels that hold four records.
====  ======================================================  ========  ==========================================================  ============================

After freeze
------------

Changes made after the RTL freeze to close timing are listed here with the run that showed
the failing case. They change no function, latency or throughput, so the models were not run
again. Bench, coverage, mutants and equivalence run again at every sign-off.

====  ======================================================  ========  ==========================================================  ============================
ID    Failing case                                            Severity  Fix                                                         Covered by
====  ======================================================  ========  ==========================================================  ============================
A1    Setup at the slow corner missed by 0.329 ns on          medium    The gap register of each unit carries a keep attribute, so  sign-off setup, equivalence,
      ``term11_s8`` (runs/closure_pass.rst). Synthesis                  each unit keeps its own copy (six flops more).              bench
      merged the gap registers of the innovation and the
      prediction into one. Bit 2 was placed at (1801, 963)
      um, against the prediction's centroid at (1523, 487)
      um, and drove both products.
====  ======================================================  ========  ==========================================================  ============================

Release 1.1 plan
----------------

The power job was reviewed as planned, against the budgets, the lock and the order of the
work. The rows give the change that followed.

====  ======================================================  ========  ==========================================================  ============================
ID    Failing case                                            Severity  Fix                                                         Covered by
====  ======================================================  ========  ==========================================================  ============================
P1    The plan's own figures leave the frozen design near 41  high      A release with the goal still open is made without the      tb/pending rows; --only lock
      mW after the tree and the ECO about 0.9 mW higher, so             release bars, says plainly that it is not signed off        at 69d480e (README)
      the power goal can stay open, make signoff ends OPEN              against the goal, and keeps 1.0.1 as the signed-off hand-
      and a release run fails. The new locked limits also               off. The README says that the 1.0 and 1.0.1 configurations
      fail the lock check of the 1.0 and 1.0.1 commits.                 now fail lock.
P2    The tree, built and judged for the 131 gates of 1.0,    high      The gates, the tree and the SRAM check are specified        commit order: specification
      is void once gating RTL forces a new synthesis, at                first, reviewed, the RTL changed once, and the tree built   before RTL and tree
      about 3 hours of flow and 1.4 hours of ECO each time.             after.
P3    The unlocked configuration could add another workload   medium    The lock fixes the workload to +test=workload and the       lock
      or window beside the locked power table, so that                  window to the whole run.
      before and after come from different runs.
P4    Sign-off's power check needs a routed database, so the  medium    One estimate, applied alike to 1.0's tree-stage database    scripts/clock_power_estimate
      tree could not be judged at the tree stage.                       and the new one, with placement parasitics and 1.0's        .tcl, runs/clock_tree.rst
                                                                        workload activity, judged as a ratio against 0.667.         (0.242)
P5    The updated kit cost the 1.0 frozen database 0.221 ns   medium    The downsizing floor is derived from that loss, each        open: the post-route
      of setup. A path downsized to 0.15 ns lands near -0.07            downsized database is timed on the updated kit too, and     downsizing stage is not
      ns there, and the ECO must buy it back.                           the stage is judged by both databases' power and setup.     built yet
====  ======================================================  ========  ==========================================================  ============================

Release 1.1 clocking change
---------------------------

The written change (Clock gates, Clock tree, SRAM clock taps and AXI clock in the
specification), the RTL of the eleven gates and the collision check, and the tree builder
were reviewed before the tree was built on the new RTL. The review worked through a core
reset with AXI traffic, an AXI reset with a command in flight, the gates without a reset
term, scan shift with every gate open and capture in test mode, the first cycle after each
new enable (capture after a read, reply after a command, read response after the address,
write data after its handshake), the SRAM read path, input setup and capture hold, the
equal stage count for gates of every size, the SRAM taps and the gate enable paths. Those
held. It ran no simulation or timing of its own, and it used the first routed build's
figures (runs/clock_tree.rst) as evidence. The faults it showed:

====  ======================================================  ========  ==========================================================  ============================
ID    Failing case                                            Severity  Fix                                                         Covered by
====  ======================================================  ========  ==========================================================  ============================
C1    SRAM input hold was worked at the slow corner only,     medium    The specification works the hold at both corners and at     cts_gates.txt (SRAM input
      with the lead exactly 1.0 ns. At the fast corner an               the tap tolerance, says that the fast corner binds and      hold at both corners before
      address pin holds for up to 0.642 ns and the lead is              that hold repair still delays the shortest SRAM input       repair); hold_by_cause on
      about 0.34 ns, so a path that meets hold at slow by               paths, and no longer claims the cells go away.              the 1.1 database
      0.15 ns misses by about 0.17 ns at fast. At slow a tap
      0.057 ns short of the lead (0.943 ns in the first
      build) misses by 0.04 ns.
C2    promote_late_gates walked every clock gate of the       medium    Promotion takes only the gates of its port's tree, and      cts log: no gate named
      block, so the axi_clk pass judged the clk gates again             both promotions run before either balancing.                twice; clock report spread
      after clk balancing and could move a gate up a second
      level, leaving its siblings balanced to the old
      arrival.
C3    Promotion admitted a net up to 8 loads, so it could     low       Promotion stops at 7 loads, and every net from level 3 up   cts.txt: lead of each SRAM
      take the load kept free for an SRAM tap, and the code             is built with at most 7.                                    within 0.1 ns of 1.0 ns
      kept that load from level 4 up where the specification
      says level 3.
C4    The specification's scan chain and flop counts were     low       Counts of the 1.1 placement added to the specification.     floorplan check chain counts
      those of release 1.0; the seven read_done flops make 6
      chains of 803 or 804.
====  ======================================================  ========  ==========================================================  ============================

Release 1.2 plan
----------------

The plan for spare cells, a tree with margin for them and a metal-only ECO was read against
the requirements and the project as released in 1.1, working cases through the spare
cells, the tree, the bench patch and sign-off's checks. The faults it showed:

====  ======================================================  ========  ==========================================================  ============================
ID    Failing case                                            Severity  Fix                                                         Covered by
====  ======================================================  ========  ==========================================================  ============================
M1    A switchover run would be the bench's thirteenth, over  high      The switchover cases join the restart run. Revision 2       patched bench, twelve runs;
      sign-off's limit of twelve. The inorder, reorder and              cases are generated from the revision 2 model with the      dcr_bank_metal_eco bench in
      commands cases set decoy flags (index x 37) << 1 on               decoys on bits 59 to 63, and the patched bench reads them   CI
      bits 58 to 63, so about half their records would                  from build/revision2.
      restart on revision 2, and the bench reads the locked
      cases.
M2    eco/clock_slew.tcl and the ECO's clock-driver loop act  high      The tree's target is every register clock pin at most 150   eco slew stage log;
      on clock pins over 150 ps at the slow corner. A pin at            ps at the slow corner on the updated kit's extraction in    eco_clock_report at slow;
      140 ps typical reads 157 to 171 ps there and still                the kit-update ECO database, where those stages screen.     sign-off clocks
      draws a buffer, as in 1.1 (spread 0.448 to 0.643 ns).
M3    A spare flop with its clock pin tied is reported        medium    Spare flops are sinks of their domain's tree. The           place_setup_spares.txt; make
      unclocked by check_setup in the placement stage and in            placement stage runs its constraint check again with the    check, views, scan and reset
      every view check.                                                 spares in, and every project check is run on a database     simulations
                                                                        with spares.
M4    Leaves are cut at eight sinks, so a spare flop joining  medium    The spare flops are in the tree from the start, built and   clock report; sign-off
      a leaf later breaks the fanout limit, and 150 um of               balanced with the other registers, so a metal ECO changes   electrical on the frozen
      its wire costs tens of picoseconds of slew.                       no clock net.                                               database
M5    A newly read rec_data[58] wired straight into a spare   medium    An island at the west record pins gives a spare buffer as   dcr_bank_metal_eco sign-off
      gate fails electrical (port buffer), and its unread-              port buffer, its antenna is met by routing, and the allow
      input allow entry then matches nothing, which fails               entry is dropped in dcr_bank_metal_eco only.
      structure.
====  ======================================================  ========  ==========================================================  ============================

Revision 2
----------

The written change (flag 1 restarts a channel, ``IDENT`` version 2) was read against the
requirements, the specification and the planned RTL change before it was built, working
through it flag 1 alone and with flag 0, on early, in-order, overflowing and late records,
on a disabled channel, in the first cycle after a core reset, a duplicate of a flagged
record, a channel draining a release group, the loss count's saturation, ``IDENT`` after an
AXI reset, and the models' assumptions. Those cases held in the RTL, which ORs flag 1 into
the restart bit at the port register. The faults were in what the documents promised:

====  ======================================================  ========  ==========================================================  ============================
ID    Failing case                                            Severity  Fix                                                         Covered by
====  ======================================================  ========  ==========================================================  ============================
V1    Flag 1 need not be on the first record handed over:     medium    The interface document says that the classifier sets flag   restart (flag 1 at distances
      with e = 200, 201 is stored, then 200 arrives with                1 on exactly one record per switchover, the first it hands  0 to 4, overflow and late;
      flag 1, discards 201 and counts it, and 206 later                 over, so old-path records arriving later are late and       stragglers)
      counts it again. A flag-1 record older than one                   dropped without counting.
      already issued moves e back and counts false losses.
V2    A copy of a flag-1 record passed on later restarts the  medium    The interface document says that a copy never carries flag  restart (duplicate of a
      channel again, steps the frequency word back and                  0 or flag 1, and that one that did would restart again as   flag-1 record)
      counts the records issued since as lost, and the                  any restart does. The one-line RTL change stays.
      documents did not say whether a copy carries the flag.
V3    The intake document's model section spoke only of the   low       The section says that flag 1 is not modeled and that the    none (text); make model
      sender's flag 0, and the reorder model restarts only              rules drop the old path's records as late.                  unchanged
      with an empty network and new numbering, while a
      switchover keeps the numbering with records in flight.
V4    Every register script reads IDENT, so all twelve runs'  low       The specification says so, and all twelve cases are         patched bench, twelve runs
      cases change on revision 2, not only the three with               generated again.
      decoys.
V5    The intake document's pipeline table said bits 63 to    low       It says bit 58 joins bit 57 in the restart bit in revision  none (text)
      58 are not kept.                                                  2.
V6    The specification's Revisions section referred to a     low       The section is written.                                     none (text)
      Spare cells section that did not exist yet.
V7    Nothing named the reference netlist of revision 2's     low       The specification names the synthesis of the patched RTL    dcr_bank_metal_eco equiv and
      equivalence check, and the unit tests read the                    as reference and says the unit tests are not run on         rtl
      revision 1 RTL.                                                   revision 2.
====  ======================================================  ========  ==========================================================  ============================

Repairs of latency, port rate and filter accuracy
-------------------------------------------------

One reviewer, with the requirements and the repaired specification, intake, datapath and
interface documents, worked cases through the hold-back rule, the pool, the direct issue
of an overflow and the new update forms, partly by hand and partly on the reference model.
No case let a group find the pool without room. The findings:

====  ======================================================  ========  ==========================================================  ============================
ID    Failing case                                            Severity  Fix                                                         Covered by
====  ======================================================  ========  ==========================================================  ============================
D1    The repairs add about a third to the synthesized cell   high      The outline stays as fixed at RTL freeze, which the         floorplan check, layout run
      area, so the outline derived at 53% no longer holds               sign-off goals hold, and the floorplan script keeps it.
      the design and the Sizes, scan and power figures are              The utilization above 53% is reported and stated as a
      stale.                                                            miss, and the figures come from the new layout.
D2    init_var 10^6 with meas_noise 1 writes m00 = m01 = 0    medium    None in the format: the scale cannot go below 0. The        convergence model, whose
      after record 1 (word 80.3 against 5.6 LSB), and                   words are specified only within the profile range of the    grid spans the corners of
      meas_noise 0 writes the whole block as 0.                         interface document (Profiles), which holds init_var to at   that range
                                                                        most 10^2 meas_noise and meas_noise to at least 1 tick^2.
                                                                        The convergence grid meets the criterion there.
D3    The pool of 14 at interval 2 was not derived; the       low       The intake document derives the pool from swaps of up to    ``holdpool``, intake unit
      ready rule alone needs 7.                                         16 overlapping channels beside channels that hold four      test
                                                                        records.
D4    Three back-to-back records of an idle channel, with     low       The rate claim is limited to channels with no record in     none (text)
      three other channels holding four each, need 15                   the four cycles before.
      entries, so the port holds back.
D5    When S includes a decision, and what a core reset does  low       The intake document says that S changes in the cycle after  ``core_reset``, pipeline
      to S and the counts, were not stated.                             a decision, so it holds the word written in cycle 4 but     model
                                                                        not the decision in cycle 3, and that a core reset clears
                                                                        S and the counts.
D6    The specification's cycle table put the context write   low       Both are aligned with the intake document.                  none (text)
      at cycle 3, and the interface's latency sentence read
      as if all three record kinds needed an empty window.
====  ======================================================  ========  ==========================================================  ============================

Record port charge
------------------

One reviewer, with the requirements and the intake and specification documents, worked
cases through the per-channel charge and the new pool sizes, by hand and on a model of the
rule written for the review. Every case of the charge itself held, and so did the pool
sizes. The findings:

====  ======================================================  ========  ==========================================================  ============================
ID    Failing case                                            Severity  Fix                                                         Covered by
====  ======================================================  ========  ==========================================================  ============================
C1    With S taken after the decision in cycle 3, an in-      high      S stays the register that the decisions update in the next  pipeline model (pool
      order record at cycle 3 releasing three stored records            cycle, and the intake document says so in place of the old  overflow assertion)
      at interval 1 takes them off S, the rule sees room for            wording that S includes the decision in cycle 3.
      2 entries, and the group of 4 and the next record meet
      3 free entries of 14.
C2    Nothing said whether the sweep after a core reset       medium    The sweep's writes leave the level counts at 0, as the      none (text; the pipeline
      changes the level counts. If it did, a sweep write of             reset left them, and write 0 to every channel's count. The  model has no reset)
      a channel that held four would take the counts below 0            intake document says so.
      and L would read 3 later.
C3    The sentence that every record is charged at least      low       The intake document gives the whole argument: records       none (text)
      what its channel can hold at its decision is false for            stored in flight are counted in n and add no entry.
      the record being accepted and the next one, which are
      charged L.
C4    The width of ``pool_free`` was given as 5 bits at       low       5 bits at intervals 2 and 3, 4 at interval 1.               intake unit test (builds at
      interval 3 only, but 18 entries at interval 2 need 5                                                                          every interval)
      bits.
C5    The model checking section still named the channel      low       The pipeline model holds the per-channel counts and the     pipeline model
      bits.                                                             charge fixed at cycle 0, and the section names them.
C6    At interval 3 the rule's need with an in-order swap     low       The pool size is given as the largest sum of entries taken  intake unit test (swap runs
      record in flight is 7, not 6, so 26 = 20 + 6 is not a             and need in one cycle.                                      beside channels holding
      sum of two maxima.                                                                                                            four)
====  ======================================================  ========  ==========================================================  ============================
