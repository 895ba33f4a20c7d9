# Back-end stages: clock tree, routing, fill and hand-off views

# Four threads, pinned, so that detailed routing repeats exactly
BACKEND_OPENROAD = openroad -no_init -no_splash -threads 4 -exit

.PHONY: cts route finish clock_report power_sources scan_shift_sim reset_4state_sim

cts: repair
	$(RUN) cts $(BUILD)/cts.odb $(BUILD)/repaired.odb flow/cts.tcl $(STAGE_INPUTS) \
	    -- $(BACKEND_OPENROAD) flow/cts.tcl

route: cts
	$(RUN) route $(BUILD)/route.odb $(BUILD)/cts.odb flow/route.tcl $(STAGE_INPUTS) \
	    -- $(BACKEND_OPENROAD) flow/route.tcl

finish: route
	$(RUN) finish $(BUILD)/final/dcr_bank.gds $(BUILD)/route.odb flow/finish.tcl $(STAGE_INPUTS) \
	    -- $(BACKEND_OPENROAD) flow/finish.tcl

# Clock arrivals and SRAM slacks, one corner a session
clock_report: route
	for corner in slow typ fast; do \
	    $(RUN) clock_$$corner $(BUILD)/clock_$$corner.txt $(BUILD)/route.odb scripts/clock_report.tcl \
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

# Hand-off views, one corner a session
.PHONY: views
views: finish
	for corner in slow typ fast; do \
	    $(RUN) views_$$corner $(BUILD)/views/dcr_bank_$$corner.lib $(BUILD)/final/dcr_bank.odb flow/views.tcl \
	        constraints/dcr_bank_func.sdc constraints/dcr_bank_shift.sdc \
	        -- env CORNER=$$corner $(BACKEND_OPENROAD) flow/views.tcl || exit 1; \
	done

# Timing ECO on the routed database, against the parasitics that the last
# whole sign-off run extracted, then fill and streaming of its result. The
# recorded ECO ran at 8 threads.
ECO_OPENROAD = openroad -no_init -no_splash -threads 8 -exit
.PHONY: eco eco_finish
eco: route
	$(RUN) eco $(BUILD)/eco/route_eco.odb $(BUILD)/route.odb flow/eco.tcl $(STAGE_INPUTS) \
	    build/signoff/dcr_bank/parasitics/slow_1p08V_125C.spef build/signoff/dcr_bank/parasitics/fast_1p32V_m40C.spef \
	    -- $(ECO_OPENROAD) flow/eco.tcl

eco_finish: eco
	$(RUN) eco_finish $(BUILD)/eco/final/dcr_bank.gds $(BUILD)/eco/route_eco.odb flow/finish.tcl $(STAGE_INPUTS) \
	    -- env FINISH_INPUT=$(BUILD)/eco/route_eco.odb FINISH_DIR=$(BUILD)/eco/final $(BACKEND_OPENROAD) flow/finish.tcl
