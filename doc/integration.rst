Integration notes
=================

These notes are for the chip team that places ``dcr_bank``. The block is one flat hard
macro with its own power grid up to TopMetal1. The interface document gives the behaviour
at the ports, and this one what the chip must provide around them.

Databases and views
-------------------

Two databases are handed over. The frozen design is signed off on the installed kit. The
kit-update ECO starts from it and is signed off on the updated kit, which bans
sg13g2_mux4_1, sg13g2_nor4_1, sg13g2_nor4_2, sg13g2_dlygate4sd1_1 and sg13g2_dlygate4sd2_1
and has 12% more wire capacitance on Metal1 to Metal5. The ECO moves no pin or macro, so
both databases have the same outline, pins and supply straps. Its changed instances, with
old and new master, are listed in eco/changed_instances.txt. The databases handed over are
those of release 1.1, built by ``make signoff`` from a fresh clone and signed off by the
release runs at commit d4c4358, and the figures in these notes come from that build.

The frozen flow kept the banned cells out of its repairs before the update applied. Its
tree, routing and placement repairs never choose the two shorter delay gates, and its
post-route repair never chooses any of the five. All 189 banned instances of the frozen
database (183 sg13g2_nor4_1 and 6 sg13g2_nor4_2) therefore come from synthesis, and its
hold repair used buffers and the longest delay gate, sg13g2_dlygate4sd3_1, which the update
keeps. A chip team that repairs the frozen database itself should keep the same five cells
out, or the update will have more to replace.

``make views`` builds the frozen design's views in build/flow/views and ``make eco_views``
the ECO's in build/eco/views, and checks them. Each set has the GDS (from the final stage),
an abstract LEF and a netlist without fill cells, and for each of the slow, typical and fast
corners a SPEF, a Liberty timing model and the SDC of the functional and scan shift modes.
The ECO's views come from the updated kit. The work folder of each set holds intermediate
files and the check logs and is not part of the hand-off. No view is kept in the
repository.

=====================  ================================  ==================================
View                   Frozen design                     ECO
=====================  ================================  ==================================
GDS                    build/flow/final/dcr_bank.gds     build/eco/final/dcr_bank.gds
LEF                    build/flow/views/dcr_bank.lef     build/eco/views/dcr_bank.lef
netlist                build/flow/views/dcr_bank.v       build/eco/views/dcr_bank.v
SPEF                   build/flow/views/                 build/eco/views/
                       dcr_bank_CORNER.spef              dcr_bank_CORNER.spef
Liberty                build/flow/views/                 build/eco/views/
                       dcr_bank_CORNER.lib               dcr_bank_CORNER.lib
SDC                    build/flow/views/                 build/eco/views/
                       dcr_bank_MODE_CORNER.sdc          dcr_bank_MODE_CORNER.sdc
=====================  ================================  ==================================

CORNER is ``slow``, ``typ`` or ``fast``, and MODE is ``func`` or ``shift``.

Each corner's SPEF is extracted as sign-off extracts it. The frozen design uses the kit's
OpenRCX rules and the ECO the updated kit's, both with the via resistances of the kit's
layer table. The capacitance is then scaled by 1.12 at the slow corner and by 0.88 at the
fast corner through the SPEF's capacitance unit, since sign-off times the slow corner at
maximum and the fast corner at minimum RC.

The SDC files stand alone and name nothing inside the block, so they serve with the
netlist and with the Liberty model alike. They hold the clocks, uncertainties, derates,
case analysis, drivers, loads, port delays and exceptions of the sign-off constraints, as
OpenSTA writes them, with the reason for each exception. Sign-off counts each port delay
from the clock arrival at a reference register near the mean of the tree. The views count
it from the clock edge at the clock pin instead, so each file belongs to one corner. Its
header names the reference register of each clock and gives that register's late and early
clock arrival, which are added to every ``-max`` and ``-min`` input delay and taken from
every output delay. For example, ``rec_valid`` gets 3.4 ns plus the late arrival of the
``clk`` reference as its ``-max`` input delay and the early arrival as its ``-min``. Timing
is then the same as at sign-off.

