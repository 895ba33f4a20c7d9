name = "dcr_bank_metal_eco"
include = ["signoff/dcr_bank.limits.toml", "signoff/dcr_bank_power.toml"]
design = "build/revision2/design.json"
related_clocks = [["clk", "axi_clk"]]
# Routed checks of 60,000 cells and a 3.7 mm2 die outlast the default time-outs
patience = 4

# The metal-only ECO's database, the kit-update ECO database that it starts
# from, and the updated kit
[vars]
metal_eco = "build/metal_eco/final"
start = "build/eco/final"
kit = "build/kit"

# Revision 2 is synthesized from the patched copy of the RTL
[files]
synth = "build/revision2/synth/dcr_bank.v"
odb = "$metal_eco/dcr_bank.odb"
gds = "$metal_eco/dcr_bank.gds"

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
names = ["rec_data[59]", "rec_data[60]", "rec_data[61]", "rec_data[62]", "rec_data[63]"]
reason = "revision 2 reads flags 0 and 1 (restart), and flags 2 to 6 are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the slave grants every protection type, and its registers are whole 32-bit words"

# What the metal-only ECO keeps of the kit-update ECO database
# base_layers already holds the ECO to rewiring of spare cells (no cell added,
# removed, resized or moved), so it has no goal of its own.
[frozen]
start = "$start/dcr_bank.odb"
# ports, pins, pin_order, outline: the block fits the chip as before
# base_layers: the kit-update ECO database's base-layer masks are reused
# clock_tree: the spare flops were built into the tree, so no clock net changes
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
# The layers above the signal routing, for now. The metal ECO's record names
# the routing layers that it changed, and the others join this list then.
layers = ["TopMetal1", "TopMetal2"]
