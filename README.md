# dcr_bank

`dcr_bank` is a 512-channel differential clock-recovery bank for a circuit-emulation gateway
that carries E1 and teleprotection circuits over packet networks. It takes RTP timestamp
records from the packet classifier, puts each channel's records back in sequence order, runs
one step of that channel's two-state Kalman filter (phase and frequency) and sends the
channel's clock synthesizer a 16.16 frequency word. It is one flat block on IHP SG13G2 at
118 MHz, with seven 512x32 two-port SRAMs.

![Routed design](runs/release_1_1_frozen.png)

The picture is the routed frozen design of release 1.1 (runs/release_1_1.rst).
The six SRAM strips line the north and south edges with `u_win_ram0` in the west column,
records enter on the west edge, frequency words leave on the east edge, and the AXI and scan
pins come in through the two south corridors.

**Status.** Release 1.1, commit d4c4358, is the signed-off hand-off: both databases passed
`signoff run --release`, each on its own kit (runs/release_1_1.rst, RELEASE.md). The commits
after it carry work that no sign-off run has passed yet: the spare cells and tree changes of
release 1.2, and revision 2 as a patch in eco/, which has no layout and no sign-off
(tb/pending). Every figure below is release 1.1's.

Releases 1.0, 1.0.1 and 1.1 build from their own commits, 773459c, 69d480e and d4c4358:
check one out and run `make signoff`, then the release runs below. Their sign-off
configurations include their own copy of the locked limits, which has changed since each
release (the power goal came after 1.0.1, and the latency goal's figure became
`bench_max_latency_cycles` after 1.1), so their `lock` check now fails on
`signoff/dcr_bank.limits.toml` (seen with `--only lock` on both configurations at 69d480e
and at d4c4358). Their other checks were not run again.

## Targets and results

Each 1.1 figure comes from the release run of its database at commit d4c4358
(runs/release_1_1.rst), and each 1.0 figure from the release run of 69d480e
(runs/release_1_0_1.rst), which gave the same figures as release 1.0 at commit 773459c,
unless the row names another source. Rows marked "this release" are the power job's own
targets.

| Target | Specification | 1.0 frozen | 1.1 frozen | 1.0 ECO | 1.1 ECO |
|---|---|---|---|---|---|
| core clock setup, slow corner | 118 MHz (8.474 ns), WNS >= 0 | +0.174 ns | +0.177 ns | +0.060 ns | +0.230 ns |
| hold, every corner | >= 0 | +0.074 ns (fast) | +0.062 ns (fast) | +0.048 ns (fast) | +0.049 ns (fast) |
| AXI clock setup | 59 MHz, synchronous to `clk` | met (`slack`) | met | met | met |
| uncertainty, OCV | 0.25 ns setup, 50 ps hold, 5% derate | in every SDC, checked by `sdc` | same SDC | same SDC | same SDC |
| port budgets, port skew | records 3.4 ns, words 4.2 ns, AXI 7.6 ns; skew at most 0.5 ns | checked by `sdc`; port registers within 0.169 ns of the mean clock (slow) | within 0.171 ns | within 0.185 ns | within 0.179 ns |
| register clock pins | slew <= 150 ps at typical, fanout <= 8 | 114.2 ps (`clocks`, `electrical`) | 142.0 ps | 111.5 ps | 148.6 ps |
| throughput, latency | >= 59.0 M records/s, <= 24 cycles | 59.004, 23 (bench, run `workload`) | 59.004, 23 | 59.004, 23 | 59.004, 23 |
| outline | 1.6:1, 53% of cells plus macros | die 2419.20 x 1512.00 um (3,657,830 um2, 1.600), 53.06% | same die, 53.00% (`make check`) | unchanged (`frozen`) | unchanged |
| corridors | >= 60 um | 141.04 um (`make check`) | 141.04 um | unchanged | unchanged |
| scan | 8 chains, one clock domain each, balanced to one flop in a domain | 6 of 802 or 803 flops (clk), 2 of 581 or 582 (axi_clk); shift simulation passes | 6 of 803 or 804, 2 of 581 or 582; passes | same chains; passes | same chains; passes |
| static IR drop | 3% per rail | 0.12% (VSS 1.49 mV) | 0.17% (VSS 2.06 mV) | 0.13% (VSS 1.58 mV) | 0.19% (VSS 2.29 mV) |
| power on the workload | at most 40.0 mW (goal) | 49.219 mW | 29.616 mW | 50.145 mW | 30.236 mW |
| clock network power | at most 16.3 mW (this release) | 24.457 mW | 6.319 mW | 25.002 mW | 6.571 mW |
| registers, other logic, SRAMs | (figures only) | 13.482, 7.109, 4.171 mW | 12.364, 6.763, 4.171 mW | 13.517, 7.454, 4.172 mW | 12.416, 7.077, 4.172 mW |
| `clk` mean arrival, slow | below 2.855 ns (this release) | 2.855 ns | 1.879 ns | not recorded | 1.947 ns |
| `clk` spread, slow (`clock_skew_ns`) | 0.30 ns (aim) | 0.438 ns | 0.421 ns (missed) | 0.552 ns | 0.643 ns (missed; one register, Open items) |
| delay-only buffers in the `clk` tree | at most 50 (this release) | 98 and 1,877 padding | 10 | | 10 |
| gate enables at the tree stage before repair | met (this release) | -0.28 ns | +0.370 ns | | |
| hold cells | fewer (this release) | 1,902 | 307 | 1,902 | 307 |
| antenna | ratio <= 200 | no net over | no net over | no net over | no net over |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | checked by `routing` and `make check` | same | checked by `routing` | same |
| DRC, LVS | clean, no waiver | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean |
| cells | at most 128,000 | 46,606 counted by `size` (cell area 1,024,993 um2) | 46,482 (880,138 um2; 62,121 placed) | 46,606 (1,028,660 um2) | 46,482 (882,746 um2; 62,366 placed) |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and checked by `make views`: every SDC stands alone; models within 14 ps (0.98%) of the database at every data port | within 12.6 ps (0.51%) | built and checked by `make eco_views`: within 14 ps (0.94%) | within 13.0 ps (0.51%) |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | pass (`coverage`, `mutants`) | lines 98.7%, branches 95.6%; 28 of 30, 19 of 20 | pass, same RTL | same RTL as 1.1 frozen |
| banned cells, changed cells | none left; at most 10% changed | not applicable | not applicable | 0 left (`scripts/check_eco.tcl`); 491 added, 194 removed, 16 resized; 1.045% | 0 left; 428 added, 189 removed, 7 resized; 1.004% |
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
this machine the 1.1 release build took 1 minute for synthesis, 3 for placement, 6 for the
tree, 40 for routing, 15 for the balancing stage, 12 for the post-route stage and 24 for the
ECO's stages, and the two `signoff` runs 67 and 46 minutes side by side, 44 of them DRC
(runs/release_1_1.rst). The block is flat, so there is no lower level and no flat-timing
step of our own.

