# Electrical and setup repair on the placed design

set stage_input build/flow/placed.odb
source flow/open.tcl

# The kit's plain clock gates, its bus holder and the double-drive reset flop
# stay out of repair, as in the platform. The two shorter delay gates stay
# out too, because the kit update bans them.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}

# Port buffers
# Every switching port gets a buffer of its own next to its pin, so that no
# port meets logic directly. buffer_ports leaves the clock ports out.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
detailed_placement
global_connect

# Setup binds at the slow corner; hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} build/flow/repaired.png
write_db build/flow/repaired.odb
