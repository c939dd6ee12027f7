# Revision B sources and synthesis, from revision A's rtl/ and tb/ and the ECO patches
# The Makefile includes this after its stage file lists and the all target.

REVB             ?= build/revb
REVB_RTL_PATCH   ?= eco/revb_rtl.patch
REVB_BENCH_PATCH ?= $(wildcard eco/revb_bench.patch)
REVB_PATCHES      = $(REVB_RTL_PATCH) $(REVB_BENCH_PATCH)
REVB_RTL_FILES   := $(REVB)/rtl/*.sv

REVB_SOURCE_FILES = $(sort $(wildcard rtl/*.sv) $(shell find tb -type f)) $(REVB_PATCHES)
REVB_SYNTH_FILES  = $(REVB_RTL_FILES) flow/settings.tcl flow/synth.tcl flow/abc.script

.PHONY: revb-sources revb-synth
revb-sources: $(REVB)/sources.done
revb-synth: $(REVB)/synth.v

# Like update_key, but the hash is taken file by file, so that a new or a
# renamed file in tb/ changes the key too
define revb_key
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "$(3)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

$(REVB)/sources.key: FORCE
	@test -f "$(REVB_RTL_PATCH)" || { echo "$(REVB_RTL_PATCH) is missing"; exit 1; }
	$(call revb_key,$@,$(REVB_SOURCE_FILES),$(REVB_PATCHES))

# Fresh copies, then each patch. A patch that needs an offset or fuzz, or
# has a failed hunk, stops here and leaves no sources.done.
$(REVB)/sources.done: $(REVB)/sources.key
	@rm -f $@
	rm -rf $(REVB)/rtl $(REVB)/tb
	cp -r rtl $(REVB)/rtl
	cp -r tb $(REVB)/tb
	@for patch_file in $(abspath $(REVB_PATCHES)); do \
	    echo "patch -p1 -d $(REVB) -i $$patch_file"; \
	    log=$$(patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	           -d $(REVB) -i $$patch_file 2>&1); status=$$?; \
	    echo "$$log"; \
	    if [ $$status -ne 0 ]; then echo "FAIL $$patch_file does not apply"; exit 1; fi; \
	    if echo "$$log" | grep -q -E 'offset|fuzz'; then echo "FAIL $$patch_file does not apply cleanly"; exit 1; fi; \
	done
	touch $@

# Synthesis of the patched RTL with the flow's own script
$(REVB)/synth.key: $(REVB)/sources.done FORCE
	$(call revb_key,$@,$(REVB_SYNTH_FILES),$(REVB_RTL_FILES))

$(REVB)/macros.key: FORCE
	$(call revb_key,$@,$(MACRO_FILES),$(SRAMS))

$(REVB)/macros/done: $(REVB)/macros.key
	$(PYTHON) flow/macro_views.py $(SRAM_KIT) $(REVB)/macros $(SRAMS)
	touch $@

$(REVB)/synth.v: $(REVB)/synth.key $(REVB)/macros/done
	BUILD_DIR=$(REVB) OUT_DIR=$(REVB) RTL_FILES="$(REVB_RTL_FILES)" yosys -q -l $(REVB)/synth.log -c flow/synth.tcl

# Metal-only change of revision A's final database with the spare cells,
# its GDS, the spare count and the base-layer comparison
REVB_START     ?= build/sahand_doc/final.odb
REVB_START_GDS ?= $(basename $(REVB_START)).gds
REVB_XOR       ?= $(REVB)/xor
REVB_ECO_FILES  = $(REVB_START) $(SETUP_FILES) flow/eco_revb.tcl flow/guides.tcl
REVB_ECO_OUT    = $(REVB)/eco.odb $(REVB)/eco_spares.rpt
REVB_LIMITS_FILES = $(REVB)/eco.odb $(REVB_START) $(SETUP_FILES) flow/extract.tcl flow/eco_revb_limits.tcl flow/eco_revb.tcl \
                    flow/timing_eco.tcl flow/checks.tcl flow/guides.tcl constraints/func.sdc
REVB_FINAL_OUT  = $(REVB)/final.odb $(REVB)/final.def $(REVB)/final.v $(REVB)/final_pg.v
REVB_GDS_LEFS   = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
                  $(foreach name,$(SRAMS),$(REVB)/macros/$(name).lef)

.PHONY: revb-eco revb-gds revb-xor revb-spares-check revb-flag-check
revb-eco: $(REVB)/final.odb
revb-gds: $(REVB)/final.gds

$(REVB)/eco.key: $(REVB_START) FORCE
	@test -f "$(REVB_START)" || { echo "$(REVB_START) is missing"; exit 1; }
	$(call revb_key,$@,$(REVB_ECO_FILES),$(REVB_START) $(NUM_CORES))

# A failed run leaves no outputs behind, so that make runs it again. An
# attempt that ends in DRT-1231 leaves the nets to route again in
# eco_unroute.txt, and the next of at most three starts from the database.
$(REVB_ECO_OUT) &: $(REVB)/eco.key $(REVB)/macros/done
	@rm -f $(REVB_ECO_OUT) $(REVB)/eco_unroute.txt $(REVB)/eco_attempt_*.log
	@for attempt in 1 2 3; do \
	    echo "BUILD_DIR=$(REVB) REVB_START=$(REVB_START) $(OPENROAD) flow/eco_revb.tcl (attempt $$attempt)"; \
	    BUILD_DIR=$(REVB) REVB_START=$(REVB_START) $(OPENROAD) flow/eco_revb.tcl 2>&1 | tee $(REVB)/eco.log; \
	    status=$${PIPESTATUS[0]}; \
	    cp $(REVB)/eco.log $(REVB)/eco_attempt_$$attempt.log; \
	    if [ $$status -eq 0 ]; then exit 0; fi; \
	    grep -q 'eco: DRT-1231, the stage must start again' $(REVB)/eco.log || break; \
	done; \
	rm -f $(REVB_ECO_OUT); exit 1

# Slew and capacitance at ss on each round's own extraction. A round that
# finds a net over a limit, or has a net to route again for the antenna
# rule, routes them and leaves the next round's database; one that finds
# none writes the final views.
$(REVB)/limits.key: $(REVB)/eco.odb FORCE
	$(call revb_key,$@,$(REVB_LIMITS_FILES),$(NUM_CORES))

$(REVB_FINAL_OUT) &: $(REVB)/limits.key $(REVB)/macros/done
	@rm -f $(REVB_FINAL_OUT) $(REVB)/limits_*.odb $(REVB)/limits_rerouted.txt $(REVB)/limits_antenna.txt
	@stage=eco; \
	for round in 1 2 3 4; do \
	    echo "BUILD_DIR=$(REVB) EXTRACT_STAGE=$$stage EXTRACT_CORNER=slow $(OPENROAD) flow/extract.tcl"; \
	    BUILD_DIR=$(REVB) EXTRACT_STAGE=$$stage EXTRACT_CORNER=slow $(OPENROAD) flow/extract.tcl > $(REVB)/extract_$$stage.log 2>&1 \
	        || { echo "FAIL extraction of $$stage, see $(REVB)/extract_$$stage.log"; exit 1; }; \
	    echo "BUILD_DIR=$(REVB) REVB_START=$(REVB_START) LIMITS_INPUT=$$stage LIMITS_ROUND=$$round $(OPENROAD) flow/eco_revb_limits.tcl"; \
	    BUILD_DIR=$(REVB) REVB_START=$(REVB_START) LIMITS_INPUT=$$stage LIMITS_ROUND=$$round $(OPENROAD) flow/eco_revb_limits.tcl 2>&1 | tee $(REVB)/limits_$$round.log; \
	    if [ $${PIPESTATUS[0]} -ne 0 ]; then rm -f $(REVB_FINAL_OUT); exit 1; fi; \
	    if [ -f $(REVB)/final.odb ]; then exit 0; fi; \
	    stage=limits_$$round; \
	done; \
	echo "FAIL nets still over a slew or capacitance limit, or routed again for the antenna rule, after four rounds"; exit 1

$(REVB)/gds.key: $(REVB)/final.def $(REVB)/macros/done FORCE
	$(call revb_key,$@,$(REVB)/final.def flow/gds.py $(GDS_TECH) $(REVB_GDS_LEFS) $(GDS_LIBS),$(SRAMS))

$(REVB)/final.gds: $(REVB)/gds.key
	$(PYTHON_EXE) flow/gds.py $(REVB)/final.def $@ --tech $(GDS_TECH) --lef $(REVB_GDS_LEFS) --gds $(GDS_LIBS) \
	    2>&1 | tee $(REVB)/gds.log; test $${PIPESTATUS[0]} -eq 0

revb-spares-check: $(REVB)/final.odb
	REVB_START=$(REVB_START) REVB_DB=$(REVB)/final.odb REVB_REPORT=$(REVB)/eco_spares.rpt \
	    $(OPENROAD) scripts/check_eco_spares.tcl 2>&1 | tee $(REVB)/check_eco_spares.log; test $${PIPESTATUS[0]} -eq 0

# The sticky-flag rules at the two core points the ring cannot see
revb-flag-check: $(REVB)/sources.done
	bash $(REVB)/tb/revb_flag_check.sh --sources $(REVB) --out $(REVB)/flag_check

revb-xor: $(REVB)/final.gds
	@mkdir -p $(REVB_XOR)
	$(PYTHON_EXE) scripts/xor_base_layers.py $(REVB_START_GDS) $(REVB)/final.gds --out $(REVB_XOR) \
	    2>&1 | tee $(REVB_XOR)/xor.log; test $${PIPESTATUS[0]} -eq 0

# Hand-off views of revision B, made by the same scripts as revision A's,
# one session per corner and per mode
REVB_HANDOFF := $(REVB)/handoff
REVB_SPEFS   := $(foreach corner,$(CORNERS),$(REVB_HANDOFF)/$(DESIGN).$(corner).spef)
REVB_SDCS    := $(foreach mode,$(MODES),$(REVB_HANDOFF)/$(DESIGN).$(mode).sdc)
REVB_MODELS  := $(foreach corner,$(CORNERS),$(REVB_HANDOFF)/$(DESIGN).$(corner).lib)
REVB_VIEWS   := $(REVB_HANDOFF)/$(DESIGN).v $(REVB_SPEFS) $(REVB_SDCS) $(REVB_HANDOFF)/$(DESIGN).lef $(REVB_MODELS)

.PHONY: revb-handoff
revb-handoff: $(REVB_VIEWS)

$(REVB_HANDOFF)/$(DESIGN).v: $(REVB)/final.v
	@mkdir -p $(REVB_HANDOFF)
	cp $< $@

$(foreach corner,$(CORNERS),$(REVB)/extract_$(corner).key): $(REVB)/extract_%.key: $(REVB)/final.odb FORCE
	$(call revb_key,$@,$(REVB)/final.odb flow/settings.tcl flow/extract.tcl,$* $(NUM_CORES))

$(REVB_SPEFS): $(REVB_HANDOFF)/$(DESIGN).%.spef: $(REVB)/extract_%.key
	BUILD_DIR=$(REVB) EXTRACT_CORNER=$* $(OPENROAD) flow/extract.tcl 2>&1 | tee $(REVB)/extract_$*.log; test $${PIPESTATUS[0]} -eq 0

$(REVB)/abstract.key: $(REVB)/final.odb FORCE
	$(call revb_key,$@,$(REVB)/final.odb flow/settings.tcl flow/abstract.tcl,$(NUM_CORES))

$(REVB_HANDOFF)/$(DESIGN).lef: $(REVB)/abstract.key
	BUILD_DIR=$(REVB) $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(REVB)/abstract.log; test $${PIPESTATUS[0]} -eq 0

$(foreach mode,$(MODES),$(REVB)/sdc_$(mode).key): $(REVB)/sdc_%.key: $(REVB_HANDOFF)/$(DESIGN).slow.spef FORCE
	$(call revb_key,$@,$(REVB)/final.odb $(REVB_HANDOFF)/$(DESIGN).slow.spef $(SETUP_FILES) flow/checks.tcl flow/mode_sdc.tcl constraints/$*.sdc,$* $(NUM_CORES))

$(REVB_SDCS): $(REVB_HANDOFF)/$(DESIGN).%.sdc: $(REVB)/sdc_%.key $(REVB)/macros/done
	BUILD_DIR=$(REVB) MODE=$* $(OPENROAD) flow/mode_sdc.tcl 2>&1 | tee $(REVB)/sdc_$*.log; test $${PIPESTATUS[0]} -eq 0

$(foreach corner,$(CORNERS),$(REVB)/model_$(corner).key): $(REVB)/model_%.key: $(REVB_HANDOFF)/$(DESIGN).%.spef $(REVB_HANDOFF)/$(DESIGN).func.sdc FORCE
	$(call revb_key,$@,$(REVB)/final.odb $(REVB_HANDOFF)/$(DESIGN).$*.spef $(REVB_HANDOFF)/$(DESIGN).func.sdc $(SETUP_FILES) flow/checks.tcl flow/timing_model.tcl,$* $(NUM_CORES))

$(REVB_MODELS): $(REVB_HANDOFF)/$(DESIGN).%.lib: $(REVB)/model_%.key $(REVB)/macros/done
	BUILD_DIR=$(REVB) TIMING_CORNERS=$* $(OPENROAD) flow/timing_model.tcl 2>&1 | tee $(REVB)/model_$*.log; test $${PIPESTATUS[0]} -eq 0
