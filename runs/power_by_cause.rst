Workload power by cause, release 1.0
====================================

This record splits the power that the two 1.0 databases draw on the testbench's workload
by cause: the parts of the clock network, the registers behind a clock gate and the
free-running ones by unit and clock domain, the hold cells, the other logic by the unit
that it feeds, and the SRAMs. It is where the 1.1 power work starts from. The power of
each instance is sign-off's own (typical corner, ``func`` mode, the whole
``+test=workload`` run), read from the per-instance table of the release runs of commit
69d480e (Release 1.0.1, Release runs), whose figures equal those of release 1.0. Every
instance lands in exactly one row, so the rows add up to sign-off's total, 49.219 mW for
the frozen database and 50.145 mW for the ECO.

Runs
----

``scripts/power_by_cause.tcl`` was run on each final database with the ``power/instances.tsv``
of its release run, and ``scripts/hold_by_cause.tcl`` on each database with the instance
classes that the first script wrote and the release run's SPEF of the slow and fast
corners. The ECO was timed with the updated kit's Liberty (``KIT_DIR=build/kit``). Both
databases are those of release 1.0, with the SHA-256 that the release runs' reports list
as their inputs. Each power run took about 40 s and each hold run about 3.5 minutes, at 4
threads. The frozen design's run, with the defaults spelled out::

   DATABASE=build/flow/final/dcr_bank.odb \
   INSTANCES=build/signoff/dcr_bank/power/instances.tsv \
   OUTPUT=build/power_by_cause/dcr_bank.rst \
   openroad -no_init -no_splash -threads 4 -exit scripts/power_by_cause.tcl

   DATABASE=build/flow/final/dcr_bank.odb \
   CLASSES=build/power_by_cause/dcr_bank.classes.tsv \
   PARASITICS=build/signoff/dcr_bank/parasitics \
   OUTPUT=build/power_by_cause/dcr_bank_hold.rst \
   openroad -no_init -no_splash -threads 4 -exit scripts/hold_by_cause.tcl

The power script writes the table (``.rst``), a CSV of its rows and the class of every
instance (``.classes.tsv``) beside it. The hold script writes its table, a CSV and the
figures of every hold cell (``.cells.tsv``). The ECO's runs set ``DATABASE`` to
build/eco/final/dcr_bank.odb and take the ECO run's ``instances.tsv``, class file and
parasitics in the same way.

How cells are classed
---------------------

The clock network is traced from each clock port through buffers, inverters and clock
gates to the register and SRAM clock pins. The level of a tree buffer counts the tree
buffers from the port, itself included, so the buffer on the ``clk`` port's net is level 1.
The ``axi_clk`` delay chain, the leaf-balancing buffers and the ECO's clock buffers are
told apart by the names that their stages give them. They add no level, so the
``axi_clk`` tree's level 1 comes after its 13-buffer chain. A clock buffer whose output
reaches nothing is a dummy load, and one that reaches only SRAM clock pins is an SRAM tap.
The only other cells on clock nets are antenna diodes.

A register is behind a clock gate when a gate lies between it and its clock port. Its unit
is its top-level instance, with the filter split into its sub-units and the seven SRAM
wrappers' capture registers and the two reset synchronizers grouped. A hold cell is on a
scan stitch when everything that it reaches through logic is a scan-data input, and
functional when none of it is. Each of the 71 cells that reach both drives a net that
feeds a scan-data input and a functional input.

Every other cell with an output goes to the unit of the endpoint nearest to it along a
forward walk through logic, where an endpoint is a register, SRAM or clock-gate input or
an output port. Where endpoints of several units are equally near, the unit that the most
shortest paths reach is taken, and on equal counts the one that sorts first. Of the frozen
design's 46,428 logic cells, 45,849 reach a single unit first, 430 were decided by the path
count and 149 by the sort order.

The group totals come out exactly as sign-off's own split of the same runs:

====================================  ==================  ================  ===============  =============
Part                                  Frozen, this table  Frozen, sign-off  ECO, this table  ECO, sign-off
====================================  ==================  ================  ===============  =============
clock network                         24.457 mW           24.457 mW         25.002 mW        25.002 mW
registers                             13.482 mW           13.482 mW         13.517 mW        13.517 mW
hold cells, other logic, ports, ties  7.109 mW            7.109 mW          7.454 mW         7.454 mW
SRAMs                                 4.171 mW            4.171 mW          4.172 mW         4.172 mW
total                                 49.219 mW           49.219 mW         50.145 mW        50.145 mW
====================================  ==================  ================  ===============  =============

Frozen database
---------------

