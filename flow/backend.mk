# Back-end stages: clock tree, routing, fill and hand-off views

# Four threads, pinned, so that detailed routing repeats exactly
BACKEND_OPENROAD = openroad -no_init -no_splash -threads 4 -exit

.PHONY: cts route clock_balance postroute skew diodes finish clock_report power_sources scan_shift_sim reset_4state_sim

cts: repair
	$(RUN) cts $(BUILD)/cts.odb $(BUILD)/repaired.odb flow/cts.tcl flow/clock_tree.tcl $(STAGE_INPUTS) \
	    -- $(BACKEND_OPENROAD) flow/cts.tcl

route: cts
	$(RUN) route $(BUILD)/route.odb $(BUILD)/cts.odb flow/route.tcl $(STAGE_INPUTS) \
	    -- $(BACKEND_OPENROAD) flow/route.tcl

# Post-route repair against extracted parasitics, at eight threads
POSTROUTE_OPENROAD = openroad -no_init -no_splash -threads 8 -exit
# The clk tree balanced again on extracted parasitics, at four threads
clock_balance: route
	$(RUN) clock_balance $(BUILD)/balanced.odb $(BUILD)/route.odb flow/clock_balance.tcl flow/routed_clock.tcl flow/clock_tree.tcl \
	    flow/routed_edit.tcl flow/extract.tcl $(STAGE_INPUTS) \
	    -- $(BACKEND_OPENROAD) flow/clock_balance.tcl

postroute: clock_balance
	$(RUN) postroute $(BUILD)/postroute.odb $(BUILD)/balanced.odb flow/postroute.tcl flow/routed_edit.tcl flow/fanout_report.tcl flow/extract.tcl flow/downsize.tcl $(STAGE_INPUTS) \
	    -- $(POSTROUTE_OPENROAD) flow/postroute.tcl

# Clock delays for the endpoints that the post-route repair left short, at
# eight threads
skew: postroute
	$(RUN) skew $(BUILD)/skewed.odb $(BUILD)/postroute.odb flow/skew.tcl flow/late_repair.tcl flow/routed_edit.tcl flow/clock_tree.tcl flow/extract.tcl $(STAGE_INPUTS) \
	    -- $(POSTROUTE_OPENROAD) flow/skew.tcl

# The post-route database timed on the updated kit as sign-off extracts it,
# with every downsized cell on a path that keeps positive setup slack there
.PHONY: downsize_check
downsize_check: postroute kit
	$(RUN) downsize_check build/downsize_check/updated_signoff.txt $(BUILD)/postroute.odb $(BUILD)/downsized.txt \
	    scripts/eco_start.tcl build/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib build/kit/rcx_patterns.rules \
	    -- env DATABASE=$(BUILD)/postroute.odb DOWNSIZED=$(BUILD)/downsized.txt EXTRACTION=signoff OUTPUT_DIR=build/downsize_check \
	    $(BACKEND_OPENROAD) scripts/eco_start.tcl

# Antenna diodes at the SRAMs' edges, at four threads
diodes: skew
	$(RUN) diodes $(BUILD)/diodes.odb $(BUILD)/skewed.odb flow/diodes.tcl flow/macro_diodes.tcl flow/routed_edit.tcl flow/extract.tcl $(STAGE_INPUTS) \
	    -- $(BACKEND_OPENROAD) flow/diodes.tcl

finish: diodes downsize_check
	$(RUN) finish $(BUILD)/final/dcr_bank.gds $(BUILD)/diodes.odb flow/finish.tcl $(STAGE_INPUTS) \
	    -- $(BACKEND_OPENROAD) flow/finish.tcl

# Clock arrivals and SRAM slacks, one corner a session
clock_report: finish
	for corner in slow typ fast; do \
	    $(RUN) clock_$$corner $(BUILD)/clock_$$corner.txt $(BUILD)/final/dcr_bank.odb scripts/clock_report.tcl \
	        constraints/dcr_bank_flow.sdc -- env CORNER=$$corner $(BACKEND_OPENROAD) scripts/clock_report.tcl || exit 1; \
	done

# Feed points for the IR-drop analysis
power_sources: grid
	$(RUN) power_sources signoff/dcr_bank_power.toml $(BUILD)/grid.odb scripts/power_sources.tcl \
	    -- $(BACKEND_OPENROAD) scripts/power_sources.tcl

scan_shift_sim: finish
	scripts/scan_shift_sim.sh

reset_4state_sim: finish
	scripts/reset_4state_sim.sh

# Hand-off views and their checks
.PHONY: views
views: finish
	flow/views.sh "" $(BUILD)/final/dcr_bank.odb $(BUILD)/views \
	    $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# Antenna ratios of the final GDS, each diode or driver counted only from the
# metal that joins it (scripts/antenna_check.sh, about half an hour)
.PHONY: antenna_check
antenna_check: finish
	scripts/antenna_check.sh $(BUILD)/final/dcr_bank.gds build/antenna/dcr_bank
