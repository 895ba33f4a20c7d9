Spare cell placement
====================

We placed the spare cell islands of the specification (Spare cells) for the first time in
the placement stage at commit eb8fe61, on release 1.1's netlist. ``flow/spares.tcl`` runs
there after global placement and the stage's constraint check. The run had to show that
the staggered lattice of 135 um brings every logic cell within 150 um of a spare at a small
cost in cells, and that the constraint check still passes with the spare flops on their
clock nets. It did both, and the flow keeps the lattice as specified.

Each island holds one each of sg13g2_sdfrbpq_1, sg13g2_nand2_1, sg13g2_nor2_1,
sg13g2_inv_1, sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_mux2_1, sg13g2_xor2_1 and
sg13g2_buf_2, with three sg13g2_tielo and one sg13g2_tiehi. That is 13 cells and
172.4 um2 by the kit's LEF, so 82 islands make 1,066 cells and 14,134 um2. One of the 82
stands at the west record pins. The worst distance from a logic cell to a spare, 128.0 um,
is under the lattice radius of 135 um as well as under the limit.

=============================================  ========  ===================  ====================
Figure                                         Limit     Release 1.1          Placement with
                                                         database             spares
=============================================  ========  ===================  ====================
islands                                                  0                    82
spare cells                                              0                    1,066
share of the placed cells                                                     1.77% of 60,117
spare cell area                                                               14,134 um2
worst distance from a logic cell to a spare    150 um                         128.0 um
``scripts/check_spares.tcl``                             fails (no spares)    SPARES PASS
=============================================  ========  ===================  ====================

``scripts/check_spares.tcl`` held the placed database to the mix, ties, tie fanout, rows,
keep-outs and distance and gave SPARES PASS. It was seen to fail on release 1.1's database,
which has no spare cells. Its comparison against an earlier database, which
``make spares_check`` makes for the final frozen database and ``make eco_spares_check``
for the kit-update ECO database, was not run, because this run ended at placement. The
tree, routing, the view and scan checks and sign-off have not seen this database.

The build's logs were not kept, so the figures above are those of its stage report as
read at the time, and no report lines can be quoted here.

The layout of the repaired design (commit 644b192, runs/repairs.rst) measured them again
with ``make spares_check``, on the placed and the final frozen databases. Its larger
netlist fills more of the rows, so the lattice gets 92 islands, and every island is
still where placement put it after the tree, routing and repair:

::

   database build/flow/placed.odb
   islands 92, spare cells 1196 (1.43% of 83849 placed cells), area 15858 um2
   worst distance from a logic cell to a spare: 126.1 um (72990 logic cells)
   SPARES PASS
   database build/flow/final/dcr_bank.odb
   islands 92, spare cells 1196 (0.62% of 193413 placed cells), area 15858 um2
   worst distance from a logic cell to a spare: 126.1 um (76884 logic cells)
   SPARES PASS

The final database's count of placed cells includes the filler cells.
