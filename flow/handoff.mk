# Final database, GDS and hand-off views after routing
# The Makefile includes this after its stage file lists.

HANDOFF      := $(BUILD)/handoff
MODES        := func shift
CORNERS      := slow fast
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_KIT     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
PYTHON_EXE   ?= $(PYTHON)

SPEFS     := $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN).$(corner).spef)
SPEF      := $(HANDOFF)/$(DESIGN).slow.spef
MODE_SDCS := $(foreach mode,$(MODES),$(HANDOFF)/$(DESIGN).$(mode).sdc)
MODELS    := $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN).$(corner).lib)
VIEWS     := $(HANDOFF)/$(DESIGN).v $(SPEFS) $(MODE_SDCS) $(HANDOFF)/$(DESIGN).lef $(MODELS)

GDS_TECH := $(PLATFORM_DIR)/sky130hd.lyt
GDS_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
            $(foreach name,$(SRAMS),$(BUILD)/macros/$(name).lef)
GDS_LIBS := $(CELL_KIT)/gds/sky130_fd_sc_hd.gds $(foreach name,$(SRAMS),$(SRAM_KIT)/gds/$(name).gds)

FINAL_FILES    := $(BUILD)/timing_eco.odb $(SETUP_FILES) flow/final.tcl
GDS_FILES      := $(BUILD)/final.def flow/gds.py $(GDS_TECH) $(GDS_LEFS) $(GDS_LIBS)
EXTRACT_FILES  := $(BUILD)/final.odb flow/settings.tcl flow/extract.tcl \
                  $(foreach rules,max nom min,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rules).calibre)
ABSTRACT_FILES := $(BUILD)/final.odb flow/settings.tcl flow/abstract.tcl
SDC_FILES      := $(BUILD)/final.odb $(SPEF) $(SETUP_FILES) flow/checks.tcl flow/mode_sdc.tcl
MODEL_FILES    := $(BUILD)/final.odb $(HANDOFF)/$(DESIGN).func.sdc $(SETUP_FILES) flow/checks.tcl flow/timing_model.tcl

.PHONY: final gds handoff
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
handoff: $(VIEWS)

$(BUILD)/final.key: $(BUILD)/timing_eco.odb FORCE
	$(call update_key,$@,$(FINAL_FILES),$(NUM_CORES))

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final_pg.v &: $(BUILD)/final.key
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/final.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/gds.key: $(BUILD)/final.def $(BUILD)/macros/done FORCE
	$(call update_key,$@,$(GDS_FILES),$(SRAMS))

$(BUILD)/final.gds: $(BUILD)/gds.key
	$(PYTHON_EXE) flow/gds.py $(BUILD)/final.def $@ --tech $(GDS_TECH) --lef $(GDS_LEFS) --gds $(GDS_LIBS) \
	    2>&1 | tee $(BUILD)/gds.log; test $${PIPESTATUS[0]} -eq 0

$(HANDOFF)/$(DESIGN).v: $(BUILD)/final.v
	@mkdir -p $(HANDOFF)
	cp $< $@

# One session per corner
$(foreach corner,$(CORNERS),$(BUILD)/extract_$(corner).key): $(BUILD)/extract_%.key: $(BUILD)/final.odb FORCE
	$(call update_key,$@,$(EXTRACT_FILES),$* $(NUM_CORES))

$(SPEFS): $(HANDOFF)/$(DESIGN).%.spef: $(BUILD)/extract_%.key
	EXTRACT_CORNER=$* $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/extract_$*.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/abstract.key: $(BUILD)/final.odb FORCE
	$(call update_key,$@,$(ABSTRACT_FILES),$(NUM_CORES))

$(HANDOFF)/$(DESIGN).lef: $(BUILD)/abstract.key
	$(OPENROAD) flow/abstract.tcl 2>&1 | tee $(BUILD)/abstract.log; test $${PIPESTATUS[0]} -eq 0

# One session per mode and per corner
$(foreach mode,$(MODES),$(BUILD)/sdc_$(mode).key): $(BUILD)/sdc_%.key: $(SPEF) FORCE
	$(call update_key,$@,$(SDC_FILES) constraints/$*.sdc,$* $(NUM_CORES))

$(MODE_SDCS): $(HANDOFF)/$(DESIGN).%.sdc: $(BUILD)/sdc_%.key
	MODE=$* $(OPENROAD) flow/mode_sdc.tcl 2>&1 | tee $(BUILD)/sdc_$*.log; test $${PIPESTATUS[0]} -eq 0

$(foreach corner,$(CORNERS),$(BUILD)/model_$(corner).key): $(BUILD)/model_%.key: $(HANDOFF)/$(DESIGN).%.spef $(HANDOFF)/$(DESIGN).func.sdc FORCE
	$(call update_key,$@,$(MODEL_FILES) $(HANDOFF)/$(DESIGN).$*.spef,$* $(NUM_CORES))

$(MODELS): $(HANDOFF)/$(DESIGN).%.lib: $(BUILD)/model_%.key
	TIMING_CORNERS=$* $(OPENROAD) flow/timing_model.tcl 2>&1 | tee $(BUILD)/model_$*.log; test $${PIPESTATUS[0]} -eq 0