=====================================================  ======  ===========  ============  ==========  ========  =======
Class                                                  Cells   Internal mW  Switching mW  Leakage mW  Total mW  Share
=====================================================  ======  ===========  ============  ==========  ========  =======
**Clock network**
axi_clk delay chain (axi_clock_delay_*)                13      0.028        0.012         0.0000      0.039     0.08%
axi_clk tree, level 1                                  2       0.017        0.006         0.0000      0.023     0.05%
axi_clk tree, level 2                                  3       0.026        0.017         0.0000      0.043     0.09%
axi_clk tree, level 3                                  8       0.069        0.032         0.0000      0.101     0.20%
axi_clk tree, level 4                                  10      0.085        0.021         0.0000      0.107     0.22%
axi_clk tree, level 5                                  1       0.009        0.004         0.0000      0.013     0.03%
axi_clk tree, level 6                                  2       0.017        0.011         0.0000      0.028     0.06%
axi_clk tree, level 7                                  4       0.034        0.016         0.0000      0.050     0.10%
axi_clk tree, level 8                                  8       0.069        0.029         0.0000      0.098     0.20%
axi_clk tree, level 9                                  16      0.138        0.063         0.0000      0.200     0.41%
axi_clk tree, level 10                                 32      0.274        0.096         0.0000      0.370     0.75%
axi_clk tree behind clock gates, level 4               16      0.000        0.000         0.0000      0.000     0.00%
axi_clk tree behind clock gates, level 5               56      0.001        0.000         0.0001      0.001     0.00%
axi_clk tree behind clock gates, level 6               96      0.002        0.001         0.0002      0.003     0.01%
axi_clk tree behind clock gates, level 7               192     0.003        0.002         0.0003      0.005     0.01%
axi_clk dummy loads                                    11      0.002        0.000         0.0000      0.002     0.00%
axi_clk clock gates                                    40      0.036        0.000         0.0000      0.036     0.07%
clk tree, level 1                                      1       0.017        0.028         0.0000      0.045     0.09%
clk tree, level 2                                      2       0.034        0.014         0.0000      0.048     0.10%
clk tree, level 3                                      3       0.052        0.021         0.0000      0.073     0.15%
clk tree, level 4                                      3       0.052        0.021         0.0000      0.072     0.15%
clk tree, level 5                                      3       0.052        0.022         0.0000      0.074     0.15%
clk tree, level 6                                      5       0.086        0.027         0.0000      0.113     0.23%
clk tree, level 7                                      5       0.086        0.041         0.0000      0.127     0.26%
clk tree, level 8                                      7       0.121        0.075         0.0000      0.196     0.40%
clk tree, level 9                                      10      0.172        0.084         0.0000      0.256     0.52%
clk tree, level 10                                     11      0.189        0.081         0.0000      0.270     0.55%
clk tree, level 11                                     14      0.242        0.154         0.0000      0.396     0.80%
clk tree, level 12                                     16      0.277        0.219         0.0000      0.496     1.01%
clk tree, level 13                                     21      0.360        0.170         0.0000      0.529     1.08%
clk tree, level 14                                     21      0.361        0.154         0.0000      0.515     1.05%
clk tree, level 15                                     13      0.223        0.080         0.0000      0.303     0.62%
clk tree, level 16                                     13      0.223        0.082         0.0000      0.304     0.62%
clk tree, level 17                                     10      0.172        0.077         0.0000      0.249     0.51%
clk tree, level 18                                     18      0.310        0.153         0.0000      0.463     0.94%
clk tree, level 19                                     34      0.603        0.888         0.0000      1.491     3.03%
clk tree, level 20                                     154     2.602        0.287         0.0002      2.890     5.87%
clk tree behind clock gates, level 9                   2       0.009        0.004         0.0000      0.014     0.03%
clk tree behind clock gates, level 10                  7       0.043        0.019         0.0000      0.062     0.13%
clk tree behind clock gates, level 11                  11      0.072        0.038         0.0000      0.110     0.22%
clk tree behind clock gates, level 12                  25      0.158        0.077         0.0000      0.235     0.48%
clk tree behind clock gates, level 13                  45      0.302        0.141         0.0001      0.443     0.90%
clk tree behind clock gates, level 14                  111     0.653        0.304         0.0002      0.957     1.94%
clk tree behind clock gates, level 15                  248     1.377        0.707         0.0004      2.084     4.23%
clk tree behind clock gates, level 16                  447     1.821        0.439         0.0007      2.261     4.59%
clk tree behind clock gates, level 17                  406     1.369        0.209         0.0006      1.578     3.21%
clk tree behind clock gates, level 18                  192     0.442        0.045         0.0003      0.487     0.99%
clk leaf balancing buffers (clock_balance_*)           1877    3.179        2.133         0.0007      5.312     10.79%
clk dummy loads                                        300     0.498        0.000         0.0001      0.498     1.01%
clk clock gates                                        91      0.289        0.050         0.0000      0.339     0.69%
SRAM clock taps                                        7       0.030        0.015         0.0000      0.045     0.09%
antenna diodes on clock nets                           4       -0.000       0.000         0.0000      0.000     0.00%
Clock network, total                                   4647    17.283       7.169         0.0043      24.457    49.69%
**Registers**
axi_clk, free-running, reset synchronizers             2       0.005        0.000         0.0000      0.005     0.01%
axi_clk, free-running, u_axi_regs                      137     0.343        0.001         0.0001      0.344     0.70%
axi_clk, behind a clock gate, u_axi_regs               1024    0.012        0.000         0.0007      0.013     0.03%
clk, free-running, reset synchronizers                 2       0.010        0.000         0.0000      0.010     0.02%
clk, free-running, SRAM wrappers                       224     1.132        0.040         0.0002      1.172     2.38%
clk, free-running, u_filter                            16      0.118        0.044         0.0000      0.162     0.33%
clk, free-running, u_filter.u_deviation                6       0.031        0.002         0.0000      0.032     0.07%
clk, free-running, u_filter.u_prediction               5       0.028        0.004         0.0000      0.032     0.07%
clk, free-running, u_filter.u_record                   6       0.029        0.002         0.0000      0.031     0.06%
clk, free-running, u_filter.u_timestamp                3       0.016        0.001         0.0000      0.017     0.03%
clk, free-running, u_filter.u_update                   60      0.312        0.026         0.0000      0.338     0.69%
clk, free-running, u_freq_output                       1       0.007        0.001         0.0000      0.008     0.02%
clk, free-running, u_intake                            53      0.298        0.008         0.0000      0.307     0.62%
clk, free-running, u_issue                             552     2.790        0.072         0.0004      2.862     5.82%
clk, behind a clock gate, u_filter                     161     0.307        0.052         0.0001      0.360     0.73%
clk, behind a clock gate, u_filter.u_deviation         192     0.148        0.003         0.0001      0.151     0.31%
clk, behind a clock gate, u_filter.u_init_align        11      0.016        0.000         0.0000      0.016     0.03%
clk, behind a clock gate, u_filter.u_innovation        166     0.363        0.035         0.0001      0.398     0.81%
clk, behind a clock gate, u_filter.u_noise             24      0.036        0.001         0.0000      0.038     0.08%
clk, behind a clock gate, u_filter.u_prediction        633     1.105        0.060         0.0004      1.166     2.37%
clk, behind a clock gate, u_filter.u_reciprocal        70      0.156        0.021         0.0001      0.178     0.36%
clk, behind a clock gate, u_filter.u_record            328     0.152        0.000         0.0002      0.153     0.31%
clk, behind a clock gate, u_filter.u_timestamp         42      0.063        0.003         0.0000      0.066     0.13%
clk, behind a clock gate, u_filter.u_update            1838    3.715        0.270         0.0013      3.987     8.10%
clk, behind a clock gate, u_freq_output                41      0.086        0.006         0.0000      0.091     0.19%
clk, behind a clock gate, u_intake                     341     1.293        0.143         0.0002      1.436     2.92%
clk, behind a clock gate, u_issue                      42      0.100        0.008         0.0000      0.108     0.22%
Registers, total                                       5980    12.675       0.803         0.0041      13.482    27.39%
**Hold cells**
scan stitch                                            1427    0.177        0.037         0.0006      0.215     0.44%
scan stitch and functional                             71      0.015        0.008         0.0000      0.022     0.05%
functional, SRAM wrappers                              88      0.029        0.010         0.0000      0.039     0.08%
functional, u_axi_regs                                 59      0.000        0.000         0.0000      0.000     0.00%
functional, u_filter                                   26      0.007        0.001         0.0000      0.008     0.02%
functional, u_filter.u_init_align                      5       0.000        0.000         0.0000      0.000     0.00%
functional, u_filter.u_innovation                      3       0.001        0.000         0.0000      0.001     0.00%
functional, u_filter.u_noise                           5       0.001        0.000         0.0000      0.001     0.00%
functional, u_filter.u_prediction                      28      0.002        0.000         0.0000      0.003     0.01%
functional, u_filter.u_timestamp                       16      0.005        0.001         0.0000      0.007     0.01%
functional, u_filter.u_update                          90      0.027        0.006         0.0000      0.033     0.07%
functional, u_freq_output                              1       0.000        0.000         0.0000      0.000     0.00%
functional, u_intake                                   76      0.020        0.006         0.0000      0.026     0.05%
functional, u_issue                                    7       0.001        0.000         0.0000      0.001     0.00%
Hold cells, total                                      1902    0.284        0.071         0.0008      0.356     0.72%
**Other logic, by the unit that it reaches first**
output ports                                           5       0.002        0.004         0.0000      0.005     0.01%
SRAM wrappers                                          465     0.071        0.217         0.0001      0.288     0.59%
u_axi_regs                                             5247    0.003        0.007         0.0006      0.011     0.02%
u_filter                                               1662    0.070        0.283         0.0002      0.354     0.72%
u_filter.u_deviation                                   123     0.011        0.052         0.0000      0.063     0.13%
u_filter.u_init_align                                  3       0.000        0.000         0.0000      0.000     0.00%
u_filter.u_innovation                                  3360    0.098        0.175         0.0004      0.273     0.55%
u_filter.u_noise                                       870     0.033        0.071         0.0001      0.103     0.21%
u_filter.u_prediction                                  8000    0.234        0.435         0.0010      0.671     1.36%
u_filter.u_reciprocal                                  2874    0.129        0.236         0.0003      0.365     0.74%
u_filter.u_record                                      151     0.009        0.053         0.0000      0.061     0.12%
u_filter.u_timestamp                                   20      0.002        0.008         0.0000      0.010     0.02%
u_filter.u_update                                      17331   1.250        2.488         0.0021      3.741     7.60%
u_freq_output                                          62      0.004        0.006         0.0000      0.011     0.02%
u_intake                                               1266    0.106        0.259         0.0002      0.365     0.74%
u_issue                                                4989    0.127        0.274         0.0006      0.402     0.82%
Other logic, by the unit that it reaches first, total  46428   2.150        4.569         0.0056      6.724     13.66%
**SRAMs**
SRAM macros                                            7       4.163        0.006         0.0022      4.171     8.48%
SRAMs, total                                           7       4.163        0.006         0.0022      4.171     8.48%
**Ports, antennas, ties and fill**
input port buffers                                     123     0.004        0.005         0.0000      0.009     0.02%
output port buffers                                    92      0.005        0.015         0.0000      0.020     0.04%
antenna diodes                                         172     -0.000       0.000         0.0000      0.000     0.00%
tie cells                                              7711    0.000        0.000         0.0004      0.000     0.00%
fill cells                                             108707  0.000        0.000         0.0000      0.000     0.00%
Ports, antennas, ties and fill, total                  116805  0.009        0.020         0.0005      0.029     0.06%
**All instances**                                      175769  36.564       12.638        0.0175      49.219    100.00%
=====================================================  ======  ===========  ============  ==========  ========  =======

