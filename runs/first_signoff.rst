First sign-off run
==================

The frozen RTL (commit 35d403a) went through the whole flow once: synthesis and placement
as in the trial placement record, then the clock tree, routing and fill with the scripts of
commit 60eecda, and a whole ``signoff run signoff/dcr_bank.toml --record``. The clock
tree took 3 minutes 13 seconds, routing 52 minutes at 4 threads and fill with the GDS 21
seconds.

Back end
--------

The tree was built with clock wires estimated on Metal4, which the first route had shown
to match extraction far better than the platform's clock wire resistance. Setup was
repaired on every failing endpoint after global routing, which took the global-route WNS
from -0.88 ns to -0.04 ns. Hold was then repaired with a 0.15 ns margin, and that repair
was allowed to put delay cells on paths that miss setup.

==================================  ================  ==================  ================
Figure (slow corner)                After the tree    On global routes    After routing
==================================  ================  ==================  ================
setup WNS                           0.00 ns           -0.49 ns            -1.22 ns
setup TNS                           0.00 ns           -34.82 ns           -19.75 ns
hold WNS                            +0.07 ns          -0.04 ns            +0.03 ns
overflow, router violations                           none                0
antenna nets left                                                         1
==================================  ================  ==================  ================

The clock report on extracted parasitics (``scripts/clock_report.tcl``, one corner per
session) gave:

======  ================  ====================  =================  ===============  ================
Corner  clk mean, spread  axi_clk mean, spread  SRAM clock lead    SRAM read slack  SRAM input hold
======  ================  ====================  =================  ===============  ================
slow    2.04, 0.56 ns     2.21, 0.20 ns         0.69 to 0.86 ns    1.70 ns          +0.04 ns
typ     1.35, 0.37 ns     1.41, 0.20 ns         0.45 to 0.53 ns    4.36 ns          +0.06 ns
fast    0.95, 0.30 ns     0.96, 0.20 ns         0.31 to 0.36 ns    5.86 ns          +0.05 ns
======  ================  ====================  =================  ===============  ================

Registers on port paths lie within 0.17 ns of their clock's mean arrival at every corner.
The scan shift simulation passed through all eight chains of the final netlist, and the
four-state reset simulation found no unknown control output.

Sign-off
--------

From ``build/signoff/dcr_bank``::

   FAIL  slack        29 of 30 items passed, 94 s
           fail setup/func/slow_1p08V_125C: -1.8895 ns (at least 0),
           u_issue.issue_channel[6]$_DFF_P_/Q to u_issue.entry[0][21]$_DFFE_PP_/D;
           200 of 12523 endpoints miss, by 74.52 ns in all
   FAIL  electrical   10 of 19 items passed, 92 s
           fail slew/func/slow_1p08V_125C: 12 pins over; worst _173690_/A 2.914 ns (at most 2.507)
           fail fanout/func/slow_1p08V_125C: 12 pins over; worst clkbuf_0_axi_clk_regs/X 32 (at most 8)
           fail port_buffers: 55 ports meet logic with no buffer or pad between
   FAIL  clocks       14 of 16 items passed, 181 s
           fail slew/func/typ_1p20V_25C: 204.06 ps (at most 150); 14 of 5974 pins over
   FAIL  antenna      0 of 1 items passed, 52 s
           fail nets: net23528 on Metal3 at _178674_/B_N (ratio 285.69, at most 200.00)

The run ended in SIGNOFF FAIL on these four checks, which now stand in signoff/pending.
Every other check passed: lock, design, bench, coverage (98.6% of lines, 95.5% of
branches), mutants (28 of 30, and 19 of 20 in control logic), gatesim, size, structure,
crossings, equiv, rtl, placement, macros, grid, routing, power, IR drop, LVS, DRC (the
kit's main and extra rules, 0 markers, 39 minutes), parasitics, corners, sdc, constrained,
exceptions and goals. Density was not checked. Hold passes in both modes at all three
corners (worst +0.010 ns, fast corner), and setup passes in ``shift`` and at the typical and
fast corners in ``func``. The figures went to runs/signoff.csv.

=================================  ===============================
Figure                             Value
=================================  ===============================
placed cells                       63,556
cell area                          944,466 um2
wire length                        2.82 m
power on the workload              39.5 mW (clock 14.9 mW, SRAMs 4.2 mW)
static IR drop, worst rail         0.12% (1.45 mV)
clock skew, clock latency          0.58 ns, 2.25 ns (slow corner)
=================================  ===============================

Power is at the typical corner on the bench's workload run, from a simulation without
cell delays, so glitch power is left out.

Diagnosis
---------

Every failing setup endpoint lies in ``u_issue``, on the path from the issued channel
through the same-channel compare and the oldest-eligible pick into the pool shift. The worst
path spends 0.97 ns in the start flop driving 150 fF, 0.96 ns in a hold delay cell that
the route stage put on it, and 3.9 ns in an o21ai_1 and an inv_1 that each drive about
165 fF with up to 2.5 ns of slew. That net has loads on both sides of ``u_win_ram0``, and
no route crosses a strip north-south, so it detours. The same nets are the slew misses.
The clock fanout misses are the roots of the register trees and of several gated trees,
which the tree builder gave 32 loads with its 400 um buffer distance, and the clock slew
misses sit behind them. The flow has no port buffering step, so 55 ports meet logic
directly. One antenna net was left after the route stage's two repair rounds.

The fixes for the next run are a buffer at every port, a tree with a shorter buffer
distance so that no clock buffer drives more than 8 loads, hold repair that leaves paths
with negative setup slack alone, a scripted repair on the routed database (``flow/eco.tcl``)
for slew and setup, and a look at the issue pool's placement around ``u_win_ram0``. If the
pool path still misses after that, it needs a pipeline stage, which is an RTL change with
this record as its reason.
