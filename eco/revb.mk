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