ECO database
------------

=====================================================  ======  ===========  ============  ==========  ========  =======
Class                                                  Cells   Internal mW  Switching mW  Leakage mW  Total mW  Share
=====================================================  ======  ===========  ============  ==========  ========  =======
**Clock network**
axi_clk delay chain (axi_clock_delay_*)                13      0.028        0.012         0.0000      0.040     0.08%
axi_clk tree, level 1                                  2       0.017        0.007         0.0000      0.024     0.05%
axi_clk tree, level 2                                  3       0.026        0.018         0.0000      0.044     0.09%
axi_clk tree, level 3                                  8       0.069        0.033         0.0000      0.102     0.20%
axi_clk tree, level 4                                  10      0.085        0.022         0.0000      0.108     0.22%
axi_clk tree, level 5                                  1       0.009        0.004         0.0000      0.013     0.03%
axi_clk tree, level 6                                  2       0.017        0.011         0.0000      0.028     0.06%
axi_clk tree, level 7                                  4       0.034        0.017         0.0000      0.051     0.10%
axi_clk tree, level 8                                  8       0.069        0.030         0.0000      0.098     0.20%
axi_clk tree, level 9                                  16      0.138        0.064         0.0000      0.202     0.40%
axi_clk tree, level 10                                 32      0.274        0.103         0.0000      0.378     0.75%
axi_clk tree behind clock gates, level 4               16      0.000        0.000         0.0000      0.000     0.00%
axi_clk tree behind clock gates, level 5               56      0.001        0.000         0.0001      0.001     0.00%
axi_clk tree behind clock gates, level 6               96      0.002        0.001         0.0002      0.003     0.01%
axi_clk tree behind clock gates, level 7               192     0.003        0.002         0.0003      0.006     0.01%
axi_clk dummy loads                                    11      0.002        0.000         0.0000      0.002     0.00%
axi_clk clock gates                                    40      0.036        0.000         0.0000      0.036     0.07%
clk tree, level 1                                      1       0.017        0.031         0.0000      0.049     0.10%
clk tree, level 2                                      2       0.034        0.015         0.0000      0.049     0.10%
clk tree, level 3                                      3       0.052        0.023         0.0000      0.075     0.15%
clk tree, level 4                                      3       0.052        0.022         0.0000      0.074     0.15%
clk tree, level 5                                      3       0.052        0.023         0.0000      0.075     0.15%
clk tree, level 6                                      5       0.086        0.029         0.0000      0.115     0.23%
clk tree, level 7                                      5       0.086        0.044         0.0000      0.130     0.26%
clk tree, level 8                                      7       0.121        0.081         0.0000      0.202     0.40%
clk tree, level 9                                      10      0.172        0.089         0.0000      0.260     0.52%
clk tree, level 10                                     11      0.189        0.086         0.0000      0.275     0.55%
clk tree, level 11                                     14      0.242        0.166         0.0000      0.408     0.81%
clk tree, level 12                                     16      0.278        0.236         0.0000      0.514     1.03%
clk tree, level 13                                     21      0.360        0.180         0.0000      0.540     1.08%
clk tree, level 14                                     21      0.361        0.171         0.0000      0.532     1.06%
clk tree, level 15                                     13      0.223        0.084         0.0000      0.307     0.61%
clk tree, level 16                                     13      0.223        0.086         0.0000      0.309     0.62%
clk tree, level 17                                     10      0.172        0.080         0.0000      0.252     0.50%
clk tree, level 18                                     18      0.310        0.160         0.0000      0.470     0.94%
clk tree, level 19                                     34      0.605        0.936         0.0000      1.541     3.07%
clk tree, level 20                                     154     2.602        0.295         0.0002      2.897     5.78%
clk tree behind clock gates, level 9                   2       0.009        0.005         0.0000      0.014     0.03%
clk tree behind clock gates, level 10                  7       0.043        0.020         0.0000      0.063     0.13%
clk tree behind clock gates, level 11                  11      0.072        0.040         0.0000      0.112     0.22%
clk tree behind clock gates, level 12                  25      0.158        0.080         0.0000      0.238     0.48%
clk tree behind clock gates, level 13                  45      0.302        0.145         0.0001      0.447     0.89%
clk tree behind clock gates, level 14                  111     0.653        0.313         0.0002      0.967     1.93%
clk tree behind clock gates, level 15                  248     1.378        0.748         0.0004      2.126     4.24%
clk tree behind clock gates, level 16                  447     1.821        0.454         0.0007      2.276     4.54%
clk tree behind clock gates, level 17                  406     1.369        0.219         0.0006      1.589     3.17%
clk tree behind clock gates, level 18                  192     0.442        0.048         0.0003      0.490     0.98%
clk leaf balancing buffers (clock_balance_*)           1877    3.192        2.241         0.0007      5.433     10.84%
clk ECO clock buffers (eco_*)                          33      0.107        0.047         0.0000      0.153     0.31%
clk dummy loads                                        300     0.498        0.000         0.0001      0.498     0.99%
clk clock gates                                        91      0.289        0.051         0.0000      0.340     0.68%
SRAM clock taps                                        7       0.030        0.016         0.0000      0.045     0.09%
antenna diodes on clock nets                           5       -0.000       0.000         0.0000      0.000     0.00%
Clock network, total                                   4681    17.410       7.588         0.0043      25.002    49.86%
**Registers**
axi_clk, free-running, reset synchronizers             2       0.005        0.000         0.0000      0.005     0.01%
axi_clk, free-running, u_axi_regs                      137     0.343        0.001         0.0001      0.344     0.69%
axi_clk, behind a clock gate, u_axi_regs               1024    0.012        0.000         0.0007      0.013     0.03%
clk, free-running, reset synchronizers                 2       0.010        0.000         0.0000      0.010     0.02%
clk, free-running, SRAM wrappers                       224     1.131        0.044         0.0002      1.175     2.34%
clk, free-running, u_filter                            16      0.118        0.049         0.0000      0.167     0.33%
clk, free-running, u_filter.u_deviation                6       0.031        0.002         0.0000      0.032     0.06%
clk, free-running, u_filter.u_prediction               5       0.028        0.004         0.0000      0.033     0.07%
clk, free-running, u_filter.u_record                   6       0.029        0.002         0.0000      0.031     0.06%
clk, free-running, u_filter.u_timestamp                3       0.016        0.001         0.0000      0.017     0.03%
clk, free-running, u_filter.u_update                   60      0.312        0.028         0.0000      0.339     0.68%
clk, free-running, u_freq_output                       1       0.007        0.001         0.0000      0.008     0.02%
clk, free-running, u_intake                            53      0.298        0.009         0.0000      0.307     0.61%
clk, free-running, u_issue                             552     2.790        0.073         0.0004      2.863     5.71%
clk, behind a clock gate, u_filter                     161     0.307        0.055         0.0001      0.362     0.72%
clk, behind a clock gate, u_filter.u_deviation         192     0.148        0.003         0.0001      0.151     0.30%
clk, behind a clock gate, u_filter.u_init_align        11      0.016        0.000         0.0000      0.016     0.03%
clk, behind a clock gate, u_filter.u_innovation        166     0.363        0.037         0.0001      0.400     0.80%
clk, behind a clock gate, u_filter.u_noise             24      0.036        0.001         0.0000      0.038     0.08%
clk, behind a clock gate, u_filter.u_prediction        633     1.105        0.064         0.0004      1.169     2.33%
clk, behind a clock gate, u_filter.u_reciprocal        70      0.156        0.023         0.0001      0.179     0.36%
clk, behind a clock gate, u_filter.u_record            328     0.152        0.000         0.0002      0.153     0.31%
clk, behind a clock gate, u_filter.u_timestamp         42      0.063        0.003         0.0000      0.066     0.13%
clk, behind a clock gate, u_filter.u_update            1838    3.714        0.287         0.0013      4.003     7.98%
clk, behind a clock gate, u_freq_output                41      0.086        0.006         0.0000      0.092     0.18%
clk, behind a clock gate, u_intake                     341     1.293        0.141         0.0002      1.434     2.86%
clk, behind a clock gate, u_issue                      42      0.100        0.009         0.0000      0.109     0.22%
Registers, total                                       5980    12.671       0.842         0.0041      13.517    26.96%
**Hold cells**
scan stitch                                            1427    0.177        0.039         0.0006      0.217     0.43%
scan stitch and functional                             71      0.015        0.008         0.0000      0.023     0.05%
functional, SRAM wrappers                              88      0.029        0.011         0.0000      0.040     0.08%
functional, u_axi_regs                                 59      0.000        0.000         0.0000      0.000     0.00%
functional, u_filter                                   26      0.007        0.001         0.0000      0.008     0.02%
functional, u_filter.u_init_align                      5       0.000        0.000         0.0000      0.000     0.00%
functional, u_filter.u_innovation                      3       0.001        0.000         0.0000      0.001     0.00%
functional, u_filter.u_noise                           5       0.001        0.000         0.0000      0.001     0.00%
functional, u_filter.u_prediction                      28      0.002        0.000         0.0000      0.003     0.01%
functional, u_filter.u_timestamp                       16      0.005        0.001         0.0000      0.007     0.01%
functional, u_filter.u_update                          90      0.027        0.007         0.0000      0.033     0.07%
functional, u_freq_output                              1       0.000        0.000         0.0000      0.000     0.00%
functional, u_intake                                   76      0.020        0.006         0.0000      0.026     0.05%
functional, u_issue                                    7       0.001        0.000         0.0000      0.001     0.00%
Hold cells, total                                      1902    0.284        0.075         0.0008      0.360     0.72%
**Other logic, by the unit that it reaches first**
output ports                                           7       0.002        0.004         0.0000      0.006     0.01%
SRAM wrappers                                          485     0.077        0.248         0.0001      0.325     0.65%
u_axi_regs                                             5261    0.003        0.008         0.0006      0.012     0.02%
u_filter                                               1667    0.075        0.309         0.0002      0.383     0.76%
u_filter.u_deviation                                   123     0.011        0.055         0.0000      0.066     0.13%
u_filter.u_init_align                                  3       0.000        0.000         0.0000      0.000     0.00%
u_filter.u_innovation                                  3360    0.098        0.183         0.0004      0.282     0.56%
u_filter.u_noise                                       871     0.033        0.075         0.0001      0.108     0.21%
u_filter.u_prediction                                  8025    0.237        0.457         0.0010      0.695     1.39%
u_filter.u_reciprocal                                  2897    0.130        0.245         0.0003      0.376     0.75%
u_filter.u_record                                      151     0.009        0.056         0.0000      0.064     0.13%
u_filter.u_timestamp                                   20      0.002        0.009         0.0000      0.010     0.02%
u_filter.u_update                                      17406   1.264        2.624         0.0021      3.891     7.76%
u_freq_output                                          62      0.004        0.007         0.0000      0.011     0.02%
u_intake                                               1285    0.112        0.289         0.0002      0.401     0.80%
u_issue                                                5069    0.136        0.298         0.0006      0.434     0.87%
Other logic, by the unit that it reaches first, total  46692   2.192        4.866         0.0057      7.064     14.09%
**SRAMs**
SRAM macros                                            7       4.163        0.007         0.0022      4.172     8.32%
SRAMs, total                                           7       4.163        0.007         0.0022      4.172     8.32%
**Ports, antennas, ties and fill**
input port buffers                                     123     0.004        0.005         0.0000      0.009     0.02%
output port buffers                                    92      0.005        0.016         0.0000      0.020     0.04%
antenna diodes                                         184     -0.000       0.000         0.0000      0.000     0.00%
tie cells                                              7711    0.000        0.000         0.0004      0.000     0.00%
fill cells                                             108592  0.000        0.000         0.0000      0.000     0.00%
Ports, antennas, ties and fill, total                  116702  0.009        0.021         0.0005      0.030     0.06%
**All instances**                                      175964  36.729       13.398        0.0176      50.145    100.00%
=====================================================  ======  ===========  ============  ==========  ========  =======

