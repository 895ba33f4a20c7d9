# dcr_bank

`dcr_bank` is a 512-channel differential clock-recovery bank for a circuit-emulation gateway
that carries E1 and teleprotection circuits over packet networks. It takes RTP timestamp
records from the packet classifier, puts each channel's records back in sequence order, runs
one step of that channel's two-state Kalman filter (phase and frequency) and sends the
channel's clock synthesizer a 16.16 frequency word. It is one flat block on IHP SG13G2 at
118 MHz, with seven 512x32 two-port SRAMs.

![Routed design](runs/first_signoff.png)

The picture is the routed design of the first sign-off run (runs/first_signoff.rst). The six
SRAM strips line the north and south edges with `u_win_ram0` in the west column, records
enter on the west edge, frequency words leave on the east edge, and the AXI and scan pins
come in through the two south corridors.

**Status: not signed off.** The whole `signoff` run on the routed design ended in SIGNOFF
FAIL on four checks: setup timing, electrical (slew, clock fanout, port buffers), clock slew
and one antenna net. Each now stands in signoff/pending with its figure. Function,
equivalence, crossings, power, IR drop, LVS and DRC pass. The RTL is frozen at commit
35d403a. A scripted timing ECO on the routed database (runs/timing_eco.rst) then brought
setup to +0.148 ns and cleared the slew and antenna misses, and a whole sign-off run on its
result passed DRC, LVS, IR drop and every function and logic check. The clock tree's fanout
and slew and the port buffers need the next full pass.

## Targets and results

Figures are from the sign-off run of the frozen RTL (commit 35d403a, layout from the flow
scripts of commit 60eecda) unless a row says otherwise.

| Target | Specification | Result | Source |
|---|---|---|---|
| core clock setup, slow corner | 118 MHz (8.474 ns), WNS >= 0 | -1.89 ns routed; +0.148 ns after the timing ECO | runs/first_signoff.rst, runs/timing_eco.rst |
| AXI clock setup | 59 MHz, synchronous to `clk` | met | runs/first_signoff.rst |
| hold, every corner | >= 0 | met, worst +0.010 ns (fast) | runs/first_signoff.rst |
| uncertainty, OCV | 0.25 ns setup, 50 ps hold, 5% derate | in every SDC, checked by `sdc` | `signoff` |
| port budgets | records 3.4 ns, words 4.2 ns, AXI 7.6 ns | checked by `sdc`; port registers within 0.17 ns of the mean clock | runs/first_signoff.rst |
| throughput | >= 59.0 M records/s | 59.004 | bench, run `workload` |
| latency, record to frequency word | <= 24 cycles | 23 | bench, run `workload` |
| outline | 1.6:1, 53% of cells plus macros | die 2419.20 x 1512.00 um, 53.02% | runs/trial_placement.rst |
| corridors | >= 60 um | 141.04 um | `make check` |
| scan | 8 chains, one clock domain each, split between the domains for the shortest longest chain, balanced to one flop in a domain | 6 of 801 or 802 flops (clk), 2 of 581 or 582 (axi_clk), which is the best split | `make check` |
| static IR drop | 3% per rail | 0.12% (1.45 mV), 39.5 mW on the workload | runs/first_signoff.rst |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | checked by `routing` and `make check` | `signoff` |
| DRC, LVS | clean, no waiver | 0 DRC markers (main and extra rules), LVS clean | runs/first_signoff.rst |
| cells | about 30,000 (plan estimate) | 63,556 placed | runs/first_signoff.rst |
| coverage, mutants | 90%; 85% and 70% | pass | `signoff` |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `dcr_bank.sv` is the top |
| tb/ | the self-checking top-level testbench (`+test=NAME`, twelve runs) |
| model/ | bit-exact reference of the filter (`filter.py`), of the bank at its ports (`bank.py`), convergence test, Murphi models |
| tests/ | generated bench cases (`tests/cases`, from `tests/gen_cases.py`) and unit tests of the filter, intake and registers |
| constraints/ | SDC for the `func` and `shift` modes and for the flow |
| flow/ | ORFS synthesis settings and the project's own Tcl stages |
| scripts/ | floorplan and scan check, scan shift and four-state reset simulations, clock report, feed points, cell counts |
| signoff/ | sign-off configuration, locked limits, feed points and the pending list |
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
| `make finish` | adds timing repair, clock trees, routing and fill, and writes the database, netlist, DEF and GDS |
| `make views` | Liberty and SPEF for each corner, abstract LEF, netlist and SDC |
| `make signoff` | everything above, the clock report, the scan shift and four-state reset simulations, then the whole `signoff` run (hours) |
| `make signoff_eco` | after `make signoff`: the timing ECO on the routed database against that run's parasitics, then the whole `signoff` run on its result |
| `make check` | holds the placed design to the floorplan, pin, layer and scan targets |
| `make model` | runs the Murphi models (outside CI, about 5 minutes) |
| `python3 tests/filter/run_tests.py` | filter RTL against `model/filter.py` at intervals 1 to 3 |
| `python3 model/convergence.py` | fixed-point filter against a double-precision filter |

Each flow stage saves a database under build/flow and runs again only when the content of its
inputs changes. Thread counts are pinned (8 through placement, 4 from the clock tree on) so
that runs repeat exactly. The block is flat, so there is no lower level and no flat-timing
step of our own.

## Open items

- Setup at the slow corner, slew, clock fanout and slew, port buffers and one antenna net
  (signoff/pending, runs/first_signoff.rst). The timing ECO closes setup, slew and the antenna
  net, with DRC, LVS and IR drop clean on its result. Port buffers and a tree whose
  buffers drive at most 8 loads are in the flow scripts, tried through the clock tree only
  (runs/timing_eco.rst). The next full pass routes them, with hold repair that leaves
  setup-critical paths alone.
- Scan chains on `clk` hold 802 flops against about 700 (signoff/pending).
- The design is about twice the planned cell count (runs/trial_synthesis.rst).
- The kit-update ECO has not started.
