Trial placement at interval 2
=============================

The first placement of the complete design, from the RTL of commit 37816b1 with
``ISSUE_INTERVAL`` = 2, run as ``make report`` at 8 threads. It fixed the outline from the
trial netlist and showed that timing closes at placement with ideal clocks.

Synthesis gave 40,385 logic cells and 5,974 flops (4,811 on ``clk``, 1,163 on
``axi_clk``), with 0.717 mm2 of cells once the mapper's buffers are removed. The floorplan
stage sized the core from that area:

============================================  =====================
Item                                          Value
============================================  =====================
cells (synthesized, without mapper buffers)   716,975 um2
macros (7 SRAMs)                              1,054,551 um2
core                                          2338.56 x 1428.84 um
die                                           2419.20 x 1512.00 um (1.600:1)
utilization of cells plus macros              53.02%
corridor                                      141.04 um
============================================  =====================

Placement and repair took 4 minutes 36 seconds. The repaired design has 60,004 standard
cells: 35,984 logic cells, 5,974 flops, 7,705 ties, 10,210 buffers and inverters and 131
clock gates. Every flop without a functional reset is a reset flop whose reset is tied, and
the tie repair gives each one its own tie cell. Utilization as placed is 56.7%.

From ``build/flow/timing_func_slow.txt``::

   worst slack max 0.01
   tns max 0.00
   worst slack min -0.52
   Startpoint: u_intake.history_word[1][16]$_SDFF_PP0_
   Endpoint: u_intake.history_word[1][2]$_DFF_P_
                                     0.01   slack (MET)

The worst paths are the intake's context forward (``history_word``), the gap products from
stage 5 to 6 in the filter, and the pool shift in ``issue``. Twelve endpoints lie within
0.1 ns and 77 within 0.3 ns. The SRAM read path (``A_CLK`` to ``A_DOUT``, 6.90 ns with the
late derate) has 0.99 ns of slack into the capture registers before the early SRAM clock
is built. The hold figure of -0.52 ns is with ideal clocks and is left to the clock-tree
stage.

Scan stitching built six ``clk`` chains of 801 or 802 flops and two ``axi_clk`` chains of
581 or 582. The ``clk`` chains are over the planned length of about 700, because the core
domain holds 4,811 flops against the planned 4,200. This stands in signoff/pending.

What was not checked here: the clock tree, hold at the fast corner, routing, and the
``shift`` mode, which only the early sign-off read (its constraints passed).

.. image:: trial_placement.png
