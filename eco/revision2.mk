# Revision 2: patched copy of the RTL and bench, its cases and its synthesis

REVISION2 = build/revision2
REVISION2_PATCHES = $(sort eco/revision2_bench.patch eco/revision2_rtl.patch $(wildcard eco/revision2_*.patch))
REVISION2_INPUTS = $(REVISION2_PATCHES) $(wildcard rtl/*) tb/dcr_bank_tb.sv design.json tests/gen_cases.py \
    $(wildcard model/*.py) eco/revision2_design.py eco/revision2.mk

.PHONY: revision2 revision2_synth
revision2: $(REVISION2)/design.json
revision2_synth: $(REVISION2)/synth/dcr_bank.v

# Copy made afresh, then patched
# A hunk that needs fuzz fails like a reject, so that no patch lands on moved
# lines, and patch asks no questions.
# design.json is written last, so a failed step leaves no stamp behind.
$(REVISION2)/design.json: $(REVISION2_INPUTS)
	rm -rf $(REVISION2)
	mkdir -p $(REVISION2)/tb
	cp -r rtl $(REVISION2)/rtl
	cp tb/dcr_bank_tb.sv $(REVISION2)/tb/
	for patch in $(REVISION2_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -d $(REVISION2) --no-backup-if-mismatch --force --fuzz=0 -i $(CURDIR)/$$patch || exit 1; \
	done
	python3 tests/gen_cases.py --revision 2 --out $(REVISION2)/tests/cases
	python3 eco/revision2_design.py design.json $(REVISION2)

# Synthesis of the patched RTL with the frozen design's settings, in its own
# ORFS work folder
$(REVISION2)/synth/dcr_bank.v: $(REVISION2)/design.json flow/config.mk flow/synth.sh scripts/cell_counts.py \
    constraints/dcr_bank_flow.sdc
	rm -rf $(REVISION2)/synth
	env RTL_DIR=$(CURDIR)/$(REVISION2)/rtl flow/synth.sh $(ISSUE_INTERVAL) $(THREADS) $(REVISION2)/synth $(REVISION2)/orfs \
	    > $(REVISION2)/synth.log 2>&1 || { tail -n 40 $(REVISION2)/synth.log; rm -rf $(REVISION2)/synth; exit 1; }
	cat $(REVISION2)/synth/cells.txt
