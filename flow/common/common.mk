# Shared flow rules

BUILD := build
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
OPENROAD ?= openroad
# The extraction rules of the flow's own extraction
RCX_RULES_FILE := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
SIGNOFF ?= signoff
THREADS := 4

.PHONY: FORCE
FORCE:

# Rewrite a stamp only when the content of its inputs changes, so that make reruns a stage for real edits alone;
# a second argument is a setting that the stage depends on, written into the stamp as text
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1)$(if $(2),; echo "$(2)"); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Run a stage, with its log and its time in seconds
# $(1) stage name, $(2) build folder, $(3) command
define timed
	@mkdir -p $(2)/logs
	@echo "== $(1): started, log in $(2)/logs/$(1).log"
	@start=$$(date +%s); \
	( $(3) ) > $(2)/logs/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(1) $$seconds s status $$status" >> $(2)/times.txt; \
	echo "== $(1): status $$status after $$seconds s"; \
	if [ $$status -ne 0 ]; then tail -n 30 $(2)/logs/$(1).log; exit $$status; fi
endef

# SRAM timing views
# Copy the kit's SRAM Liberty with the A_DOUT load limit in picofarads, because the kit gives 6.4e-14 in a
# picofarad library, which stops repair_design (RSZ-0169). The intended limit is 0.064 pF.
SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAM_CORNERS := slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C
SRAM_LIBS := $(foreach corner,$(SRAM_CORNERS),$(BUILD)/views/$(SRAM)_$(corner).lib)

$(BUILD)/views/$(SRAM)_%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(SRAM)_%.lib flow/common/common.mk
	@mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@
	@grep -q 'max_capacitance  : 0.064' $@ || { echo "$@: load limit not found"; rm $@; exit 1; }

SPACE := $(subst ,, )
COMMA := ,
