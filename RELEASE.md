# dcr_bank 1.0

Release commit: 773459c. Both release runs were made from it, each with
`signoff run signoff/NAME.toml --release` on the databases that make built and the recorded
runs judged (runs/release_1_0.rst, runs/clean_signoff.rst, runs/eco_signoff.rst).

## Contents

- The RTL of the 512-channel clock-recovery bank, its self-checking testbench, the reference
  models and the unit tests.
- Constraints for the functional and scan shift modes, and the flow from synthesis to GDS
  (`make finish`).
- The frozen design, signed off on the installed IHP SG13G2 kit: SIGNOFF PASS dcr_bank
  (30 passed), setup +0.174 ns at the slow corner, hold +0.074 ns at the fast corner.
- The kit-update ECO on that design, signed off on the updated kit that bans sg13g2_mux4_1,
  sg13g2_nor4_1, sg13g2_nor4_2, sg13g2_dlygate4sd1_1 and sg13g2_dlygate4sd2_1 and adds 12%
  wire capacitance on Metal1 to Metal5: SIGNOFF PASS dcr_bank_eco (31 passed), setup
  +0.060 ns, hold +0.048 ns. The kit derivation (`scripts/derive_kit.tcl`, `make kit`), the
  ECO stages in eco/ and the generated list of
  changed instances (eco/changed_instances.txt: 491 added, 194 removed, 16 resized, 1.045%
  of the cells) are part of the release.
- Hand-off views of each database, built by `make views` and `make eco_views` and not kept
  in the repository: GDS, abstract LEF, netlist, Liberty and SPEF for each corner, SDC for
  each mode.
- Integration notes (doc/integration.rst): pins, supplies and their share of the IR drop,
  clocks, resets, scan, modes and which kit each database is signed off on.

## What stays open

Nothing that sign-off judges. The README's open items list what the project aims at beyond
sign-off, or did not check:

- the `clk` spread (0.438 ns frozen, 0.552 ns ECO, at the slow corner) misses the project's
  aim of 0.30 ns; the ECO widened it by delaying early capture registers;
- three mutants survive without a test, since none of them changes an output;
- layer density, the inside of the SRAM macros and glitch power are not checked.
