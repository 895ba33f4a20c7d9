# dcr_bank build
# Each stage runs only when the content of its inputs changed (flow/run_stage.sh).

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PYTHON_EXE ?= /opt/eda/bin/python3
export QT_QPA_PLATFORM = offscreen

# Runs repeat exactly only at a fixed thread count
THREADS = 8
ISSUE_INTERVAL ?= 2

RUN = flow/run_stage.sh
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
BUILD = build/flow
STAGE_INPUTS = flow/open.tcl constraints/dcr_bank_flow.sdc

.PHONY: synth floorplan macros pins scan grid place repair report check model

synth:
	$(RUN) synth $(BUILD)/synth/dcr_bank.odb rtl/*.sv flow/config.mk flow/synth.sh scripts/cell_counts.py \
	    constraints/dcr_bank_flow.sdc -- flow/synth.sh $(ISSUE_INTERVAL) $(THREADS) $(BUILD)/synth

floorplan: synth
	$(RUN) floorplan $(BUILD)/floorplan.odb $(BUILD)/synth/dcr_bank.odb flow/floorplan.tcl $(STAGE_INPUTS) \
	    -- $(OPENROAD) flow/floorplan.tcl

macros: floorplan
	$(RUN) macros $(BUILD)/macros.odb $(BUILD)/floorplan.odb flow/macros.tcl $(STAGE_INPUTS) \
	    -- $(OPENROAD) flow/macros.tcl

pins: macros
	$(RUN) pins $(BUILD)/pins.odb $(BUILD)/macros.odb flow/pins.tcl $(STAGE_INPUTS) \
	    -- $(OPENROAD) flow/pins.tcl

scan: pins
	$(RUN) scan $(BUILD)/scan.odb $(BUILD)/pins.odb flow/scan.tcl $(STAGE_INPUTS) \
	    -- $(OPENROAD) flow/scan.tcl

grid: scan
	$(RUN) grid $(BUILD)/grid.odb $(BUILD)/scan.odb flow/grid.tcl $(STAGE_INPUTS) \
	    -- $(OPENROAD) flow/grid.tcl

place: grid
	$(RUN) place $(BUILD)/placed.odb $(BUILD)/grid.odb flow/place.tcl flow/spares.tcl $(STAGE_INPUTS) \
	    -- $(OPENROAD) flow/place.tcl

repair: place
	$(RUN) repair $(BUILD)/repaired.odb $(BUILD)/placed.odb flow/repair.tcl $(STAGE_INPUTS) \
	    -- $(OPENROAD) flow/repair.tcl

report: repair
	$(RUN) report $(BUILD)/timing_func_slow.txt $(BUILD)/repaired.odb flow/report.tcl \
	    constraints/dcr_bank_func.sdc -- $(OPENROAD) flow/report.tcl

# Floorplan, pin, orientation, layer and scan targets on the placed design
check: place
	$(OPENROAD) scripts/check_floorplan.tcl

# Spare cells: placed as specified, and left as placed by every later stage
.PHONY: spares_check eco_spares_check
spares_check: finish
	mkdir -p build/spares
	env DATABASE=$(BUILD)/placed.odb REPORT=build/spares/placed.txt $(OPENROAD) scripts/check_spares.tcl
	env DATABASE=$(BUILD)/final/dcr_bank.odb REFERENCE=$(BUILD)/placed.odb REPORT=build/spares/frozen.txt \
	    $(OPENROAD) scripts/check_spares.tcl

eco_spares_check: eco_finish spares_check
	env DATABASE=build/eco/final/dcr_bank.odb REFERENCE=$(BUILD)/final/dcr_bank.odb REPORT=build/spares/eco.txt \
	    $(OPENROAD) scripts/check_spares.tcl

model:
	scripts/run_models.sh

# Updated kit for the kit-update ECO, derived from the installed platform
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_INPUTS = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(corner).lib) \
    $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules
.PHONY: kit
kit:
	$(RUN) kit build/kit/changes.txt scripts/derive_kit.tcl $(KIT_INPUTS) \
	    -- tclsh scripts/derive_kit.tcl $(PLATFORM_DIR) build/kit

include flow/backend.mk
include eco/eco.mk
include eco/revision2.mk

# Whole sign-off of both databases, each with the project's own scripts
# The two run side by side, the ECO's even when the frozen one fails, and
# make fails after both when either did. The antenna check of each final GDS
# runs beside them, since sign-off's own check does not count a diode or
# driver only from the metal that joins it. The ECO's goal comes first, so
# that its chain of stages, the longest, starts as soon as the frozen
# database is built.
.PHONY: signoff signoff_frozen signoff_eco
signoff_frozen: finish views clock_report scan_shift_sim reset_4state_sim check spares_check
	signoff run signoff/dcr_bank.toml --record --out build/signoff/dcr_bank

signoff_eco: eco_check eco_views eco_clock_report eco_scan_shift_sim eco_reset_4state_sim eco_spares_check
	signoff run signoff/dcr_bank_eco.toml --record --out build/signoff/dcr_bank_eco

signoff:
	$(MAKE) -k -j4 signoff_eco signoff_frozen antenna_check eco_antenna_check