What the table shows
--------------------

Half of the power is in the clock network (24.46 of 49.22 mW), and nearly all of that is
in ``clk``. The tree ahead of the gates draws 8.91 mW in 364 buffers, all of them buf_16,
and 2.16 mW of it is in the tree builder's 89 delay buffers. The subtrees that the tree
builder hung behind the 91 ``clk`` gates draw 8.23 mW in 1,494 buf_16, nearly as much as
the common tree. The leaf-balancing stage added 1,877 buffers that draw 5.31 mW (10.8% of
the block), more than any other single row of the table, and the 300 dummy loads draw
0.50 mW. The 40 ``axi_clk`` gates of the noise profiles keep their 360 subtree buffers
almost still (0.010 mW), since the profiles are rarely written.

Clock buffers of the frozen database by the name that their stage gave them:

=======  =======================  ==================  ====================================================================  =====  ========
Domain   Part                     Name                Masters                                                               Cells  Total mW
=======  =======================  ==================  ====================================================================  =====  ========
axi_clk  tree                     clkbuf*             buf_16 66                                                             66     0.805
axi_clk  tree                     clkbuf_leaf*        buf_16 10                                                             10     0.120
axi_clk  tree                     clkbuf_regs*        buf_16 1                                                              1      0.010
axi_clk  tree                     delaybuf*           buf_16 9                                                              9      0.098
axi_clk  delay chain              axi_clock_delay*    buf_4 13                                                              13     0.039
axi_clk  dummy loads              clkload*            inv_1 11                                                              11     0.002
axi_clk  tree behind clock gates  clkbuf*             buf_16 360                                                            360    0.010
clk      tree                     clkbuf*             buf_16 96                                                             96     3.190
clk      tree                     clkbuf_leaf*        buf_16 177                                                            177    3.500
clk      tree                     clkbuf_regs*        buf_16 1                                                              1      0.020
clk      tree                     delaybuf*           buf_16 89                                                             89     2.156
clk      tree                     wire*               buf_16 1                                                              1      0.045
clk      dummy loads              clkload*            buf_1 4, buf_8 24, buf_16 22, inv_1 156, inv_2 31, inv_4 59, inv_8 4  300    0.498
clk      leaf balancing           clock_balance*      buf_4 1869, buf_16 8                                                  1877   5.312
clk      SRAM taps                sram_clock_buffer*  buf_4 7                                                               7      0.045
clk      tree behind clock gates  clkbuf*             buf_16 1394                                                           1394   7.715
clk      tree behind clock gates  clkbuf_leaf*        buf_16 100                                                            100    0.515
=======  =======================  ==================  ====================================================================  =====  ========

