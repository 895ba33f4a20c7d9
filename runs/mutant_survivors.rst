Surviving mutants of the closure pass
=====================================

``signoff run signoff/dcr_bank.toml --only design,bench,coverage,mutants`` on commit 63b1b06
drew the same three survivors as the closure pass, and the bars passed at 28 of 30 and 19 of
20::

   note: survivor 0 (all): rtl/mult18.sv:107: u_filter.u_update.g_unit[0].u_mult.valid1 stuck at 1
   note: survivor 24 (all): bit 3 of the value after 'if (is_in_order) begin' stuck at 0 in 'or',
         in the logic of u_intake.decide_lane_window (Yosys's $or, pin A, bit 4 of 5)
   note: survivor 100 (control): rtl/issue.sv:380: 'issue_now & !chosen_forward' stuck at 1 in
         'issue_now & !chosen_forward & !chosen.restart', in the logic of u_issue.state_read_enable

Each was worked through against the RTL to find the input that shows it at a port. There is
none. The three change no output in any cycle, so no check on the ports can catch them, and
we added none. The tool's proofs of all three ended without a result under their 20 s limit
(empty logs in mutants/proofs).

Survivor 0
----------

``valid1`` only opens the clock gate of the product register, so with it stuck at 1 the
register loads the sum of the two carry-save rows in every cycle, not only in the cycle
after an operand. The rows themselves still load only on ``in_valid`` or in reset, so the
register takes a value that the good design would not hold only at the first edge after a
core reset, and only when the synchronized reset lasted one or two cycles while unit 0 held
a record (three or more cycles of reset clear the rows first). That value is never used. A
record reads the unit's product in cycles 15 and 16, when the register holds the gain that
the same record loaded two cycles before, in both designs. Between records, the products go
only into registers that load on a valid stage or in reset. What they load in reset never
reaches a port, because ``freq_word`` is held at 0 in reset, the SRAM writes wait for
``wb_valid`` and the write-back history is marked invalid.

Survivor 24
-----------

The mutant is not in the in-order group. Yosys builds the overflow branch as a chain of ORs
that starts from the in-order branch's lane bits, and the mutant forces bit 4 of that start
value to 0. The chain's result is selected only when ``is_overflow`` is 1, where
``is_in_order`` is 0, since one needs a distance of 0 and the other a distance above 4, so
the forced bit is already 0. The in-order release of five, where the unforced bit is 1, is
sent 43 times by the reorder run (pattern ``[1, 2, 3, 4, 0]``) and is not changed by the
mutant. A SAT check in Yosys on the sign-off's mutated netlist, with every register and
macro output free, proved that the in-order lane bits (``_2888_``, lanes 4 to 1) are 0
whenever the overflow select (``_4352_``) is 1, and found lane 4 set without an overflow::

   sat -set \_4352_ 1 -prove \_2888_[3] 0       SAT proof finished - no model found: SUCCESS!
   sat -set \_4352_ 1 -prove \_2888_ 4'b0000    SAT proof finished - no model found: SUCCESS!
   sat -set \_4352_ 0 -set \_2888_[3] 1         SAT solving finished - model found

Survivor 100
------------

The mutant reads the phase, frequency and covariance SRAMs in almost every cycle (all but
those after a restart is chosen), at the address of the last issued record. A record uses
read data only in its cycle 6, after its own read in cycle 4, which the good design also
performs. The extra read of cycle 5 reaches the capture register a cycle later. Forwarded
records mask the read data and restarts do not use it. The extra reads do meet write-backs
on the same address, which the macro does not resolve. The macro's model returns the old
word and keeps the write, so the ports don't change, but the collision assertion in
``sram_2p_512x32`` fires. With the mutant applied to a copy of rtl/issue.sv, the testbench
stops in its first run::

   [16325000] %Error: sram_2p_512x32.sv:58: Assertion failed in dcr_bank_tb.dut.u_phase_ram:
   read and write of address 0 in one cycle

Sign-off reads the RTL without assertions for its mutants, so the assertion can't count
there. A checker bound in the testbench to every SRAM macro, armed once the bench's reset has
acted, caught the mutant in all twelve runs of a sign-off mutants run on 63b1b06 (20 of 20 in
control logic), and passed on the unchanged design from zero, all-ones and random starts.
The same run failed the ``design`` check, which doesn't let the bench reach inside the
design::

   fail bench/inside: 1 places where the bench reaches inside the design:
        tb/dcr_bank_tb.sv:136 bind RM_IHPSG13_2P_512x32_c2_bm_bist

So the checker was not kept, and survivor 100 stays a survivor. Note also that the wrapper's
assertion is not armed by reset. From an all-ones start it fires at the first edge
(``u_ctx_ram``, address 511), which sign-off does not see because its RTL bench starts from
zeros.

For release 1.1 the wrapper's check is armed by the wrapper's first reset. From the
all-ones start (``+verilator+rand+reset+1``) all twelve runs then pass without the check
firing, and with survivor 100 applied to a scratch copy of rtl/issue.sv the check still
fires in all twelve runs from the zero and the all-ones start, in the workload at
16,325,000 ps as above.

Runs
----

Every bench run was repeated on the sign-off's mutant netlist with each survivor on and off,
through a copy of the testbench that also printed every output port at each edge of either
clock. The port traces matched in all twelve runs. The internal counts show that each mutant
was active.

==========  ======================  ======================  ======================
Run         Unit 0 product gate     Phase SRAM reads        Phase SRAM collisions
            open (cycles)
==========  ======================  ======================  ======================
workload    5,270 / 9,731           2,565 / 9,655           1 / 132
reorder     4,392 / 14,556          732 / 14,480            1 / 934
spacing     772 / 7,447             215 / 7,395             1 / 230
core_reset  1,584 / 10,430          555 / 10,138            1 / 17
==========  ======================  ======================  ======================

Each entry gives the count without a mutant and then with survivor 0 (first column) or
survivor 100 (the others). A collision is a read and a write of one address in one cycle.

The one collision without a mutant comes from the all-ones start, before reset acts. With
survivor 0 the sequence of product values was the same as without it in every run, and
survivor 24 changed no internal count. A further run with twelve core resets in traffic at
the port's full rate, each as short as the testbench applies them (108 cycles of
synchronized reset in 13 resets), gave the same port trace for all three.

Not run: a sequential proof of survivors 0 and 100, and a core reset of one or two
synchronized cycles, the only case in which survivor 0 changes its product register. The
testbench holds a core reset for at least four edges. The trace harness and the SAT script
ran on netlists whose net names change with each draw, so they are not kept.
