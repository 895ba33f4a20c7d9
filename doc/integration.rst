Integration notes
=================

These notes are for the chip team that places ``dcr_bank``. The block is one flat hard
macro with its own power grid up to TopMetal1. The interface document gives the behaviour
at the ports, and this one what the chip must provide around them.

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

The supply pins are the TopMetal1 straps of the block's grid, which run north-south at
a pitch of 75.6 um and carry ``VDD`` and ``VSS``. The SRAMs' array supply (``VDDARRAY!``)
is joined to ``VDD`` inside the block. TopMetal2 is free for the chip, which should feed
the block where its TopMetal2 straps cross the TopMetal1 straps. The block is analysed for
static drop with its sources at those crossings. The block is flat, so it takes the whole
3% of static drop that the specification allows per rail, and the chip's grid above
TopMetal1 must add none that counts against it.

Scan
----

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains 0 to 5
hold ``clk`` flops and chains 6 and 7 ``axi_clk`` flops, so no chain crosses a clock
domain. ``scan_en`` selects shift and opens every clock gate. ``test_mode`` bypasses the
reset synchronizers so that the tester controls both resets directly. In functional use the
chip must tie ``scan_en`` and ``test_mode`` low.