The registers draw 13.48 mW. The 3,889 ``clk`` registers behind gates draw 8.15 mW, and
the 928 free-running ones 4.97 mW, about 5.4 uW each against 2.1 uW for a gated one.
With the 139 free-running ``axi_clk`` registers that makes 1,067 free-running registers
drawing 5.33 mW, and their share of the cells that drive their clock pins adds 1.95 mW.
They are the candidates for new clock gates. The largest banks are the issue pool's
entries, the issue history's channels and the seven SRAM wrappers' capture registers. The
share of a clock driver is its power split evenly between the clock pins on its net, so it
is an estimate of what a gate above that driver could save.

The 16 largest free-running banks of the frozen database (the script lists all 96):

=======  ==============================================================  =========  ============  =====================  ======
Domain   Bank                                                            Registers  Registers mW  Clock driver share mW  Sum mW
=======  ==============================================================  =========  ============  =====================  ======
clk      u_issue.entry[*][*]                                             300        1.531         0.475                  2.007
clk      u_issue.history_channel[*]                                      153        0.749         0.224                  0.973
clk      u_cov_ram0.read_data[*]                                         32         0.176         0.058                  0.234
clk      u_win_ram0.read_data[*]                                         32         0.167         0.060                  0.227
clk      u_freq_ram.read_data[*]                                         32         0.168         0.058                  0.226
clk      u_cov_ram1.read_data[*]                                         32         0.164         0.060                  0.224
clk      u_ctx_ram.read_data[*]                                          32         0.166         0.058                  0.224
clk      u_win_ram1.read_data[*]                                         32         0.165         0.059                  0.224
clk      u_phase_ram.read_data[*]                                        32         0.167         0.055                  0.223
clk      u_filter.valid_pipe[*]                                          16         0.162         0.039                  0.201
clk      u_issue.held_lane_gap[*]                                        30         0.157         0.041                  0.199
clk      u_issue.held_timestamp[*]                                       20         0.138         0.034                  0.172
axi_clk  u_axi_regs.s_axi_rdata[*]                                       32         0.081         0.084                  0.165
axi_clk  u_axi_regs.write_data[*]                                        32         0.081         0.079                  0.160
axi_clk  u_axi_regs.chan_wdata[*]                                        23         0.058         0.054                  0.112
clk      u_intake.chan_rdata[*]                                          16         0.084         0.025                  0.109
=======  ==============================================================  =========  ============  =====================  ======