## Open items

None of these stops sign-off; each is a project aim or a limit of what was checked.

- The `clk` spread at the slow corner is 0.421 ns in the 1.1 frozen design (1.0: 0.438 ns),
  against the project's aim of 0.30 ns. Routing takes the tree from 0.37 ns to 0.62 ns and
  the balancing stage brings it back to 0.43 ns. The 191 registers that arrive after 2.0 ns
  all sit in the west of the core, below one heavily loaded level-4 buffer and one clock
  gate, behind leaves and parents that are already `sg13g2_buf_16`; some of the tree's
  clusters there join two separate groups of registers (runs/clock_tree.rst, Where the
  `clk` spread comes from). A trial that cut the clusters at gaps made the tree stage worse
  and was not kept. Sign-off's port skew passes.
- In the 1.1 ECO database the spread is 0.643 ns (1.0: 0.552 ns) because of one register,
  `u_issue.entry[5][8]`, which the ECO's clock-pin slew stage put behind its own
  `sg13g2_buf_4`; without it the spread is 0.448 ns (clock report's arrivals). Its leaf
  drives registers 290 um apart, one of the clusters above.
- The worst register clock-pin slew of the 1.1 ECO database is 148.6 ps at the typical
  corner (`u_issue.entry[4][7]`), a margin of 1.4 ps to the limit; the frozen design has
  142.0 ps. The ECO's slew stage left that pin and two others, which failed its screen of
  0.2 ns of hold at every input.
- In release 1.1 the flow's own fanout reports count the router's antenna diodes as loads and list a few
  drivers over 8; sign-off, which leaves diodes out, reads at most 6 (runs/release_1_1.rst).
- Three mutants survive and have no test, because none of them changes an output
  (runs/mutant_survivors.rst).
- `scripts/clock_power_estimate.tcl` puts the 1.1 tree-stage clock network at 0.241 of
  release 1.0's (5.947 against 24.662 mW, an estimate on placement parasitics with the
  activity of a recorded 1.1 sign-off run applied to both, since 1.0's own activity file
  was lost with the earlier machine); sign-off's ratio on the routed databases is 0.258
  (runs/clock_tree.rst).
- Not checked: layer density (sign-off leaves it out), the inside of the SRAM macros (black
  boxes in DRC and LVS), glitch power (the workload's activity comes from a run without cell
  delays). The release runs leave out the kit's extra DRC rules for a design of over 10,000
  cells; the ECO's recorded run ran them with 0 markers (runs/release_1_0.rst).
