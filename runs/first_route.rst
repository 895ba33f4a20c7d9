First route
===========

This run took the first placed database through the clock tree, routing and fill to a
GDS, to find what the back end costs before the RTL was final. Its netlist came from
the working tree before commit 2597740 (6,496 flops, before the datapath's shorter stages),
so its figures are about the back end, not about the final design. The stages ran at 4 threads (``flow/cts.tcl``,
``flow/route.tcl``, ``flow/finish.tcl``).

==================================  ===============  ================
Figure (slow corner)                After the tree   After routing
==================================  ===============  ================
setup WNS                           -0.52 ns         -1.26 ns
setup TNS                           -25.9 ns         -278.65 ns
hold WNS                            -0.04 ns         -0.09 ns
global route overflow                                none
detailed route violations                            0 (4 iterations)
antenna violations                                   0 (one repair round)
run time                            11 min 40 s      42 min 55 s
==================================  ===============  ================

From ``build/flow/route.txt``::

   global route: no overflow
   worst slack max -1.26
   worst slack min -0.09
   tns max -278.65
   detailed route violations: 0

Two causes showed up. The clock tree was measured with the platform's clock wire
resistance, which is several times what extraction later gave for the long ``clk`` trunks.
The tree therefore read 0.4 ns later than it routed, so the ``axi_clk`` balance and the
early SRAM taps were set against the wrong arrival. After routing the SRAM clock led the
registers by 0.62 to 1.11 ns instead of about 0.7, the SRAM input hold was -0.02 ns, and
``clk`` registers spread over 0.92 ns. The second cause is the route stage's setup repair,
which fixed only the worst path on global routes, while TNS showed that many endpoints miss
by a little.

The next run estimates clock wires on Metal4 while the tree is built, repairs setup on every
failing endpoint after global routing, repairs hold with a 0.15 ns margin, and routes at
8 threads.

The scan shift and four-state reset simulations both passed on this run's netlist, with
chains of 889, 888, 582 and 581 flops. A partial sign-off run on its GDS and database
passed placement, macros, grid, antenna, routing, power (41.3 mW on the workload), IR drop
(0.11% on VDD, 0.12% on VSS), LVS and DRC with the kit's main and extra rules (38 minutes). Its timing, function and logic checks were not run, because the netlist is
not the frozen RTL's.
