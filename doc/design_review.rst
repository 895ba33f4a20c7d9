Design review
=============

The plan was reviewed twice before design work, each time by reading it against the
requirements and working concrete cases through it. Every finding below had a failing
case, and the plan was changed. The last column names the bench run (``+test=NAME``), model
or flow run that covers the finding.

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
S2    With the same noise, p11 is 0.09 LSB of the shared      high      A 4-bit scale k stores p01 times 2^k and p11 times 2^2k,    convergence model,
      exponent. It collapses to 0 or sticks, and the                    adjusted at renormalization.                                filter unit test
      programmed frequency noise has no effect.
S3    Channel 7 records 10, 11, 13, 12 at cycles 0, 3, 6, 9.  high      Decided records and release groups enter an in-order        ``holdpool``, pipeline model
      11 waits at issue while the group 12, 13 is formed,               pending pool. The oldest eligible entry issues, and an
      and both pass the scoreboard at once.                             entry is eligible only with no older entry of its channel.
S4    ``axi_aresetn`` falling asynchronously reaches the      high      Both edges of each reset are synchronized through two       ``core_reset``,
      synchronously reset crossing flops through their                  flops, every flop is reset synchronously from the result,   ``axi_reset``
      data inputs inside their setup window.                            and the clock gates are open during reset.
S5    Adjacent swaps on many channels at one record per       medium    The pending pool holds several channels' groups and         ``holdpool``
      three cycles. The single release engine serves one                interleaves them, each waiting only for its own channel.
      channel at a time and issue falls to 16.9 million/s.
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
