include = ["signoff/dcr_bank.limits.toml", "signoff/dcr_bank_power.toml"]
design = "design.json"
related_clocks = [["clk", "axi_clk"]]
# Routed checks of 60,000 cells and a 3.7 mm2 die outlast the default time-outs
patience = 4

# The kit-update ECO's database, the frozen database that it starts from, and
# the updated kit
[vars]
eco = "build/eco/final"
frozen = "build/flow/final"
kit = "build/kit"

# The ECO changes no function, so the synthesized netlist stays the frozen one
[files]
synth = "build/flow/synth/dcr_bank.v"
odb = "$eco/dcr_bank.odb"
gds = "$eco/dcr_bank.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Updated kit
# The banned cells are dont_use in its Liberty. Its extraction rules keep the
# kit's file name, so that their capacitance is spread to max and min RC as
# the installed rules are.
[[corner]]
name = "slow_1p08V_125C"
lib = ["$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
rcx = "$kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = ["$kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
rcx = "$kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
rcx = "$kit/IHP_rcx_patterns.rules"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dcr_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcr_bank_shift.sdc"]

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, and the tester holds the resets steady while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "asynchronous reset pins; both edges pass two flops of reset_sync in their own domain"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after global placement"

# Inputs that the specification leaves without effect
[[allow]]
what = "unread_input"
names = ["rec_data[23]", "rec_data[24]", "rec_data[25]", "rec_data[26]", "rec_data[27]", "rec_data[28]", "rec_data[29]", "rec_data[30]", "rec_data[31]"]
reason = "phase is kept modulo 2^20 ticks, so the timestamp's upper bits cancel in the phase error"

[[allow]]
what = "unread_input"
names = ["rec_data[58]", "rec_data[59]", "rec_data[60]", "rec_data[61]", "rec_data[62]", "rec_data[63]"]
reason = "only flag 0 (restart) has a meaning; the other six flags are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the slave grants every protection type, and its registers are whole 32-bit words"

# What the ECO keeps of the frozen design
# Only new and changed cells move. The clock tree is not kept, because the
# ECO gives a buf_16 to the few clock buffers whose register clock pins slow
# past 150 ps on the heavier wires.
[frozen]
start = "$frozen/dcr_bank.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# Re-verification stays bounded: at most 10% of the frozen design's cells change
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_removed + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 10
