kind = "block"
kit = "ihp-sg13g2"
# Planned size from the trial netlist (about 64,000 cells placed), doubled
cells = 128000

# Corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 16.948
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Port budgets by interface and mode
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "freq_*"
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.6]
output_ns = [0.0, 7.6]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drive and load at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Workload figures
[[goal]]
figure = "bench_throughput_mrps"
min = 59.0

# Every uncontended record, in whichever run measures it
[[goal]]
figure = "bench_max_latency_cycles"
max = 24

# Power on the workload, after release 1.0
[[goal]]
figure = "power_mw"
max = 40.0

# Outline, fixed at RTL freeze: 1.6:1 at 53% of cells plus macros
[[goal]]
figure = "die_area_um2"
min = 3657830
max = 3657831

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.599
max = 1.601

# Power is judged on the whole workload run, in functional mode at the
# typical corner
[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "test=workload"
from_ns = 0
