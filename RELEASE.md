# dcr_bank 1.1

Release commit: d4c4358. `make signoff` from a fresh clone of commit 6747d76, with build/ a
link to a new, empty folder, built both databases and ended in SIGNOFF PASS on both, goals
and `lock` included, with the project's own checks passing (views, clock reports,
`make check`, `scripts/check_eco.tcl`, the scan shift and four-state reset simulations).
Its `--record` runs wrote runs/signoff.csv and its ECO stages eco/changed_instances.txt;
d4c4358 differs from 6747d76 only in those two files and in two documents (README.md,
runs/clock_tree.rst). Both release runs were then
made at d4c4358 in that checkout, each with `signoff run signoff/NAME.toml --release`
(runs/release_1_1.rst). Both ended in SIGNOFF PASS, with 30 and 31 checks passed, `record`
among them: every main figure came out within 2% of runs/signoff.csv.

## What changed

- Workload power 29.616 mW on the frozen database and 30.236 mW on the ECO (1.0: 49.219
  and 50.145 mW, goal 40.0 mW); the clock network draws 6.319 mW (1.0: 24.457 mW).
- Eleven new clock gates on banks that were clocked every cycle and loaded rarely (SRAM
  read capture, command reply, AXI write data, command and read response), and the SRAM
  collision check armed by the wrapper's first reset.
- A designed clock tree (`flow/clock_tree.tcl`) in place of the stock builder and leaf
  padding: 1,033 buffers in both trees against 4,511, the mean `clk` arrival 1.879 ns
  against 2.855 ns, the gates' enables met before the tree (+0.370 ns at the tree stage),
  and a balancing stage on the routed extraction (`flow/clock_balance.tcl`) with 10
  delay-only buffers.
- Hold margins of 0.05 and 0.08 ns at the tree and global route: 307 hold cells against
  1,902.
- Downsizing of logic cells after routing above a 0.60 ns floor, checked on the updated
  kit by the `downsize_check` stage (1,137 cells, 0.073 mW against the same database
  finished without it).
- The kit-update ECO needed no useful-skew clock buffer (1.0: 61), gave one register a
  buffer for its clock-pin slew, and changed 1.004% of the cells.
- Synthesis runs ORFS with one job, so that `make -j2 signoff` from a fresh clone can't
  run two Yosys steps at once.
- Setup +0.177 ns (frozen) and +0.230 ns (ECO), hold +0.062 and +0.049 ns; every other
  target of 1.0 held.

## What stays open

The `clk` spread at the slow corner is 0.421 ns (frozen) and 0.643 ns (ECO, 0.448 ns
without the one register that the ECO's slew stage buffered), against the aim of 0.30 ns;
its cause is in the tree builder's clusters in the west of the core (runs/clock_tree.rst).
The worst register clock-pin slew of the ECO database is 148.6 ps against 150 ps.

# dcr_bank 1.0.1

Release commit: 69d480e. Both release runs were made from it, each with
`signoff run signoff/NAME.toml --release` on the databases that make built there
(runs/release_1_0_1.rst). The databases and their sign-off figures are those of 1.0: make
rebuilt neither, and every recorded figure came out as in runs/signoff.csv.

## What changed

- Hand-off views that a chip team can read outside this machine (`make views`,
  `make eco_views`, `flow/views.sh`):
  - a stand-alone SDC for each mode and corner, with every port delay a plain value against
    its clock pin and the reference that it counts from stated in the file;
  - each corner's SPEF extracted as sign-off extracts it, with the via resistances and the
    slow and fast corners' capacitance scaled by 1.12 and 0.88;
  - each corner's Liberty model from its own SPEF, written without the input drivers, with
    setup and hold values that carry the sign-off derates.
- Two view checks at the end of `make views` and `make eco_views` (`scripts/check_views.sh`):
  every view SDC read in a fresh OpenSTA session with only the views, and the slow and fast
  models timed against the database port by port. Both pass on both databases. The worst
  port differs by 14 ps, 0.98% of its arrival time, against a limit of 2%.
- The specification and the integration notes quote the signed-off run: tree balancing,
  trees, placed cells, the power on the workload as sign-off breaks it down, the banned
  instances of the frozen database, and the frozen flow's restriction of its repairs to
  cells that the kit update keeps. The integration notes give the new view table and the
  model agreement table.

## What stays open

As for 1.0, and two known weaknesses that sit in files that build the databases, so they
wait for a release that rebuilds them: the SRAM wrapper's collision check is not held off
during reset, and a comment in eco/clock_slew.tcl describes its screen as that of the
post-route repair although its hold screen reads every input.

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