The Liberty models are written one corner per session, because with several corners loaded
the fast model took the slow corner's clock-to-output times. Each is written from its own
corner's SPEF and without the input drivers, so that a chip-level driver is not counted
twice, and its input pins carry the total capacitance of their nets. Its clock-to-output and
clock tree arcs are nominal and take the chip's own derates like any other cell.
``write_timing_model`` sets the derates aside, so its setup and hold values are nominal too,
and a chip-level derate does not reach a check. Each input's setup and hold value is
therefore measured again with the 5% derates of the sign-off constraints
(``flow/timing_model.tcl``). The reset inputs' setup values leave the clock latency out, as
the ``-ignore_clock_latency`` bound on them does, so the model must be used with that bound
from the view SDC. The models are for the functional mode, in which ``scan_en`` and
``test_mode`` have no arcs.

``make views`` and ``make eco_views`` end with two checks (``scripts/check_views.sh``).
The first reads every view SDC in a fresh OpenSTA session with only the netlist, the
corner's SPEF and the cell libraries. It fails on a ``source`` command or a name inside
the block, on any unknown command or warning, and on any port or endpoint that
``check_setup`` finds unconstrained. The second times the slow and fast models in a
wrapper with the view SDC and compares the worst setup and hold slack through every data
port with a full timing run of the database at that corner with the sign-off constraints.
It fails where the two differ by more than 2% of the full run's data arrival time. Both
checks passed on both databases. At every data port the models are within 12.6 ps, or
0.51% of the arrival time, of the frozen database and within 13.0 ps, or 0.51%, of the ECO
database. The check writes each port's figures to ``work/model_check_slow.txt`` and
``work/model_check_fast.txt`` in the views folder. At the fast corner the model's hold
slack on the outputs can be larger than the full run's, because the model's
clock-to-output arc is the nominal late path and the chip's early derate scales it, where
the full run takes the early path.

Pins
----

The die is 2419.2 x 1512.0 um. Every signal pin is 0.24 um wide, on the die edge, and the
figures below are pin centres measured along that edge from the die's lower left corner.

=====  ==========================================  =========  ======================
Edge   Pins                                        Layer      Position (um)
=====  ==========================================  =========  ======================
west   ``rec_data[63:0]``, ``rec_ready``,          Metal3     y = 1106.70 to 1240.68
       ``rec_valid``, ``rst_n``, ``clk``
east   ``freq_valid``, ``freq_channel[8:0]``,      Metal3     y = 714.84 to 797.16
       ``freq_word[31:0]``
south  ``axi_clk``, ``axi_aresetn`` and the        Metal2,    x = 728.64 to 864.00
       AXI4-Lite slave                             Metal4
south  ``scan_en``, ``test_mode``,                 Metal2,    x = 1606.08 to 1639.68
       ``scan_in[7:0]``, ``scan_out[7:0]``         Metal4
=====  ==========================================  =========  ======================

The north edge has no pins. The LEF view gives every pin's exact place.

Clocks
------

==============  ==========  ================================================================
Clock           Period      What the chip provides
==============  ==========  ================================================================
``clk``         8.474 ns    the core clock, on the west edge
``axi_clk``     16.948 ns   ``clk`` divided by two, on the south edge, with its rising edges
                            aligned to every other rising edge of ``clk``
==============  ==========  ================================================================

The two clocks are timed together inside the block and its paths between them have no
synchronizer, so the alignment at the two clock pins is part of the timing. The block's
constraints assume both clocks arrive at their pins at the same time. Any skew between the
pins must be within the 0.25 ns setup and 0.05 ns hold uncertainty that the block's
constraints carry, or the chip's timing must include the block's crossing paths. In scan
shift both clocks run at 40 ns.

The ECO database has the frozen design's clock trees with one change, listed in
eco/changed_instances.txt. Its clock-pin slew stage put an sg13g2_buf_4
(``eco_clock_slew_027787``) beside the clock pin of ``u_issue.entry[5][8]``, which had
166.9 ps of slew at the slow corner. That register of the issue pool now takes its clock
at 2.457 ns at the slow corner, 0.51 ns after the mean ``clk`` arrival of 1.947 ns. It is
on no port path, since sign-off puts every register on a port path of the ECO database
within 0.179 ns of the mean at the slow corner, so the port timing below holds for both
databases. The clock report of each database (``make clock_report``,
``make eco_clock_report``) gives the arrivals and the spread by corner. Its clock power
line is ``report_power`` at the default activity, which toggles far more than the workload
does, so the workload figures under Supply are the ones to plan with.

Resets
------

``rst_n`` and ``axi_aresetn`` are active low and may be asserted and released at any time.
Each passes two flops of its own clock domain before it acts, in both directions, so its
clock must run while it is asserted. Hold each reset low for at least three rising edges of
its clock. The core needs 512 more cycles after release to clear the channel contexts, and
``rec_ready`` stays low until then. The interface document says what a reset of one domain
alone does to the other.

