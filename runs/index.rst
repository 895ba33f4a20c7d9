Runs
====

One row per run that reached a stage, with a record of each. Slack is at the slow corner
(1.08 V, 125 C) in ``func`` with 5% OCV and 0.25 ns setup uncertainty. Runs before the
clock tree use ideal clocks and placement parasitics, so their hold figure is not a
sign-off figure. Area is standard-cell area without the SRAMs.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

Records: trial_synthesis.rst, trial_placement.rst, first_route.rst, first_signoff.rst,
postroute_repair.rst, closure_pass.rst, eco_start.rst, eco_first.rst,
mutant_survivors.rst, clean_signoff.rst, eco_signoff.rst, release_1_0.rst,
release_1_0_1.rst, power_by_cause.rst, clock_tree.rst, release_1_1.rst, spares.rst,
repairs.rst, pool_interval3.rst, record_port_charge.rst, clock_delays.rst, sram_diodes.rst.

RTL freeze
----------

The RTL was frozen at commit 35d403a, after the trial placement met timing with ideal
clocks and the first route showed no fault that needs an RTL change. From then on an RTL
change needs a reason from a report, a review finding or a failing test. The outline
stands as derived in the specification from the trial netlist (core 2338.56 x 1428.84 um,
die 2419.20 x 1512.00 um, 53.02%). After freeze the RTL changed twice: an assertion that
synthesis ignores, and a keep attribute on the gap registers of the innovation and the
prediction (commit e848b17, design review A1), which adds six flops and changes no function.
After release 1.1 three repairs changed the intake, the issue pool and the filter's update
(repairs.rst), inside the same outline. The pool at interval 3 was then enlarged
(pool_interval3.rst), which leaves the netlist at interval 2 as it was. The record port's
charge by channel then added a count of stored records per channel to the intake and four
entries to the pool at interval 2 (record_port_charge.rst), in the same outline again.
