# dcr_bank

`dcr_bank` is a 512-channel differential clock-recovery bank for a circuit-emulation gateway
that carries E1 and teleprotection circuits over packet networks. It takes RTP timestamp
records from the packet classifier, puts each channel's records back in sequence order, runs
one step of that channel's two-state Kalman filter (phase and frequency) and sends the
channel's clock synthesizer a 16.16 frequency word. It is one flat block on IHP SG13G2 at
118 MHz, with seven 512x32 two-port SRAMs.

![Routed design](runs/clean_signoff.png)

The picture is the routed frozen design of the third sign-off run (runs/clean_signoff.rst).
The six SRAM strips line the north and south edges with `u_win_ram0` in the west column,
records enter on the west edge, frequency words leave on the east edge, and the AXI and scan
pins come in through the two south corridors.

**Status: release 1.0.1.** Both databases are signed off, each on its own kit, by
`signoff run --release` from commit 69d480e (runs/release_1_0_1.rst, release note in
RELEASE.md). Release 1.0.1 brings hand-off views that stand alone and are checked against
the databases. The databases and their figures are those of release 1.0 (commit 773459c).
The frozen design is signed off on the installed kit. The kit-update ECO on it
is signed off on the updated kit, with no banned cell left and 1.045% of the cells changed.

Release 1.1 is built but not yet released. Its aim is a workload power of at most 40.0 mW
on both databases with every other target held. Its fourth build, whose stages are those of
commit afb7ff7, draws 29.552 mW on the frozen database and 30.187 mW on the ECO database
(1.0: 49.219 and 50.145 mW), with a clock network of 6.320 mW (1.0: 24.457 mW), setup
+0.102 and +0.155 ns, and 307 hold cells (1.0: 1,902) (runs/release_1_1.rst). Recorded
`signoff run --record` on both databases ended in SIGNOFF PASS at commit ae5e18f, goals
included, in a checkout where `lock` was not applicable; `--only lock` passes in the
project's checkout. `make signoff` from a fresh clone with an empty build and the two
`--release` runs are still to come, so 1.0.1 stays the signed-off hand-off, and the figures
below are those of release 1.0.1 beside 1.1's fourth build. A fresh clone of commit afb7ff7
rebuilt the fourth build's routed database byte for byte, and its balancing stage's report
word for word; the rest of that rebuild was not finished.
What changed: eleven new clock gates, a designed clock tree without leaf padding
(`flow/clock_tree.tcl`) balanced again after routing (`flow/clock_balance.tcl`), the
gates' enables met before the tree, narrower hold margins, downsizing after routing with a
check on the updated kit, and the SRAM collision check armed by reset (specification,
Clock gates, Clock tree, Closure after the tree).

Releases 1.0 and 1.0.1 build from their own commits, 773459c and 69d480e: check one out
and run `make signoff`, then the release runs below. Their sign-off configurations include
their own copy of the locked limits, so since the limits gained the power goal their `lock`
check fails on `signoff/dcr_bank.limits.toml` (seen with `--only lock` at 69d480e on both
configurations). Their other checks were not run again.

## Targets and results

Each figure comes from the release run of its database at commit 69d480e
(runs/release_1_0_1.rst), which gave the same figures as release 1.0 at commit 773459c,
unless the row names another source. The frozen database was built
at commit e848b17 and the ECO's stages at commits 2561d01 and 7203b3b (runs/clean_signoff.rst,
runs/eco_signoff.rst).

