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
old and new master, are listed in eco/changed_instances.txt.

The frozen flow kept the banned cells out of its repairs before the update applied. Its
tree, routing and placement repairs never choose the two shorter delay gates, and its
post-route repair never chooses any of the five. All 194 banned instances of the frozen
database (181 sg13g2_nor4_1 and 13 sg13g2_nor4_2) therefore come from synthesis, and its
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
every output delay. For example, at the slow corner the ``clk`` reference arrives at
2.997 ns late and 2.712 ns early, so ``rec_valid`` gets 3.4 + 2.997 = 6.397 ns as its
``-max`` input delay and 2.712 ns as its ``-min``. Timing is then the same as at sign-off.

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
checks passed on both databases. The worst difference of any port is 14 ps, or 0.98% of its
arrival time (``rec_valid`` hold at the fast corner, frozen design). One port of each
interface, the one with the largest difference:

===================  ======  ====================  ===========  ===========  ==========  ======
Interface            Check   Port                  Full run     Model        Difference  ECO
===================  ======  ====================  ===========  ===========  ==========  ======
records in           slow    ``rec_valid``         +0.920 ns    +0.933 ns    +0.13%      +0.14%
                     setup
``rec_ready``        slow    ``rec_ready``         +3.654 ns    +3.645 ns    -0.23%      -0.24%
                     setup
frequency words      slow    ``freq_word[29]``     +3.474 ns    +3.464 ns    -0.28%      -0.29%
                     setup
AXI in               slow    ``s_axi_wdata[5]``    +7.096 ns    +7.074 ns    -0.19%      -0.18%
                     setup
AXI out              slow    ``s_axi_rdata[24]``   +8.339 ns    +8.348 ns    +0.24%      +0.24%
                     setup
records in           fast    ``rec_valid``         +0.084 ns    +0.070 ns    -0.98%      -0.94%
                     hold
``rec_ready``        fast    ``rec_ready``         +0.318 ns    +0.331 ns    +0.81%      +0.77%
                     hold
frequency words      fast    ``freq_channel[5]``   +0.154 ns    +0.166 ns    +0.90%      +0.86%
                     hold
AXI in               fast    ``s_axi_wdata[5]``    +0.389 ns    +0.398 ns    +0.55%      +0.69%
                     hold
AXI out              fast    ``s_axi_rdata[30]``   +0.207 ns    +0.204 ns    -0.21%      -0.20%
                     hold
===================  ======  ====================  ===========  ===========  ==========  ======

The slack figures and ports are the frozen design's, and the last column gives the ECO's
difference for the same interface and check (its port can differ). A positive difference
means that the model is optimistic. At the fast corner the model's hold slack on the
outputs is up to 13 ps larger than the full run's, because the model's clock-to-output arc
is the nominal late path and the chip's early derate scales it, where the full run takes the
early path.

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

The ECO database has the frozen design's clock trees with a few changes, each listed in
eco/changed_instances.txt. Three leaf buffers are a buf_16. 59 ``clk`` registers of the
prediction, the intake's history words, the issue pool and the reciprocal seed take their
clock through one more sg13g2_buf_4 on their leaf (``eco_skew_*``, 31 buffers). They are
the capture registers of the paths that the updated kit's wires slowed. Two more registers
(``u_intake.history_word[1][12]``, ``u_intake.write_timestamp[3]``) have a buf_4 beside their
clock pin (``eco_clock_slew_*``) for the 150 ps slew limit. None of these registers is on a
port path, so the port timing below holds for both databases. The clock report of each
database (``make clock_report``, ``make eco_clock_report``) gives the arrivals and the
spread by corner. Its clock power line is ``report_power`` at the default activity, which
toggles far more than the workload does, so the workload figures under Supply are the ones
to plan with.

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
corner and with the power that the block draws on the testbench's workload (49.2 mW in the
release run of the frozen design, about 41 mA). Of that, sign-off puts 24.5 mW in the clock
network, 13.5 mW in the registers, 7.1 mW in the other logic and 4.2 mW in the SRAMs. The
ECO draws 50.1 mW. What is left of the 3% belongs to the chip's grid, from its
supply to those feed points.

=======  ==================================  ===================  =====================
Rail     Block's drop from its feed points   Left for the chip    Run
=======  ==================================  ===================  =====================
``VDD``  1.07 mV (0.09%)                     34.93 mV (2.91%)     release 1.0
``VSS``  1.49 mV (0.12%)                     34.51 mV (2.88%)     release 1.0
=======  ==================================  ===================  =====================

These are the frozen design's figures (runs/release_1_0.rst). The ECO's drop is 1.08 mV
on ``VDD`` and 1.58 mV (0.13%) on ``VSS``.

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
drops about 4.8 mV at its middle. That leaves about 30 mV of each rail's share for the
chip's grid outside the block. Fewer straps, or straps further apart, raise the block's own
drop above the table, and the block must then be analysed again with the chip's feed
points.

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