The other logic draws 6.72 mW, 3.74 mW of it in the update unit, and the SRAMs 4.17 mW.
The hold cells draw 0.36 mW (0.7%). The ECO draws 0.93 mW more than the frozen design.
Most of it is switching power (12.64 to 13.40 mW), in line with the updated kit's 12%
higher wire capacitance, and 0.15 mW is in the ECO's 33 clock buffers.

Hold cells by the corner that needs them (estimate)
---------------------------------------------------

For each hold cell, the hold script takes the worst hold path through it at each corner in
``func`` and subtracts from that path's slack the delay of the hold cells on it. The cell
counts as needed at a corner where the result is negative. This is an estimate. It leaves
out the wire and load that removing the cells would change, looks only at the worst path
through each cell, and covers neither the typical corner nor ``shift`` mode. The session
reproduces sign-off's worst hold slack of each run (frozen 0.0922 ns slow and 0.0739 ns
fast, ECO 0.1046 ns and 0.0479 ns), so its paths and slacks are those of sign-off.

Frozen database:

=================================  =====  =============  =========  =========  =======  =======
Class                              Cells  Slow and fast  Slow only  Fast only  Neither  Untimed
=================================  =====  =============  =========  =========  =======  =======
scan stitch                        1427   2              0          27         1398     0
scan stitch and functional         71     1              1          2          67       0
functional, SRAM wrappers          88     10             22         0          56       0
functional, u_axi_regs             59     0              0          0          59       0
functional, u_filter               26     0              0          0          26       0
functional, u_filter.u_init_align  5      0              0          0          5        0
functional, u_filter.u_innovation  3      0              0          0          3        0
functional, u_filter.u_noise       5      0              0          0          5        0
functional, u_filter.u_prediction  28     0              0          0          28       0
functional, u_filter.u_timestamp   16     0              0          0          16       0
functional, u_filter.u_update      90     0              0          0          90       0
functional, u_freq_output          1      0              0          0          1        0
functional, u_intake               76     0              0          12         64       0
functional, u_issue                7      0              0          0          7        0
total                              1902   13             23         41         1825     0
=================================  =====  =============  =========  =========  =======  =======

