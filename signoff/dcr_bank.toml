include = ["signoff/dcr_bank.limits.toml", "signoff/dcr_bank_power.toml"]
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/synth/dcr_bank.v"
odb = "build/flow/final/dcr_bank.odb"
gds = "build/flow/final/dcr_bank.gds"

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
