# dcr_bank

`dcr_bank` is a 512-channel differential clock-recovery bank for a circuit-emulation gateway
that carries E1 and teleprotection circuits over packet networks. It takes RTP timestamp
records from the packet classifier, puts each channel's records back in sequence order, runs
one step of that channel's two-state Kalman filter (phase and frequency) and sends the
channel's clock synthesizer a 16.16 frequency word. It is one flat block on IHP SG13G2 at
118 MHz, with seven 512x32 two-port SRAMs.

![Routed design](runs/closure_pass.png)

The picture is the routed design of the second sign-off run (runs/closure_pass.rst). The six
SRAM strips line the north and south edges with `u_win_ram0` in the west column, records
enter on the west edge, frequency words leave on the east edge, and the AXI and scan pins
come in through the two south corridors.

**Status: not signed off.** The second whole `signoff` run (runs/closure_pass.rst, RTL
35d403a, flow fef7675) ended in SIGNOFF FAIL. Setup at the slow corner misses by 0.329 ns on 35
endpoints, 19 register clock pins see more than 150 ps of slew at the typical corner, and
two port nets break the antenna rule. Each stands in signoff/pending with its figure and
cause. Electrical (slew, capacitance, fanout, port buffers), hold, function, equivalence,
crossings, power, IR drop, LVS and DRC pass. The kit-update ECO has run once on this
database (runs/eco_first.rst) and is not signed off either.

## Targets and results

Figures are from the second sign-off run (runs/closure_pass.rst: frozen RTL 35d403a, flow
scripts of commit fef7675) unless a row says otherwise.

| Target | Specification | Result | Source |
|---|---|---|---|
| core clock setup, slow corner | 118 MHz (8.474 ns), WNS >= 0 | -0.329 ns, 35 endpoints (open) | runs/closure_pass.rst |
| AXI clock setup | 59 MHz, synchronous to `clk` | met, +0.53 ns | runs/closure_pass.rst |
| hold, every corner | >= 0 | met, worst +0.069 ns (fast) | runs/closure_pass.rst |
| uncertainty, OCV | 0.25 ns setup, 50 ps hold, 5% derate | in every SDC, checked by `sdc` | `signoff` |
| port budgets | records 3.4 ns, words 4.2 ns, AXI 7.6 ns | checked by `sdc`; port registers within 0.046 ns of the mean clock (slow) | runs/closure_pass.rst |
| clock pins | slew <= 150 ps at typical, fanout <= 8 | fanout met; 19 of 5,974 pins over, worst 324 ps (open) | runs/closure_pass.rst |
| throughput | >= 59.0 M records/s | 59.004 | bench, run `workload` |
| latency, record to frequency word | <= 24 cycles | 23 | bench, run `workload` |
| outline | 1.6:1, 53% of cells plus macros | die 2419.20 x 1512.00 um (3,657,830 um2, 1.600), 53.02% | `make check` |
| corridors | >= 60 um | 141.04 um | `make check` |
| scan | 8 chains, one clock domain each, split between the domains for the shortest longest chain, balanced to one flop in a domain | 6 of 801 or 802 flops (clk), 2 of 581 or 582 (axi_clk), which is the best split | `make check` |
| static IR drop | 3% per rail | 0.13% worst rail, 47.5 mW on the workload | runs/closure_pass.rst |
| antenna | ratio <= 200 | 2 port nets over (open) | runs/closure_pass.rst |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | checked by `routing` and `make check` | `signoff` |
| DRC, LVS | clean, no waiver | 0 DRC markers (main and extra rules), LVS clean | runs/closure_pass.rst |
| cells | at most 128,000 placed (the plan's 30,000 was corrected at RTL freeze from the trial netlist) | 66,834 placed | runs/closure_pass.rst |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | pass; 28 of 30 and 19 of 20 | `signoff` |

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
| `make finish` | adds timing repair, clock trees, routing, the post-route repair and fill, and writes the database, netlist, DEF and GDS |
| `make views` | Liberty and SPEF for each corner, abstract LEF, netlist and SDC |
| `make signoff` | everything above, the clock report, the scan shift and four-state reset simulations, then the whole `signoff` run (hours) |
| `make kit` | derives the updated kit of the kit-update ECO into build/kit |
| `make check` | holds the placed design to the floorplan, pin, layer and scan targets |
| `make model` | runs the Murphi models (outside CI, about 5 minutes) |
| `python3 tests/filter/run_tests.py` | filter RTL against `model/filter.py` at intervals 1 to 3 |
| `python3 model/convergence.py` | fixed-point filter against a double-precision filter |

Each flow stage saves a database under build/flow and runs again only when the content of its
inputs changes. Thread counts are pinned (8 through placement, 4 from the clock tree on) so
that runs repeat exactly. The block is flat, so there is no lower level and no flat-timing
step of our own.

## Open items

- Setup at the slow corner (-0.329 ns), clock-pin slew on 19 pins and two antenna port nets
  (signoff/pending, runs/closure_pass.rst). The setup miss sits behind chains of rebuffer
  cells that setup repair on global routes leaves, and the next change removes them in the
  route stage.
- The `clk` spread is 0.406 ns at the slow corner against an aim of 0.30 ns.
- The three surviving mutants change no output, so they have no test (runs/mutant_survivors.rst).
- The kit-update ECO (runs/eco_first.rst). On the updated kit the stage replaced all 185
  banned instances and changed 1.01% of the cells, and `scripts/check_eco.tcl` passed on its
  result. Sign-off, run on part of its checks, passed frozen, electrical, placement, routing
  and parasitics, and failed setup (-0.435 ns), clock slew and the same two antenna nets as
  the frozen design (signoff/pending). The stage is not yet included by the Makefile, and
  the ECO database has had no whole sign-off run.
