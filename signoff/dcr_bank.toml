include = ["signoff/dcr_bank.limits.toml", "signoff/dcr_bank_power.toml"]
design = "design.json"
related_clocks = [["clk", "axi_clk"]]
# Routed checks of 60,000 cells and a 3.7 mm2 die outlast the default time-outs
patience = 4

# Final database of make finish, after the post-route repair
[vars]
final = "build/flow/final"

[files]
synth = "build/flow/synth/dcr_bank.v"
odb = "$final/dcr_bank.odb"
gds = "$final/dcr_bank.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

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