Port timing
-----------

The budgets below are the block's share of each path and count from the mean clock arrival
at the block's port registers. The chip's side of each path must fit in the rest of the
period.

=================================  ===========  ===========================================
Interface                          Clock        External delay allowed
=================================  ===========  ===========================================
records in (``rec_valid``,         ``clk``      3.4 ns before the edge
``rec_data``)
``rec_ready`` out                  ``clk``      3.4 ns after the edge
frequency words out                ``clk``      4.2 ns after the edge
AXI4-Lite in and out               ``axi_clk``  7.6 ns
scan in and out, ``scan_en``,      both         40% of the period
``test_mode``
=================================  ===========  ===========================================

Every input is timed with an sg13g2_buf_4 as its driver and every output with 20 fF of
load. Every output comes straight from a register.

Supply
------

The supply pins are the TopMetal1 straps of the block's grid. They are 2.2 um wide, run
north-south over the whole die height and carry ``VDD`` and ``VSS`` in turn. Each rail has
31 straps at a pitch of 75.6 um, with the first ``VSS`` strap centred 53.92 um and the first
``VDD`` strap 91.72 um from the die's west edge. The SRAMs' array supply (``VDDARRAY!``) is
joined to ``VDD`` inside the block. TopMetal2 is left to the chip.

The specification allows a static drop of 3% per rail (36 mV at 1.2 V) from the chip's
supply to any cell in the block. The drop in the block's grid and the drop in the chip's
grid above it add, so the two levels share that figure. The block's part was measured by
sign-off from feed points on its TopMetal1 straps, with ideal supplies there, at the typical
corner and with the power that the block draws on the testbench's workload (29.616 mW in
the release run of the frozen design, about 25 mA). Of that, sign-off puts 6.319 mW in the
clock network, 12.364 mW in the registers, 6.763 mW in the other logic, hold cells and
ports, and 4.171 mW in the SRAMs. The ECO draws 30.236 mW. What is left of the 3% belongs
to the chip's grid, from its supply to those feed points.

=======  ===============  ==================================  ===================
Rail     Database         Block's drop from its feed points   Left for the chip
=======  ===============  ==================================  ===================
``VSS``  frozen           2.06 mV (0.17%)                     33.94 mV (2.83%)
``VSS``  kit-update ECO   2.29 mV (0.19%)                     33.71 mV (2.81%)
``VDD``  both             not recorded                        not recorded
=======  ===============  ==================================  ===================

These are the figures of the release runs of 1.1, whose ``VDD`` drop is not in the
project's records.

Every TopMetal1 strap is fed at y = 50, 150 and so on to 1450 um from the die's lower edge,
which makes 15 points on each strap and 465 for each rail. These points stand for TopMetal2
straps that run east-west across the block at a pitch of 100 um for each rail, and the
block's figures above hold only for such a grid. The chip must therefore provide:

- a ``VDD`` and a ``VSS`` strap on TopMetal2, side by side, centred on each of the 15 lines
  y = 50 + 100 k um (k = 0 to 14) and running over the whole width of the block,
- vias at every crossing of such a strap with a TopMetal1 strap of the same rail,
- strap widths for which the chip's own drop, from its supply to every crossing, stays
  within the rail's share in the table with the block's current flowing.

As an example, a TopMetal2 strap 2 um wide (0.0145 ohm per square), fed at the block's west
and east edges and taking one fifteenth of the block's current evenly along its 2419 um,
drops about 3.7 mV at its middle with the ECO's 25 mA. That leaves about 30 mV of the
``VSS`` share for the chip's grid outside the block. Fewer straps, or straps further
apart, raise the block's own drop above the table, and the block must then be analysed
again with the chip's feed points.

Scan
----

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains 0 to 5
hold ``clk`` flops and chains 6 and 7 ``axi_clk`` flops, so no chain crosses a clock
domain. ``scan_en`` selects shift and opens every clock gate. ``test_mode`` bypasses the
reset synchronizers so that the tester controls both resets directly. In functional use the
chip must tie ``scan_en`` and ``test_mode`` low.

The block is signed off in two modes. In the functional mode ``scan_en`` and ``test_mode``
are low and the clocks run at their periods above. In the scan shift mode both are high and
both clocks run at 40 ns.
