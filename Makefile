# Sahand-DOC build

DESIGN    := sahand_doc
BUILD     := build/$(DESIGN)
NUM_CORES := 8
PYTHON    ?= python3

# RTL list from design.json; a run on other sources can set RTL_FILES
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

export BUILD_DIR := $(BUILD)
export NUM_CORES
export TMPDIR := /tmp

OPENROAD := openroad -no_splash -exit -threads $(NUM_CORES)
SRAMS    := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

SETUP_FILES     := flow/settings.tcl flow/setup.tcl
SYNTH_FILES     := $(RTL_FILES) flow/settings.tcl flow/synth.tcl flow/abc.script flow/synth_odb.tcl
MACRO_FILES     := flow/macro_views.py $(foreach name,$(SRAMS),$(SRAM_KIT)/lib/$(name)_TT_1p8V_25C.lib $(SRAM_KIT)/lef/$(name).lef)
FLOORPLAN_FILES := $(BUILD)/synth.odb $(BUILD)/macros.key $(SETUP_FILES) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl
GLOBAL_FILES    := $(BUILD)/floorplan.odb $(SETUP_FILES) flow/global_place.tcl flow/capture.tcl flow/pins.tcl flow/scan.tcl \
                   flow/spares.tcl flow/checks.tcl constraints/func.sdc
PLACE_FILES     := $(BUILD)/global.odb $(SETUP_FILES) flow/place.tcl flow/spares_fill.tcl flow/checks.tcl constraints/func.sdc
CTS_FILES       := $(BUILD)/placed.odb $(SETUP_FILES) flow/cts.tcl flow/checks.tcl constraints/func.sdc
GROUTE_FILES    := $(BUILD)/cts.odb $(SETUP_FILES) flow/global_route.tcl flow/checks.tcl constraints/func.sdc
ROUTE_FILES     := $(BUILD)/grouted.odb $(SETUP_FILES) flow/route.tcl
ROUTED_SPEFS    := $(foreach corner,slow typical fast,$(BUILD)/parasitics/routed.$(corner).spef)
REPAIR_FILES    := $(BUILD)/routed.odb $(ROUTED_SPEFS) $(SETUP_FILES) flow/route_repair.tcl flow/guides.tcl flow/checks.tcl constraints/func.sdc
REPAIRED_SPEFS  := $(foreach corner,slow typical fast,$(BUILD)/parasitics/repaired.$(corner).spef)
REPAIR_2_FILES  := $(BUILD)/repaired.odb $(REPAIRED_SPEFS) $(SETUP_FILES) flow/route_repair.tcl flow/guides.tcl flow/checks.tcl constraints/func.sdc
REPAIRED_2_SPEFS := $(foreach corner,slow typical fast,$(BUILD)/parasitics/repaired_2.$(corner).spef)
TIMING_ECO_FILES := $(BUILD)/repaired_2.odb $(REPAIRED_2_SPEFS) $(SETUP_FILES) flow/timing_eco.tcl flow/route_repair.tcl flow/guides.tcl \
                    flow/checks.tcl constraints/func.sdc

.PHONY: all synth synth-modules floorplan global place cts groute route route-repair timing-eco check pins probe clocks margin clock-power scan-shift x-check signoff ci cases sizes image clean FORCE
all: place check

synth: $(BUILD)/synth.odb
floorplan: $(BUILD)/floorplan.odb
global: $(BUILD)/global.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/cts.odb
groute: $(BUILD)/grouted.odb
route: $(BUILD)/routed.odb
route-repair: $(BUILD)/repaired_2.odb
timing-eco: $(BUILD)/timing_eco.odb
image: $(BUILD)/placed.png

