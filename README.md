# dcr_bank

`dcr_bank` is a 512-channel differential clock-recovery bank for a circuit-emulation gateway
that carries E1 and teleprotection circuits over packet networks. It takes RTP timestamp
records from the packet classifier, puts each channel's records back in sequence order, runs
one step of that channel's two-state Kalman filter (phase and frequency) and sends the
channel's clock synthesizer a 16.16 frequency word. It is one flat block on IHP SG13G2 at
118 MHz, with seven 512x32 two-port SRAMs.

![Routed design](runs/sram_diodes_frozen.png)

The picture is the final GDS of the frozen database of the repaired design's fifth layout,
with its diode stage, at commit 282ebbc (runs/sram_diodes.rst, drawn by
scripts/gds_picture.py with the kit's layer colours). The six SRAM strips line the north
and south edges with `u_win_ram0` in the west column, records enter on the west edge,
frequency words leave on the east edge, and the AXI and scan pins come in through the two
south corridors.

**Status.** Release 1.1, commit d4c4358, is the last signed-off hand-off: both databases
passed `signoff run --release`, each on its own kit (runs/release_1_1.rst, RELEASE.md).
Four defects were found in it since: an overflow record's word leaves at cycle 25, records
parked in reorder windows throttle the record port, the filter loses p11 after a restart
and a loss burst, and interleaved swaps beside a channel that holds four early records
fall below the classifier's rate. The later commits repair all four (runs/repairs.rst,
runs/record_port_charge.rst): a record is now charged at the port with what its own
channel holds, and the pool has 14, 18 and 26 entries at intervals 1, 2 and 3. They also
carry the spare cells and tree changes of release 1.2, and revision 2 as a patch in eco/,
which has no layout and no sign-off.

The repaired design's fifth layout is built from the RTL of commit 5ee4a81 and the flow
and ECO stages of commit 282ebbc. These add a clock-delay stage after the frozen flow's
post-route repair (runs/clock_delays.rst) and a diode stage after it, which gives each
SRAM input and each gate that an SRAM output drives an antenna diode; the ECO's clock-slew
stage adds those that its repairs leave missing and sizes up drivers that its extraction
puts over a slew or capacitance limit (specification, Antennas and Kit update;
runs/sram_diodes.rst). Every ECO script of the fourth layout runs on it, and none was left
out. Both databases were judged by one `make signoff` at 282ebbc, with build/ on the
folder of the layout built again from committed files. Neither is signed off: `mutants`
stays open on its pending row in both (22 of 30 caught, 26 needed), and both runs ended in
SIGNOFF OPEN with every other check passed, 28 for the frozen database and 29 for the
kit-update ECO's. The frozen database met setup by +0.088 ns and hold by +0.035 ns, and the
ECO database, on the updated kit, by +0.061 and +0.005 ns, with 2.065% of its cells changed
(runs/signoff.csv). Sign-off's `antenna` check reads an SRAM input as the SRAM's LEF states
it; measured on each final GDS with the SRAMs' own metal and gates, each diode or driver
counted only from the metal that joins it (`make antenna_check`, `make
eco_antenna_check`), both have no antenna marker. Without the diode stage the frozen
GDS broke the ratio of 200 on eleven gates at `u_win_ram0`, up to 244.5 on Metal4.

Releases 1.0, 1.0.1 and 1.1 build from their own commits, 773459c, 69d480e and d4c4358:
check one out and run `make signoff`, then the release runs. Their sign-off configurations
include their own copy of the locked limits, which has changed since each release (the
power goal came after 1.0.1, and the latency goal's figure became
`bench_max_latency_cycles` after 1.1), so their `lock` check now fails on
`signoff/dcr_bank.limits.toml` (seen with `--only lock` on both configurations at 69d480e
and at d4c4358). Their other checks were not run again.

## Targets and results

Release 1.1 figures come from the release runs at commit d4c4358 (runs/release_1_1.rst);
release 1.0's are in runs/release_1_0.rst. The fifth layout's come from the sign-off runs
of one `make signoff` at 282ebbc (runs/sram_diodes.rst) unless the row names another source.
Bold figures miss their target.