| Target | Specification | Frozen, installed kit | ECO, updated kit |
|---|---|---|---|
| core clock setup, slow corner | 118 MHz (8.474 ns), WNS >= 0 | met, +0.174 ns | met, +0.060 ns |
| hold, every corner | >= 0 | met, worst +0.074 ns (fast) | met, worst +0.048 ns (fast) |
| AXI clock setup | 59 MHz, synchronous to `clk` | met (`slack`) | met (`slack`) |
| uncertainty, OCV | 0.25 ns setup, 50 ps hold, 5% derate | in every SDC, checked by `sdc` | same SDC |
| port budgets, port skew | records 3.4 ns, words 4.2 ns, AXI 7.6 ns | checked by `sdc`; port registers within 0.169 ns of the mean clock (slow) | checked by `sdc`; within 0.185 ns |
| clock pins | slew <= 150 ps at typical, fanout <= 8 | met, worst 114.2 ps (`clocks`, `electrical`) | met, worst 111.5 ps |
| throughput | >= 59.0 M records/s | 59.004 (bench, run `workload`) | 59.004 |
| latency, record to frequency word | <= 24 cycles | 23 | 23 |
| outline | 1.6:1, 53% of cells plus macros | die 2419.20 x 1512.00 um (3,657,830 um2, 1.600), 53.06% | unchanged (`frozen`) |
| corridors | >= 60 um | 141.04 um (`make check`) | unchanged |
| scan | 8 chains, one clock domain each, balanced to one flop in a domain | 6 of 802 or 803 flops (clk), 2 of 581 or 582 (axi_clk); shift simulation passes | same chains; shift simulation passes |
| static IR drop | 3% per rail | 0.12% worst rail (VSS 1.49 mV) | 0.13% worst rail (VSS 1.58 mV) |
| power on the workload | (figure only) | 49.2 mW | 50.1 mW |
| antenna | ratio <= 200 | no net over | no net over |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | checked by `routing` and `make check` | checked by `routing` |
| DRC, LVS | clean, no waiver | 0 markers, LVS clean | 0 markers, LVS clean |
| cells | at most 128,000 | 46,606 counted by `size` (cell area 1,024,993 um2) | 46,606 counted by `size` (cell area 1,028,660 um2) |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and checked by `make views`: every SDC stands alone; models within 14 ps (0.98%) of the database at every data port | built and checked by `make eco_views`: within 14 ps (0.94%) |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | pass (`coverage`, `mutants`) | pass, same RTL |
| banned cells, changed cells | none left; at most 10% changed | not applicable | 0 left (`scripts/check_eco.tcl`); 491 added, 194 removed, 16 resized; `eco_changed_pct` 1.045 |

### Release 1.1, fourth build

Figures of the fourth build of release 1.1 (stages of commit afb7ff7), from `signoff run`
on each database (runs/release_1_1.rst), beside release 1.0.1's. The first runs passed
every check but `goals`, which asked for the two power rows of tb/pending to be removed
since nothing failed under them, and `record`, whose figures were still 1.0's. With the
rows removed (commit ae5e18f), runs with `--record` ended in SIGNOFF PASS on both
databases and wrote runs/signoff.csv. The project's own scripts that `make signoff`
adds (views and their checks, the clock reports, `make check`, the scan shift and
four-state reset simulations) were not run on this build; `scripts/check_eco.tcl` passed.

