# Kit-update ECO on the frozen final database, against the updated kit

ECO_BUILD = build/eco
ECO_ENV = env ECO_INPUT=$(BUILD)/final/dcr_bank.odb ECO_DIR=$(ECO_BUILD) KIT_DIR=build/kit
ECO_KIT_FILES = build/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib build/kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    build/kit/setRC.tcl build/kit/rcx_patterns.rules
# Eight threads, as for the post-route repair
KIT_ECO_OPENROAD = openroad -no_init -no_splash -threads 8 -exit

.PHONY: eco eco_repair eco_clock eco_finish eco_changes eco_check

# Banned cells replaced, repair on estimates, changed nets routed
eco: finish kit
	$(RUN) eco $(ECO_BUILD)/route_eco.odb $(BUILD)/final/dcr_bank.odb eco/eco.tcl eco/open.tcl flow/fanout_report.tcl flow/extract.tcl $(ECO_KIT_FILES) \
	    constraints/dcr_bank_flow.sdc -- $(ECO_ENV) $(KIT_ECO_OPENROAD) eco/eco.tcl

# Post-route repair on extracted parasitics
eco_repair: eco
	$(RUN) eco_repair $(ECO_BUILD)/repair_eco.odb $(ECO_BUILD)/route_eco.odb eco/repair.tcl eco/open.tcl flow/late_repair.tcl flow/clock_tree.tcl flow/fanout_report.tcl flow/extract.tcl $(ECO_KIT_FILES) \
	    constraints/dcr_bank_flow.sdc -- $(ECO_ENV) $(KIT_ECO_OPENROAD) eco/repair.tcl

# Register clock pin slew on extracted parasitics, and the antenna diodes at
# the SRAMs' edges that the repairs left missing
eco_clock: eco_repair
	$(RUN) eco_clock $(ECO_BUILD)/clock_eco.odb $(ECO_BUILD)/repair_eco.odb eco/clock_slew.tcl eco/open.tcl flow/macro_diodes.tcl flow/fanout_report.tcl flow/extract.tcl $(ECO_KIT_FILES) \
	    constraints/dcr_bank_flow.sdc -- $(ECO_ENV) $(KIT_ECO_OPENROAD) eco/clock_slew.tcl

# Fill, supply connections, netlist, DEF and GDS
eco_finish: eco_clock
	$(RUN) eco_finish $(ECO_BUILD)/final/dcr_bank.gds $(ECO_BUILD)/clock_eco.odb flow/finish.tcl $(STAGE_INPUTS) \
	    -- env FINISH_INPUT=$(ECO_BUILD)/clock_eco.odb FINISH_DIR=$(ECO_BUILD)/final $(BACKEND_OPENROAD) flow/finish.tcl

# List of changed instances (eco/changed_instances.txt, a generated file that
# is committed) and their share, at most 10%
eco_changes: eco_finish
	$(RUN) eco_changes $(ECO_BUILD)/changes.txt $(BUILD)/final/dcr_bank.odb $(ECO_BUILD)/final/dcr_bank.odb eco/changes.tcl \
	    -- env FROZEN_DATABASE=$(BUILD)/final/dcr_bank.odb ECO_DATABASE=$(ECO_BUILD)/final/dcr_bank.odb \
	    ECO_CHANGES=eco/changed_instances.txt ECO_SUMMARY=$(ECO_BUILD)/changes.txt $(OPENROAD) eco/changes.tcl

# No banned cell and no SRAM moved
eco_check: eco_changes
	env ECO_DATABASE=$(ECO_BUILD)/final/dcr_bank.odb FROZEN_DATABASE=$(BUILD)/final/dcr_bank.odb \
	    $(OPENROAD) scripts/check_eco.tcl

# Clock arrivals, clock pin slew, SRAM slacks and clock power on the updated
# kit, one corner a session
.PHONY: eco_clock_report
eco_clock_report: eco_finish kit
	for corner in slow typ fast; do \
	    $(RUN) eco_clock_$$corner $(ECO_BUILD)/clock_$$corner.txt $(ECO_BUILD)/final/dcr_bank.odb scripts/clock_report.tcl \
	        $(ECO_KIT_FILES) build/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib constraints/dcr_bank_flow.sdc \
	        -- env CORNER=$$corner DATABASE=$(ECO_BUILD)/final/dcr_bank.odb REPORT_DIR=$(ECO_BUILD) KIT_DIR=build/kit \
	        $(BACKEND_OPENROAD) scripts/clock_report.tcl || exit 1; \
	done

# Hand-off views and their checks on the updated kit
.PHONY: eco_views eco_scan_shift_sim eco_reset_4state_sim
eco_views: eco_finish kit
	flow/views.sh eco_ $(ECO_BUILD)/final/dcr_bank.odb $(ECO_BUILD)/views build/kit/IHP_rcx_patterns.rules build/kit/lib

eco_scan_shift_sim: eco_finish
	scripts/scan_shift_sim.sh $(ECO_BUILD)/final/dcr_bank.v $(ECO_BUILD)/final/dcr_bank.odb build/backend/eco_scan_shift_sim

eco_reset_4state_sim: eco_finish
	scripts/reset_4state_sim.sh $(ECO_BUILD)/final/dcr_bank.v build/backend/eco_reset_4state_sim

# Antenna ratios of the ECO's final GDS, as for the frozen one
.PHONY: eco_antenna_check
eco_antenna_check: eco_finish
	scripts/antenna_check.sh $(ECO_BUILD)/final/dcr_bank.gds build/antenna/dcr_bank_eco