# A stage runs again when the content of its inputs changes, not their dates:
# its key file is rewritten only when the hash of those inputs differs.
define update_key
	@mkdir -p $(BUILD)
	@{ cat $(2) | sha256sum; echo "$(3)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

$(BUILD)/synth.key: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or empty"; exit 1; }
	$(call update_key,$@,$(SYNTH_FILES),$(RTL_FILES) $(NUM_CORES))

$(BUILD)/synth.odb: $(BUILD)/synth.key $(BUILD)/macros/done
	OUT_DIR=$(BUILD) RTL_FILES="$(RTL_FILES)" yosys -q -l $(BUILD)/synth.log -c flow/synth.tcl
	$(OPENROAD) flow/synth_odb.tcl 2>&1 | tee $(BUILD)/synth_odb.log; test $${PIPESTATUS[0]} -eq 0

# Cell count by module, from a hierarchical pass (a report only)
synth-modules:
	@mkdir -p $(BUILD)
	OUT_DIR=$(BUILD) RTL_FILES="$(RTL_FILES)" yosys -q -l $(BUILD)/synth_modules.log -c flow/synth_modules.tcl

$(BUILD)/macros.key: FORCE
	$(call update_key,$@,$(MACRO_FILES),$(SRAMS))

$(BUILD)/macros/done: $(BUILD)/macros.key
	$(PYTHON) flow/macro_views.py $(SRAM_KIT) $(BUILD)/macros $(SRAMS)
	touch $@

$(BUILD)/floorplan.key: $(BUILD)/synth.odb $(BUILD)/macros/done FORCE
	$(call update_key,$@,$(FLOORPLAN_FILES),$(NUM_CORES))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.key
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/global.key: $(BUILD)/floorplan.odb FORCE
	$(call update_key,$@,$(GLOBAL_FILES),$(NUM_CORES))

$(BUILD)/global.odb: $(BUILD)/global.key
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/global_place.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/placed.key: $(BUILD)/global.odb FORCE
	$(call update_key,$@,$(PLACE_FILES),$(NUM_CORES))

$(BUILD)/placed.odb: $(BUILD)/placed.key
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/place.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/placed.png: $(BUILD)/placed.odb flow/image.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl 2>&1 | tee $(BUILD)/image.log; test $${PIPESTATUS[0]} -eq 0
	test -s $@

$(BUILD)/cts.key: $(BUILD)/placed.odb FORCE
	$(call update_key,$@,$(CTS_FILES),$(NUM_CORES))

$(BUILD)/cts.odb: $(BUILD)/cts.key
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/cts.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/grouted.key: $(BUILD)/cts.odb FORCE
	$(call update_key,$@,$(GROUTE_FILES),$(NUM_CORES))

$(BUILD)/grouted.odb: $(BUILD)/grouted.key
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/global_route.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/routed.key: $(BUILD)/grouted.odb FORCE
	$(call update_key,$@,$(ROUTE_FILES),$(NUM_CORES))

$(BUILD)/routed.odb: $(BUILD)/routed.key
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/route.log; test $${PIPESTATUS[0]} -eq 0

# Parasitics of the routed database for the repair, one session per corner
$(foreach corner,slow typical fast,$(BUILD)/routed_extract_$(corner).key): $(BUILD)/routed_extract_%.key: $(BUILD)/routed.odb FORCE
	$(call update_key,$@,$(BUILD)/routed.odb $(filter-out $(BUILD)/final.odb,$(EXTRACT_FILES)),$* $(NUM_CORES))

$(ROUTED_SPEFS): $(BUILD)/parasitics/routed.%.spef: $(BUILD)/routed_extract_%.key
	EXTRACT_STAGE=routed EXTRACT_CORNER=$* $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/routed_extract_$*.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/repaired.key: $(BUILD)/routed.odb $(ROUTED_SPEFS) FORCE
	$(call update_key,$@,$(REPAIR_FILES),$(NUM_CORES))

$(BUILD)/repaired.odb: $(BUILD)/repaired.key
	$(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(BUILD)/route_repair.log; test $${PIPESTATUS[0]} -eq 0

# Second repair pass, on the parasitics of the first pass's routing
$(foreach corner,slow typical fast,$(BUILD)/repaired_extract_$(corner).key): $(BUILD)/repaired_extract_%.key: $(BUILD)/repaired.odb FORCE
	$(call update_key,$@,$(BUILD)/repaired.odb $(filter-out $(BUILD)/final.odb,$(EXTRACT_FILES)),$* $(NUM_CORES))

$(REPAIRED_SPEFS): $(BUILD)/parasitics/repaired.%.spef: $(BUILD)/repaired_extract_%.key
	EXTRACT_STAGE=repaired EXTRACT_CORNER=$* $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/repaired_extract_$*.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/repaired_2.key: $(BUILD)/repaired.odb $(REPAIRED_SPEFS) FORCE
	$(call update_key,$@,$(REPAIR_2_FILES),2 $(NUM_CORES))

$(BUILD)/repaired_2.odb: $(BUILD)/repaired_2.key
	REPAIR_PASS=2 $(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(BUILD)/route_repair_2.log; test $${PIPESTATUS[0]} -eq 0

# Timing ECO of the second pass's result, on the parasitics of its routing
$(foreach corner,slow typical fast,$(BUILD)/repaired_2_extract_$(corner).key): $(BUILD)/repaired_2_extract_%.key: $(BUILD)/repaired_2.odb FORCE
	$(call update_key,$@,$(BUILD)/repaired_2.odb $(filter-out $(BUILD)/final.odb,$(EXTRACT_FILES)),$* $(NUM_CORES))

$(REPAIRED_2_SPEFS): $(BUILD)/parasitics/repaired_2.%.spef: $(BUILD)/repaired_2_extract_%.key
	EXTRACT_STAGE=repaired_2 EXTRACT_CORNER=$* $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/repaired_2_extract_$*.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/timing_eco.key: $(BUILD)/repaired_2.odb $(REPAIRED_2_SPEFS) FORCE
	$(call update_key,$@,$(TIMING_ECO_FILES),$(NUM_CORES))

$(BUILD)/timing_eco.odb: $(BUILD)/timing_eco.key
	$(OPENROAD) flow/timing_eco.tcl 2>&1 | tee $(BUILD)/timing_eco.log; test $${PIPESTATUS[0]} -eq 0

include flow/handoff.mk
include eco/revb.mk

# Floorplan, scan and spare checks; CHECK_DB picks another database.
# Every script runs to its end, and a miss counts only when signoff/pending
# has no row for it.
CHECK_DB ?= $(BUILD)/global.odb
CHECK_SCRIPTS := check_floorplan check_spares
export CHECK_DB
check: $(CHECK_DB)
	@mkdir -p $(BUILD); status=0; \
	for name in $(CHECK_SCRIPTS); do \
	    $(OPENROAD) scripts/$$name.tcl 2>&1 | tee $(BUILD)/$$name.log; \
	    test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; \
	if test -e signoff/pending && ! awk 'NF && $$1 !~ /^#/ && $$1 !~ /:/ && $$1 !~ /^(floorplan|spares|revb)\// { print "FAIL " $$1 ": signoff/pending names no check item"; bad = 1 } END { exit bad }' signoff/pending; then \
	    status=1; \
	fi; \
	exit $$status

# Global route of the placed database as an outline is judged, with the
# channel report and the congestion picture (outline attempts, run 18)
PROBE_DIR := $(BUILD)/probe
probe: $(BUILD)/placed.odb
	PROBE_DIR=$(PROBE_DIR) $(OPENROAD) scripts/groute_probe.tcl 2>&1 | tee $(BUILD)/probe.log; test $${PIPESTATUS[0]} -eq 0
	CHECK_DB=$(BUILD)/placed.odb GUIDE_FILE=$(PROBE_DIR)/route.guide REPORT_OUT=$(PROBE_DIR)/channel_report.tsv \
	    $(OPENROAD) scripts/channel_report.tcl 2>&1 | tee $(PROBE_DIR)/channel_report.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) scripts/congestion_map.py $(PROBE_DIR)

# Pin table for chip integration; pins stay where global placement left them
pins: $(CHECK_DB)
	$(OPENROAD) scripts/pin_table.tcl

# Function, the flow through global placement, early sign-off and the
# floorplan checks on that database, stopping at the first failure
ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/ci/function
	$(MAKE) global
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/global.odb --out build/ci/early
	$(MAKE) check

# Clock tree record: skew and insertion delay over every register and SRAM clock pin
# and, one corner a session, the tree's levels, gated banks and SRAM pins
# beside the registers that talk to them, with the slack into and out of each
clocks: $(BUILD)/final.odb $(SPEFS)
	CHECK_DB=$(BUILD)/final.odb SPEF_SLOW=$(HANDOFF)/$(DESIGN).slow.spef SPEF_FAST=$(HANDOFF)/$(DESIGN).fast.spef REPORT_OUT=$(BUILD)/clock_report.tsv \
	    $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(BUILD)/clock_report.log; test $${PIPESTATUS[0]} -eq 0
	TIMING_CORNERS=slow CHECK_DB=$(BUILD)/final.odb SPEF_SLOW=$(HANDOFF)/$(DESIGN).slow.spef REPORT_OUT=$(BUILD)/clock_tree_slow \
	    $(OPENROAD) scripts/clock_tree_report.tcl 2>&1 | tee $(BUILD)/clock_tree_slow.log; test $${PIPESTATUS[0]} -eq 0
	TIMING_CORNERS=fast CHECK_DB=$(BUILD)/final.odb SPEF_FAST=$(HANDOFF)/$(DESIGN).fast.spef REPORT_OUT=$(BUILD)/clock_tree_fast \
	    $(OPENROAD) scripts/clock_tree_report.tcl 2>&1 | tee $(BUILD)/clock_tree_fast.log; test $${PIPESTATUS[0]} -eq 0

# Worst setup endpoints at ss by start bank: logic, fanout tree, wire and
# skew, after placement (ideal clocks) and on the final database (a report)
margin: $(BUILD)/placed.odb $(BUILD)/final.odb $(SPEFS)
	TIMING_CORNERS=slow CHECK_DB=$(BUILD)/placed.odb REPORT_OUT=$(BUILD)/margin_placed \
	    $(OPENROAD) scripts/timing_margin.tcl 2>&1 | tee $(BUILD)/margin_placed.log; test $${PIPESTATUS[0]} -eq 0
	TIMING_CORNERS=slow CHECK_DB=$(BUILD)/final.odb SPEF_SLOW=$(HANDOFF)/$(DESIGN).slow.spef REPORT_OUT=$(BUILD)/margin_final \
	    $(OPENROAD) scripts/timing_margin.tcl 2>&1 | tee $(BUILD)/margin_final.log; test $${PIPESTATUS[0]} -eq 0

# Clock network power at tt on the timing ECO's typical extraction, at
# the default activity (an estimate, compared between releases)
clock-power: $(BUILD)/final.odb $(BUILD)/timing_eco.odb
	TIMING_CORNERS=typical CHECK_DB=$(BUILD)/final.odb SPEF_TYPICAL=$(BUILD)/timing_eco_tt_025C_1v80.spef REPORT_OUT=$(BUILD)/clock_power.tsv \
	    $(OPENROAD) scripts/clock_power.tcl 2>&1 | tee $(BUILD)/clock_power.log; test $${PIPESTATUS[0]} -eq 0

scan-shift: $(BUILD)/final.v
	scripts/scan_shift.sh $(BUILD)/final.v --out $(BUILD)/scan_shift

x-check:
	scripts/x_check.sh --out $(BUILD)/xcheck

# Everything from a clean checkout to GDS for both revisions, the sign-off
# command on both and the own scripts. Hours long, so it stays out of CI.
# The three parts can run side by side (make -j3 signoff). Each check runs
# even when an earlier one failed and leaves its name in a .failed file; the
# target fails when any did.
SIGNOFF_OUT := build/signoff
.PHONY: signoff-a signoff-b signoff-scripts

signoff: signoff-a signoff-b signoff-scripts
	@failed=$$(cat $(SIGNOFF_OUT)/*.failed 2>/dev/null); \
	if [ -n "$$failed" ]; then echo "FAIL:"; echo "$$failed"; exit 1; fi; \
	echo "every sign-off run and own script passed"

signoff-a: gds handoff
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/a.failed
	signoff run signoff/$(DESIGN).toml --record --out $(SIGNOFF_OUT)/$(DESIGN) || echo "signoff run $(DESIGN)" >> $(SIGNOFF_OUT)/a.failed

signoff-b: gds revb-synth revb-gds revb-handoff
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/b.failed
	signoff run signoff/$(DESIGN)_revb.toml --record --out $(SIGNOFF_OUT)/$(DESIGN)_revb || echo "signoff run $(DESIGN)_revb" >> $(SIGNOFF_OUT)/b.failed
	$(MAKE) revb-spares-check || echo "revb-spares-check" >> $(SIGNOFF_OUT)/b.failed
	$(MAKE) revb-xor || echo "revb-xor" >> $(SIGNOFF_OUT)/b.failed
	$(MAKE) revb-flag-check || echo "revb-flag-check" >> $(SIGNOFF_OUT)/b.failed

signoff-scripts: final $(SPEFS)
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/scripts.failed
	$(MAKE) check || echo "check" >> $(SIGNOFF_OUT)/scripts.failed
	$(MAKE) clocks || echo "clocks" >> $(SIGNOFF_OUT)/scripts.failed
	$(MAKE) margin || echo "margin" >> $(SIGNOFF_OUT)/scripts.failed
	$(MAKE) clock-power || echo "clock-power" >> $(SIGNOFF_OUT)/scripts.failed
	$(MAKE) scan-shift || echo "scan-shift" >> $(SIGNOFF_OUT)/scripts.failed
	$(MAKE) x-check || echo "x-check" >> $(SIGNOFF_OUT)/scripts.failed
	scripts/latency_sizes.sh --out $(BUILD)/sizes 17 || echo "latency_sizes" >> $(SIGNOFF_OUT)/scripts.failed

cases:
	$(PYTHON) model/make_cases.py

sizes:
	scripts/latency_sizes.sh --out build/sizes-run

clean:
	rm -rf $(BUILD)

SHELL := /bin/bash