| Target | Specification | 1.0 frozen | 1.1 frozen | 1.0 ECO | 1.1 ECO |
|---|---|---|---|---|---|
| power on the workload | at most 40.0 mW (goal) | 49.219 mW | 29.552 mW | 50.145 mW | 30.187 mW |
| clock network power | at most 16.3 mW (this job) | 24.457 mW | 6.320 mW | 25.002 mW | 6.573 mW |
| registers, other logic, SRAMs | (figures only) | 13.482, 7.109, 4.171 mW | 12.362, 6.698, 4.171 mW | 13.517, 7.454, 4.172 mW | 12.412, 7.029, 4.172 mW |
| core clock setup, slow | WNS >= 0 | +0.174 ns | +0.102 ns | +0.060 ns | +0.155 ns |
| hold, every corner | >= 0 | +0.074 ns | +0.065 ns | +0.048 ns | +0.056 ns |
| `clk` mean arrival, slow | below 2.855 ns (this job) | 2.855 ns | 1.880 ns | | 1.954 ns |
| `clk` spread, slow | 0.30 ns (aim) | 0.438 ns | 0.420 ns (missed) | 0.552 ns | 0.447 ns (missed) |
| port skew | at most 0.5 ns | 0.169 ns | 0.180 ns | 0.185 ns | 0.198 ns |
| register clock-pin slew, typical | at most 150 ps | 114.2 ps | 148.6 ps | 111.5 ps | 131.7 ps |
| delay-only buffers in the `clk` tree | at most 50 (this job) | 98 and 1,877 padding | 10 | | 10 |
| gate enables at the tree stage before repair | met (this job) | -0.28 ns | +0.370 ns | | |
| hold cells | fewer (this job) | 1,902 | 307 | 1,902 | 307 |
| static IR drop | 3% per rail | 0.12% | 0.18% (VSS 2.1 mV) | 0.13% | 0.19% (VSS 2.32 mV) |
| DRC, LVS, antenna | clean | clean | 0 markers, LVS clean, no antenna net | clean | 0 markers, LVS clean, no antenna net |
| cells | at most 128,000 | 46,606 | 46,482 (`size`); 62,113 placed | 46,606 | 46,482; 62,369 placed |
| throughput, latency | 59.0 M records/s, 24 cycles | 59.004, 23 | 59.004, 23 | 59.004, 23 | 59.004, 23 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | pass | lines 98.7%, branches 95.6%; 28 of 30, 19 of 20 | pass | same |
| banned cells, changed cells | none left; at most 10% | | | 0; 1.045% | 0; 1.019% (438 added, 189 removed, 6 resized) |
| useful-skew clock buffers of the ECO | (record) | | | 61 | 0 |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `dcr_bank.sv` is the top |
| tb/ | the self-checking top-level testbench (`+test=NAME`, twelve runs) and the pending list (`tb/pending`), which sign-off and the project's floorplan and ECO checks read |
| model/ | bit-exact reference of the filter (`filter.py`), of the bank at its ports (`bank.py`), convergence test, Murphi models |
| tests/ | generated bench cases (`tests/cases`, from `tests/gen_cases.py`) and unit tests of the filter, intake and registers |
| constraints/ | SDC for the `func` and `shift` modes and for the flow |
| flow/ | ORFS synthesis settings and the project's own Tcl stages |
| eco/ | the kit-update ECO's stages and the generated list of its changed instances |
| scripts/ | floorplan and scan check, view checks, scan shift and four-state reset simulations, clock report, feed points, cell counts |
| signoff/ | sign-off configuration, locked limits and feed points |
| doc/ | specification, interface, intake and datapath documents, integration notes, design review |
| runs/ | run table and records |

## Building and testing

The tools are the installed OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus, KLayout, the IHP SG13G2 kit (`PDK_ROOT`), Debian's `rumur`
for the Murphi models, and the machine's `signoff` command, which is the project's sign-off.
Only a `signoff` run that ends in SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `signoff` on lock, design, bench, coverage and mutants; the flow through placement; `signoff --early` on the placed database; the floorplan and scan check |
| `make place` | synthesis, floorplan, macros, pins, scan swap, grid and global placement |
| `make finish` | adds timing repair, clock trees, routing, the tree's balancing on the routed extraction (`clock_balance`), the post-route repair with downsizing, its check on the updated kit (`downsize_check`) and fill, and writes the database, netlist, DEF and GDS |
| `make views` | the frozen design's hand-off views (SPEF, Liberty model and stand-alone SDC of each mode for each corner, abstract LEF, netlist) and their checks (`scripts/check_views.sh`) |
| `make kit` | derives the updated kit of the kit-update ECO into build/kit |
| `make eco_changes` | the kit-update ECO on the frozen final database: banned cells replaced and repairs (eco/eco.tcl), the post-route repair (eco/repair.tcl), clock pin slew (eco/clock_slew.tcl), fill and GDS, then eco/changed_instances.txt (eco/changes.tcl) |
| `make eco_views` | the same views and checks for the ECO database, on the updated kit |
| `make clock_report`, `make eco_clock_report` | clock arrivals, spread, register clock pins over 150 ps, SRAM clock lead and clock power at default activity of each database, one corner per session |
| `make signoff` | both databases, their views, the clock reports, `make check`, `scripts/check_eco.tcl`, the scan shift and four-state reset simulations on each netlist, then both `signoff` runs side by side with `--record` (hours) |
| `signoff run signoff/dcr_bank.toml --release`, `signoff run signoff/dcr_bank_eco.toml --release` | the release runs, after `make signoff`; each compares its figures with runs/signoff.csv, so it is a run of its own |
| `make check` | holds the placed design to the floorplan, pin, layer and scan targets |
| `scripts/power_by_cause.tcl`, `scripts/hold_by_cause.tcl` | a final database's workload power by cause from sign-off's per-instance power, and its hold cells by class and by the corner that needs them (estimate) |
| `scripts/clock_power_estimate.tcl` | clock network power of a tree-stage database on a recorded workload activity (estimate, for comparing trees) |
| `make model` | runs the Murphi models (outside CI, about 5 minutes) |
| `python3 tests/filter/run_tests.py` | filter RTL against `model/filter.py` at intervals 1 to 3 |
| `python3 model/convergence.py` | fixed-point filter against a double-precision filter |

