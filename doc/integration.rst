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

``make views`` builds the frozen design's views in build/flow/views and ``make eco_views``
the ECO's in build/eco/views. Each set has the GDS (from the final stage), an abstract LEF,
a netlist without fill cells, Liberty timing models and SPEF for the slow, typical and fast
corners, and the SDC of the functional and scan shift modes. The ECO's Liberty and SPEF
come from the updated kit. No view is kept in the repository.

=====================  =========================================  ==================
View                   Frozen design                              ECO
=====================  =========================================  ==================
GDS                    build/flow/final/dcr_bank.gds              build/eco/final/dcr_bank.gds
LEF                    build/flow/views/dcr_bank.lef              build/eco/views/dcr_bank.lef
netlist                build/flow/views/dcr_bank.v                build/eco/views/dcr_bank.v
Liberty, per corner    build/flow/views/dcr_bank_CORNER.lib       build/eco/views/dcr_bank_CORNER.lib
SPEF, per corner       build/flow/views/dcr_bank_CORNER.spef      build/eco/views/dcr_bank_CORNER.spef
SDC, per mode          build/flow/views/dcr_bank_func.sdc,        build/eco/views/ (same names)
                       dcr_bank_shift.sdc
=====================  =========================================  ==================

The Liberty models are written one corner per session, because with several corners loaded
the fast model took the slow corner's clock-to-output times.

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
database (``make clock_report``, ``make eco_clock_report``) gives the arrivals, the
spread and the clock power by corner.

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

=================================  =========  ===========================================
Interface                          Clock      External delay allowed
=================================  =========  ===========================================
records in (``rec_valid``,         ``clk``    3.4 ns before the edge
``rec_data``)
``rec_ready`` out                  ``clk``    3.4 ns after the edge
frequency words out                ``clk``    4.2 ns after the edge
AXI4-Lite in and out               ``axi_clk``  7.6 ns
scan in and out, ``scan_en``,      both       40% of the period
``test_mode``
=================================  =========  ===========================================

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
third sign-off run, about 41 mA). What is left of the 3% belongs to the chip's grid, from its
supply to those feed points.

=======  ==================================  ===================  =====================
Rail     Block's drop from its feed points   Left for the chip    Run
=======  ==================================  ===================  =====================
``VDD``  1.07 mV (0.09%)                     34.93 mV (2.91%)     third sign-off run
``VSS``  1.48 mV (0.12%)                     34.52 mV (2.88%)     third sign-off run
=======  ==================================  ===================  =====================

The run record clean_signoff gives these figures for the frozen design. The ECO's record
gives its own.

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
