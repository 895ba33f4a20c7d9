# Back-end stages: clock tree, routing, fill and hand-off views

# Four threads, pinned, so that detailed routing repeats exactly
BACKEND_OPENROAD = openroad -no_init -no_splash -threads 4 -exit

.PHONY: cts route postroute finish clock_report power_sources scan_shift_sim reset_4state_sim

cts: repair
	$(RUN) cts $(BUILD)/cts.odb $(BUILD)/repaired.odb flow/cts.tcl flow/clock_tree.tcl $(STAGE_INPUTS) \
	    -- $(BACKEND_OPENROAD) flow/cts.tcl

route: cts
	$(RUN) route $(BUILD)/route.odb $(BUILD)/cts.odb flow/route.tcl $(STAGE_INPUTS) \
	    -- $(BACKEND_OPENROAD) flow/route.tcl

# Post-route repair against extracted parasitics, at eight threads
POSTROUTE_OPENROAD = openroad -no_init -no_splash -threads 8 -exit
postroute: route
	$(RUN) postroute $(BUILD)/postroute.odb $(BUILD)/route.odb flow/postroute.tcl flow/extract.tcl $(STAGE_INPUTS) \
	    -- $(POSTROUTE_OPENROAD) flow/postroute.tcl

finish: postroute
	$(RUN) finish $(BUILD)/final/dcr_bank.gds $(BUILD)/postroute.odb flow/finish.tcl $(STAGE_INPUTS) \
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