Each flow stage saves a database under build/flow and runs again only when the content of its
inputs changes. Thread counts are pinned (8 through placement and for the post-route repair and
the ECO, 4 for the tree, routing, balancing, fill and views) so that runs repeat exactly. On
this machine the fourth 1.1 build took about 1 minute for synthesis, 3 for placement, 6 for
the tree, 37 to 40 for routing, 15 for the balancing stage, about 20 for the post-route
stage and 17 for the ECO's stages, and a whole `signoff` run of either database about 35
minutes (stage logs and run logs of that build). The block is flat, so there is no lower
level and no flat-timing step of our own.

## Open items

None of these stops sign-off; each is a project aim or a limit of what was checked.

- Release 1.1 is built (fourth build) but not released: `make signoff` from a fresh clone
  with an empty build and the two `--release` runs are still to be made, so 1.0.1 stays the
  signed-off hand-off.
- The `clk` spread at the slow corner is 0.420 ns in the 1.1 frozen design and 0.447 ns in
  its ECO (1.0: 0.438 and 0.552 ns), against the project's aim of 0.30 ns. Routing takes the
  tree from 0.37 ns to 0.62 ns and the balancing stage brings it back to 0.43 ns. The 191
  registers that arrive after 2.0 ns all sit in the west of the core, below one heavily
  loaded level-4 buffer and one clock gate, behind leaves and parents that are already
  `sg13g2_buf_16`; some of the tree's clusters there join two separate groups of registers
  (runs/clock_tree.rst, Where the `clk` spread comes from). A trial that cut the clusters at
  gaps made the tree stage worse and was not kept. Sign-off's port skew passes.
- The worst register clock-pin slew of the 1.1 frozen design is 148.6 ps at the typical
  corner against the limit of 150 ps (`u_intake.write_timestamp[0]`), a margin of 1.4 ps.
- Three mutants survive and have no test, because none of them changes an output
  (runs/mutant_survivors.rst).
- `scripts/clock_power_estimate.tcl` puts the fourth build's tree-stage clock network at
  0.241 of release 1.0's (5.947 against 24.662 mW, an estimate on placement parasitics with
  the activity of the fourth build's recorded sign-off run applied to both, since 1.0's own
  activity file was lost with the earlier machine); sign-off's ratio on the routed
  databases is 0.258 (runs/clock_tree.rst).
- Not checked: layer density (sign-off leaves it out), the inside of the SRAM macros (black
  boxes in DRC and LVS), glitch power (the workload's activity comes from a run without cell
  delays). The release runs leave out the kit's extra DRC rules for a design of over 10,000
  cells; the ECO's recorded run ran them with 0 markers (runs/release_1_0.rst).