The ECO has the same 1,902 hold cells in the same classes. By the same estimate 13 of
them are needed at both corners, 22 at the slow corner only and 48 at the fast corner
only, and 1,819 at neither.

By this estimate 77 of the frozen design's 1,902 hold cells serve an endpoint that would
miss hold without them: 13 at both corners, 23 at the slow corner only (22 of them on SRAM
inputs, whose hold time is largest there) and 41 at the fast corner only (27 of them on
scan stitches and 12 in the intake). The other 1,825 would leave their path at or above
zero at both corners, 657 of them with less than 0.1 ns to spare at the fast corner, which
is the margin that the tree stage's hold repair keeps.

Slack of the worst path through each hold cell with its hold cells taken out, in cells:

===============  ============  ============  =========  =========
Slack without    Frozen, slow  Frozen, fast  ECO, slow  ECO, fast
===============  ============  ============  =========  =========
below 0          36            54            35         61
0 to 0.05 ns     18            218           21         215
0.05 to 0.1 ns   18            463           23         450
0.1 to 0.2 ns    152           1159          148        1164
0.2 ns and over  1678          8             1675       12
===============  ============  ============  =========  =========

Which of the cells could go without a new hold violation needs a timing run with them
removed, which was not made.

Checks of the scripts
---------------------

Each script stops with exit code 1 on a missing input or a line that it can't read, and
the power script also stops on an instance that is in only one of the database and the
table, and on rows that don't add up to the table's sum within 0.01 mW. On a copy of the
frozen ``instances.tsv`` cut after 6,000,000 bytes the power script failed::

   Error: power_by_cause.tcl, 57 .../instances_truncated.tsv:80207: 5 fields in '_169195_ sg13g2_nand2_1 ...'

A copy cut after 90,000 whole lines failed on the first instance missing from it
(``place21618 of .../dcr_bank.odb is not in .../instances_lines.tsv``), and one with a
made-up extra line on that line's instance. The hold script failed on a class file cut
short (``... has 1902 hold cells, .../classes_truncated.tsv 0``) and on a folder without
the slow corner's SPEF. The sum check can't be reached through the inputs, because every
instance lands in a row. It guards the classes.

Not checked: glitch power, which sign-off's activity leaves out. The unit of a logic cell
follows the rule above and was not compared with the RTL's hierarchy, which the flat
netlist keeps only in register names.
