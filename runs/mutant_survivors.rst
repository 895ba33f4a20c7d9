Surviving mutants after the repairs
===================================

``signoff run signoff/dcr_bank.toml --only design,bench,coverage,mutants`` on the repaired RTL
caught 22 of 30 in the draw over all modules (85% needed) and 14 of 20 in control logic. We
added one test, and the draw over all modules now catches 23 of 30. The check still fails.

=========  ============================  ============================
Draw       Before                        After
=========  ============================  ============================
all        22 of 30                      23 of 30
control    14 of 20                      14 of 20
=========  ============================  ============================

Caught
------

Survivor 28 forces bit 2 of the leading-one position in ``u_update.u_lead11`` to 0 when the
updated p11 value has its leading one at bit 14, so its level is 4 too low and the
renormalization moves the scale too far. That value comes up in the first records after a
restart with a large initial variance and a small measurement noise. The restart run now ends
with eight such channels (profile 7 rewritten to nominal 2048 ticks, q_freq 7.7e-12, R 0.155,
init_var 5.14e5, 24 records each with random gaps). With the mutant the run stops at once::

   BENCH FAIL: channel 235: word 4 (record 3870) is 07ffcab9, expected 07ffcc29 (cycle 13951)

No output without a record
--------------------------

Survivors 19, 26 and 96 change one term of the head test in ``issue``, for entry pairs (2, 13),
(2, 6) and (0, 12). The pool is always packed from entry 0, since the pick closes its gap and
new lanes are appended at the count. So survivor 26 (valid bit of entry 2 taken as 1) changes
nothing while entry 6 is valid, and survivor 19 (valid bit inverted) and survivor 96 (channel
compare taken as 0) change the pick only if the younger entry is eligible while the older
entry of the same channel is not. Entries of one channel share their age, because every issue
of the channel sets them all to 2 and new lanes take the channel's age from the issue history.
So the older entry can only be held by its window data, which is pending for two cycles after
it joins. Ten or more entries would have to join behind it within those two cycles, and at
most one group of up to five lanes joins per decision.

Survivor 24 and survivor 0 are as found at the closure pass. Survivor 24 forces a lane bit of
the in-order group in a branch that is selected only for an overflow, where that bit is
already 0. Survivor 0 opens the product register gate of multiplier 0 in every cycle. The
register then holds a new value only at the first edge after a core reset of one or two
synchronized cycles, and no record uses it.

Survivor 104 reads the phase, frequency and covariance SRAMs in cycles in which no record uses
the data. Only the macro's collision assertion, which sign-off leaves out, shows it.

Open
----

Survivor 18 makes entry 9 wait until entry 11 is valid. It shows as a later word when the
pool holds 10 or 11 entries, entries 0 to 8 are waiting for their channels' spacing and entry
9 is eligible, for example a record whose channel issued 8 cycles before it behind releases of
four, three and two. No run builds that state with a deadline on the word yet.

Survivor 1 adds 1 to the leading one of g q_freq at bit 18. It shows only in the direct form
of p11 with a numerator exponent of -5 or less. A search of 20,000 random restart runs of 24
records on a copy of the model with the same change found no changed word.

Survivor 20 updates the counts of channels holding stored records in every cycle, so after a
release of four followed by a pause every count is wrong and the level stays at 4. The rule
only charges what the windows hold, so with the pool empty the port still runs at the
interval's rate (we tried 16 channels with one parked record each, at 0.500 with and without
the mutant). It needs a rate phase with the pool nearly full.

Survivors 92, 98, 103 and 110 write the per-channel parked bits wrongly. A wrong 0 lets the
port take a record that may release into a pool that has no room for it, and a wrong 1 slows
the port. The same 16-channel phase did not show them, and no run yet fills the pool while
parked channels and others share a group of 32 channels.