| Target | Specification | 1.1 frozen | 1.1 ECO | Fifth layout frozen | Fifth layout ECO |
|---|---|---|---|---|---|
| signed off | SIGNOFF PASS | yes, d4c4358 | yes, d4c4358 | no: SIGNOFF OPEN, `mutants` open (listed); 28 checks passed | no: SIGNOFF OPEN, `mutants` open (listed); 29 checks passed |
| core clock setup, slow corner | 118 MHz (8.474 ns), WNS >= 0 | +0.177 ns | +0.230 ns | +0.088 ns | +0.061 ns |
| hold, every corner | >= 0 | +0.062 ns (fast) | +0.049 ns (fast) | +0.035 ns (fast) | +0.005 ns (fast) |
| uncertainty, OCV, port budgets | 0.25 ns setup, 50 ps hold, 5% derate; records 3.4 ns, words 4.2 ns, AXI 7.6 ns | checked by `sdc` | same | same SDC, `sdc` passes | same SDC, `sdc` passes |
| port registers near the mean clock | at most 0.5 ns | within 0.171 ns | within 0.179 ns | within 0.373 ns | within 0.424 ns |
| register clock pins | slew <= 150 ps at typical, fanout <= 8 | 142.0 ps | 148.6 ps | 93.0 ps (`clocks`, `electrical` pass) | 91.6 ps (`clocks`, `electrical` pass) |
| throughput, latency | >= 59.0 M records/s, <= 24 cycles | 59.004, 23 (`workload`) | 59.004, 23 | 59.004, worst 23 over every run (`bench_max_latency_cycles`) | same RTL and bench |
| record port rate with parked records, swaps | the interval's rate; the classifier's rate | not met (0.167 and 0.132 per cycle) | not met | 0.500 and 0.333 per cycle (`holdpool`); swaps of 16 channels beside channels that hold four at 0.333 at intervals 1 to 3 (intake unit test) | same RTL |
| filter after a restart and a loss burst | datapath document, Accuracy | not met (6,565 to 33,820 LSB) | not met | met in the six `restart` cases and over the profile range (`model/convergence.py` passes: word rms at most 1.050 times the double-precision filter's, p11 within 1.022) | same RTL |
| outline | 1.6:1, 53% of cells plus macros | die 2419.20 x 1512.00 um, 53.00% | unchanged | same die; **64.52%** at the floorplan (`make check`, listed), 71.57% as placed | unchanged |
| scan | 8 chains, one clock domain each, balanced to one flop in a domain | 6 of 803 or 804 (clk), 2 of 581 or 582 | same | 7 of 1,146 (clk), 1 of 1,163 (axi_clk); shift simulation passes | same chains |
| static IR drop | 3% per rail | 0.17% (VSS 2.06 mV) | 0.19% (VSS 2.29 mV) | 0.17% (VDD 2.09 mV) | 0.18% (2.22 mV) |
| power on the workload | at most 40.0 mW (goal) | 29.616 mW | 30.236 mW | 34.297 mW | 35.376 mW |
| clock network power | (figure) | 6.319 mW | 6.571 mW | 7.450 mW | 7.898 mW |
| `clk` mean arrival and spread, slow | spread 0.30 ns (aim) | 1.879 ns, 0.421 ns | 1.947 ns, 0.643 ns | 2.018 ns, 0.778 ns | 2.106 ns, 0.964 ns |
| hold cells | (figure) | 307 | 307 | 406 | 488, and 25 delay gates on data inputs |
| antenna, DRC, LVS | no violation, clean, no waiver | pass | pass | 0 markers in the GDS with SRAM metal and gates (`make antenna_check`; 638 diodes); sign-off's `antenna` passes; 0 DRC markers, LVS clean | 0 markers in the GDS (`make eco_antenna_check`; 4 more diodes); sign-off's `antenna` passes; 0 DRC markers, LVS clean |
| cells | at most 128,000 counted by `size` | 46,482 | 46,482 | 72,606 (cell area 1,414,813 um2; 100,439 placed, fill aside) | 72,606 (cell area 1,429,510 um2; 101,492 placed) |
| spare cells | every logic cell within 150 um of an island | none | none | 88 islands, 1,144 cells, worst 130.7 um (`make spares_check`) | same islands, worst 130.7 um |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | within 12.6 ps (0.51%) | within 13.0 ps (0.51%) | built; models within 0.58% (`make views`) | built; models within 0.64% (`make eco_views`) |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 98.7% and 95.6%; 28 of 30, 19 of 20 | same RTL | `coverage` passes; **22 of 30**, 17 of 20 | same RTL |
| banned cells, changed cells | none left; at most 10% changed | | 0 left; 1.004% | | 0 left; 2.065% (1,427 added, 410 removed, 238 resized) |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `dcr_bank.sv` is the top |
| tb/ | the self-checking top-level testbench (`+test=NAME`, twelve runs) and the pending list (`tb/pending`), which sign-off and the project's floorplan and ECO checks read |
| model/ | bit-exact reference of the filter (`filter.py`), of the bank at its ports (`bank.py`), convergence test, Murphi models |
| tests/ | generated bench cases (`tests/cases`, from `tests/gen_cases.py`) and unit tests of the filter, intake and registers |
| constraints/ | SDC for the `func` and `shift` modes and for the flow |
| flow/ | ORFS synthesis settings and the project's own Tcl stages |
| eco/ | the kit-update ECO's stages, the generated list of its changed instances, and revision 2 as patches of the RTL and the bench (`make revision2`) |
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
| `make finish` | adds timing repair, clock trees, routing, the tree's balancing on the routed extraction (`clock_balance`), the post-route repair with downsizing, its check on the updated kit (`downsize_check`), the clock delays and weak-driver buffers for the paths that the repair left short (`skew`), antenna diodes at the SRAMs' edges (`diodes`) and fill, and writes the database, netlist, DEF and GDS |
| `make views` | the frozen design's hand-off views (SPEF, Liberty model and stand-alone SDC of each mode for each corner, abstract LEF, netlist) and their checks (`scripts/check_views.sh`) |
| `make kit` | derives the updated kit of the kit-update ECO into build/kit |
| `make eco_changes` | the kit-update ECO on the frozen final database: banned cells replaced and repairs (eco/eco.tcl), the post-route repair with clock delays, weak-driver buffers, sizing and delay gates on data inputs short of hold (eco/repair.tcl), clock pin slew, the next larger size for each driver over its slew or capacitance limit, and the SRAM-edge diodes that its repairs left missing (eco/clock_slew.tcl), fill and GDS, then eco/changed_instances.txt (eco/changes.tcl) |
| `make eco_views` | the same views and checks for the ECO database, on the updated kit |
| `make clock_report`, `make eco_clock_report` | clock arrivals, spread, register clock pins over 150 ps, SRAM clock lead and clock power at default activity of each database, one corner per session |
| `make signoff` | both databases, their views, the clock reports, `make check`, `scripts/check_eco.tcl`, the scan shift and four-state reset simulations on each netlist, then both `signoff` runs side by side with `--record`, and beside them the antenna check of each GDS (hours) |
| `make antenna_check`, `make eco_antenna_check` | antenna ratios of each final GDS, SRAM metal and gates included, with each diode or driver counted only from the metal that joins it (`scripts/antenna_check.sh`, a copy of the kit's antenna deck derived at run time; about half an hour each); fails on any marker |
| `signoff run signoff/dcr_bank.toml --release`, `signoff run signoff/dcr_bank_eco.toml --release` | the release runs, after `make signoff`; each compares its figures with runs/signoff.csv, so it is a run of its own |
| `make check` | holds the placed design to the floorplan, pin, layer and scan targets |
| `scripts/power_by_cause.tcl`, `scripts/hold_by_cause.tcl` | a final database's workload power by cause from sign-off's per-instance power, and its hold cells by class and by the corner that needs them (estimate) |
| `scripts/clock_power_estimate.tcl` | clock network power of a tree-stage database on a recorded workload activity (estimate, for comparing trees) |
| `GDS=... PICTURE=... $PYTHON_EXE scripts/gds_picture.py` | picture of a final GDS for a run record, in the kit's layer colours (scripts/layout_picture.tcl drew the earlier ones; OpenROAD's `save_image` now stops with GUI-0078 here) |
| `make model` | runs the Murphi models (outside CI, about 5 minutes) |
| `python3 tests/filter/run_tests.py` | filter RTL against `model/filter.py` at intervals 1 to 3 |
| `ISSUE_INTERVAL=3 tests/intake/run.sh` | intake and issue against a reference of the intake rules, with the port's rates, at the given interval (1 to 3, default 2) |
| `tests/registers/run.sh` | `axi_regs` and `freq_output` unit tests, then the same tests on broken copies of the RTL, each of which must fail |
| `python3 model/convergence.py` | fixed-point filter against a double-precision filter |
| `tests/antenna/run.sh` | the antenna check on three small layouts (`tests/antenna/cases.py`): it must fail on a gate under a bare plate and on one whose diode joins only through Metal2, and pass on one whose diode joins on Metal1 |

Each flow stage saves a database under build/flow and runs again only when the content of
its inputs changes. Thread counts are pinned (8 through placement and for the post-route
repair and the ECO, 4 for the tree, routing, balancing, fill and views) so that runs
repeat exactly. On this machine the fifth layout of the repaired design took 2 minutes for
synthesis, 6 for placement and its repair, 11 for the tree, 83 for routing, 35 for the
balancing stage, 24 for the post-route stage, 8 for the clock-delay stage and 35 for the
ECO's first two stages (17 of them for its repair stage), and each `signoff` run about an
hour, most of it DRC (2,954 and 2,974 s; stage logs of the build). Built again from an
empty folder, with other runs beside some stages, it took 123 minutes for routing, 57 for
balancing, 38 for the post-route stage, 12 for the clock-delay stage, 37 for the diode
stage, 29, 26 and 16 for the ECO's three stages, and the antenna check about half an hour a
GDS; the two `signoff` runs at 282ebbc took about 90 minutes each, with DRC at 5,056 and
4,820 s. The block is flat, so there is no lower level and no flat-timing step of our own.

## Open items

- The repaired netlist fills 64.52% of the outline fixed at RTL freeze at the floorplan,
  against 53%, and 71.57% as placed. The floorplan check holds the die to the frozen
  outline and fails on the utilization, which tb/pending lists.
- The frequency words are specified only within the profile range of the interface
  document (Profiles), which limits all four variances and takes the measurement noise up
  to 10^3 tick^2. The filter meets its accuracy criterion over that range and misses it on
  some profiles outside it, where the covariance word or the deviation's limit of 8 ticks
  per interval loses precision (datapath document, Accuracy).
- At intervals 2 and 3 the port takes interleaved swaps at the classifier's rate while the
  pairs of up to 16 channels overlap, whatever the other channels hold, and more slowly
  when more overlap (intake and issue document, Record port). Interval 3, with its pool of
  26 entries, is synthesized but has no layout, so its timing is not known
  (runs/record_port_charge.rst).
- 22 of 30 mutants over all modules are caught, against 26 needed. Five of the eight
  survivors change no output by reasoning that is not a proof, one of them only holds a
  pool entry's clock gate open, and the other three are caught by the intake unit test but
  not by the locked bench (runs/mutant_survivors.rst). If that reasoning holds, no bench
  can catch more than 25 of this draw, so `mutants` is the one check that keeps both
  databases of the fifth layout from SIGNOFF PASS.
- The `clk` spread misses the project's aim of 0.30 ns in every database so far: 0.778 ns
  in the fifth layout's frozen database and 0.964 ns in its ECO, whose clock delays widen it.
- The ECO database meets hold at sign-off by 5 ps (`rec_data[53]` to
  `u_intake.port_channel[5]`, fast corner), against 0.05 ns in the ECO's own session,
  which loads both corners at once; sign-off counts input delays from each corner's own
  mean arrival (runs/sram_diodes.rst).
- 70 SRAM inputs and read-data registers have no diode or driver within 30 um, where the
  rows beside the pin edges are full; each has a diode of its own farther out, up to
  71.8 um, and the antenna checks of both GDS show no marker.
- Sign-off's `antenna` check reads an SRAM input only as the SRAM's LEF states it, without
  the macro's own wire, and counts no diode or driver by the metal that joins it. The
  project's antenna check of each final GDS (`make antenna_check`, `make eco_antenna_check`,
  run by `make signoff`) stands in for that, and has no row in tb/pending, since sign-off's
  check passes.
- Revision 2 has no layout and no sign-off: no metal-only ECO script exists yet.
- Not checked: layer density (sign-off leaves it out), the inside of the SRAM macros (black
  boxes in DRC and LVS), glitch power (the workload's activity comes from a run without cell
  delays).
