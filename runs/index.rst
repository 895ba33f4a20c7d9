Runs
====

One row per run that reached a stage, with a record of each. Slack is at the slow corner
(1.08 V, 125 C) in ``func`` with 5% OCV and 0.25 ns setup uncertainty. Runs before the
clock tree use ideal clocks and placement parasitics, so their hold figure is not a
sign-off figure. Area is standard-cell area without the SRAMs.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

Records: trial_synthesis.rst, trial_placement.rst.
