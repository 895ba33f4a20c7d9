# dcr_bank

`dcr_bank` is a 512-channel differential clock-recovery bank for a circuit-emulation gateway
that carries E1 and teleprotection circuits over packet networks. It takes RTP timestamp
records from the packet classifier, puts each channel's records back in sequence order, runs
one step of that channel's two-state Kalman filter (phase and frequency) and sends the
channel's clock synthesizer a 16.16 frequency word. It is one flat block on IHP SG13G2 at
118 MHz, with seven 512x32 two-port SRAMs.

![Placed design](runs/trial_placement.png)

The picture is the trial placement of commit 37816b1 (runs/trial_placement.rst). The six
SRAM strips line the north and south edges with `u_win_ram0` in the west column, records
enter on the west edge and frequency words leave on the east edge.

**Status: not signed off.** The design has been placed and timed with ideal clocks. The clock
tree, routing, GDS and a whole `signoff` run are the next work, and signoff/pending lists
every known miss.

## Targets and results

Figures are from commit 37816b1 unless the row says otherwise. "Placed" figures use ideal
clocks and placement parasitics, so they are estimates of what sign-off will read.

| Target | Specification | Result | Source |
|---|---|---|---|
| core clock, slow corner setup | 118 MHz (8.474 ns), WNS >= 0 | placed WNS +0.01 ns, TNS 0.00 | runs/trial_placement.rst |
| AXI clock | 59 MHz, synchronous | placed, met (worst 1.98 ns) | runs/trial_placement.rst |
| hold, fast corner | >= 0 | not yet measured after the tree | |
| throughput | >= 59.0 M records/s | 59.004 | `signoff --only bench`, run workload |
| latency, record to frequency word | <= 24 cycles | 23 | `signoff --only bench`, run workload |
| outline | 1.6:1, 53% of cells plus macros | die 2419.20 x 1512.00 um, 53.02% | runs/trial_placement.rst |
| corridors | >= 60 um | 141.04 um | `make check` |
| scan chains | 8, about 700 flops each | 6 x 802 (clk), 2 x 582 (axi_clk) | open, signoff/pending |
| static IR drop | 3% per rail | not yet measured | |
| cells | about 30,000 (plan estimate) | 60,004 placed | runs/trial_synthesis.rst |
| coverage | 90% lines and branches | passes | `signoff --only coverage` |
| mutants | 85% of 30, 70% of 20 more | passes | `signoff --only mutants` |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `dcr_bank.sv` is the top |
| tb/ | the self-checking top-level testbench (`+test=NAME`, twelve runs) |
| model/ | bit-exact reference of the filter (`filter.py`), of the bank at its ports (`bank.py`), convergence test, Murphi models |
| tests/ | generated bench cases (`tests/cases`, from `tests/gen_cases.py`) and unit tests of the filter, intake and registers |
| constraints/ | SDC for the `func` and `shift` modes and for the flow |
| flow/ | ORFS synthesis settings and the project's own Tcl stages |
| scripts/ | floorplan and scan check, scan shift and four-state reset simulations, clock report, cell counts |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, intake and datapath documents, design review |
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
| `make report` | adds timing repair and the placed timing report |
| `make check` | holds the placed design to the floorplan, pin, layer and scan targets |
| `make model` | runs the Murphi models (outside CI, about 5 minutes) |
| `python3 tests/filter/run_tests.py` | filter RTL against `model/filter.py` at intervals 1 to 3 |
| `python3 model/convergence.py` | fixed-point filter against a double-precision filter |

Each flow stage saves a database under build/flow and runs again only when the content of its
inputs changes. Runs use a fixed thread count (8) so that they repeat exactly.

## Open items

- Clock tree, routing, GDS and the whole `signoff` run.
- Scan chains on `clk` hold 802 flops against about 700 (signoff/pending).
- The design is about twice the planned cell count (runs/trial_synthesis.rst).
