Release 1.0.1
=============

Release 1.0.1 changes the hand-off views and the documents, and leaves the RTL, the frozen
flow up to the final database and the ECO stages as they were. Make therefore keeps both
databases of release 1.0, and their sign-off figures stay those of 1.0.

Views
-----

The 1.0 views could not be used outside this machine. Their SDC files were copies of the
sign-off constraints, which source sign-off's own Tcl and count every port delay from a
reference register that only that Tcl finds. Their SPEF and Liberty models came from one
nominal extraction without the via resistances, where sign-off times the slow corner at
1.12 and the fast corner at 0.88 times the capacitance. The models were also written with
the input drivers in place, so a chip-level driver would have been counted twice.

The views are now built by ``flow/views.sh``, one corner and mode a session:

- the SPEF of each corner is sign-off's extraction (``flow/extract.tcl`` with the via
  resistances) with its capacitance unit scaled by 1.12, 1 or 0.88;
- the SDC of each mode and corner is what OpenSTA writes after reading the sign-off
  constraints, with each reference-pin delay turned into a plain delay against the clock
  pin (the reference register's late arrival added to ``-max``, its early arrival to
  ``-min``, input delays plus and output delays minus), and a reason above each exception;
- the Liberty model of each corner is written from that corner's SPEF with input
  transitions in place of the drivers. ``write_timing_model`` sets the derates aside, so
  its setup and hold values came out nominal. ``rec_valid`` had 0.726 ns of setup against
  1.028 ns measured with the derates at the slow corner. Each input's setup and hold value
  is therefore measured again under the sign-off derates (``flow/timing_model.tcl``).

Checks
------

``scripts/check_views.sh`` ends ``make views`` and ``make eco_views``. It reads each view
SDC in a fresh OpenSTA session with the view netlist, the corner's SPEF and the cell
libraries, and times the slow and fast models in a wrapper with the view SDC against the
database with the sign-off constraints, port by port.

Both checks were first run on the 1.0 views. The SDC check failed on the copied
constraints::

   FAIL .../views/dcr_bank_func.sdc uses source

The model check failed on both 1.0 models. Their clock-to-output arcs were about 1.1 ns
shorter than the database's nominal clock-to-output time, and the input checks were
nominal. The cause of the short arcs was not traced further, since the new models replace
them.

=====  =====================  ===========  ===========  ==========
Model  Port, check            Full run     1.0 model    Difference
=====  =====================  ===========  ===========  ==========
slow   ``rec_ready`` setup    +3.654 ns    +4.882 ns    29.5%
slow   ``rec_valid`` hold     +0.358 ns    +0.995 ns    19.0%
fast   ``rec_ready`` hold     +0.318 ns    -0.092 ns    26.3%
=====  =====================  ===========  ===========  ==========

On the new views both checks pass for both databases (logs ``views_check`` and
``eco_views_check``, 209 s and 205 s)::

   PASS build/flow/views/dcr_bank_func_slow.sdc
   ... (six SDC files for each database)
   PASS build/flow/views/dcr_bank_slow.lib, worst s_axi_wdata[5]  min  1.1208  1.1375  3.9942  0.42
   PASS build/flow/views/dcr_bank_fast.lib, worst rec_valid       min  0.0840  0.0700  1.4313  0.98
   PASS build/eco/views/dcr_bank_slow.lib, worst s_axi_wdata[5]   min  1.1668  1.1869  4.0785  0.49
   PASS build/eco/views/dcr_bank_fast.lib, worst rec_valid        min  0.0878  0.0740  1.4702  0.94

The columns are port, check, full-run slack, model slack, full-run data arrival time and
the difference as a percentage of it. The worst difference of any port is 14 ps (0.98%),
against the limit of 2%. The integration notes give one port of each interface. A second
build of both view sets from the committed scripts gave byte-identical files.

Release runs
------------

Both runs were made from commit 69d480e, in a clean checkout of that commit, after
``make views eco_views clock_report eco_clock_report check eco_check`` there had kept every
stage up to both final databases (each stage's inputs hashed as in 1.0) and rebuilt only
the views. They ran side by side at 6 cores each and took about 27 minutes. Each compared
its figures with runs/signoff.csv.

``signoff run signoff/dcr_bank.toml --release -j 6``, from ``build/signoff/release_frozen_101``::

   PASS  slack        30 of 30 items passed, 268 s
   PASS  ir           2 of 2 items passed, 1176 s
   PASS  drc          3 of 3 items passed, 1196 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          10 of 10 items passed, 928 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=49.219 period_ns=8.474 setup_slack_ns=0.17357 hold_slack_ns=0.073904 ...
   SIGNOFF PASS dcr_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/dcr_bank_eco.toml --release -j 6``, from ``build/signoff/release_eco_101``::

   PASS  slack        30 of 30 items passed, 284 s
   PASS  frozen       4 of 4 items passed, 389 s
   PASS  ir           2 of 2 items passed, 1220 s
   PASS  drc          3 of 3 items passed, 1291 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          10 of 10 items passed, 1297 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=50.145 period_ns=8.474 setup_slack_ns=0.060262 hold_slack_ns=0.047893 ... eco_changed_pct=1.0452
   SIGNOFF PASS dcr_bank_eco: 31 passed; not applicable: rebuilt, levels, faults

Every other check passed too. The figures are those of release 1.0:

========================  ================  ================
Figure                    Frozen design     ECO
========================  ================  ================
setup, slow corner        +0.17357 ns       +0.060262 ns
hold, fast corner         +0.073904 ns      +0.047893 ns
clock pin slew, typical   114.18 ps         111.48 ps
static drop, worst rail   1.49 mV (0.124%)  1.58 mV (0.132%)
power on the workload     49.219 mW         50.145 mW
clock network             24.46 mW          25.00 mW
registers                 13.48 mW          13.52 mW
other logic               7.11 mW           7.45 mW
SRAMs                     4.17 mW           4.17 mW
placed cells              67,055            67,365
changed cells             not applicable    1.0452%
DRC markers               0                 0
========================  ================  ================

Not run for this release: the kit's extra DRC rules (left out by release runs over 10,000
cells, run with 0 markers by the ECO's recorded run at commit 7203b3b), and ``make signoff`` from an
empty build folder.

Documents
---------

The specification's clock tree, supply, sizes and kit-update sections and the integration
notes now quote the signed-off run: 1,877 balancing buffers in four rounds, the trees of
the signed-off database, 67,055 placed cells, the workload power as sign-off breaks it
down, 194 banned instances in the frozen database, and the restriction of the frozen
flow's repairs to cells that the update keeps. Five tables that docutils rejected as
malformed were mended.
