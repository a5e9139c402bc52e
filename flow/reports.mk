# Project reports

REPORTS := $(BUILD)/reports
STA ?= sta
STDCELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
IO_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib

# Liberty of each level at each corner, the top reading bp_core's timing view
LIBERTY_bp_core_slow := $(STDCELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(BUILD)/views/$(SRAM)_slow_1p08V_125C.lib
LIBERTY_bp_core_fast := $(STDCELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(BUILD)/views/$(SRAM)_fast_1p32V_m55C.lib
LIBERTY_berthoudpass_slow := $(STDCELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(IO_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(BUILD)/bp_core/bp_core_slow.lib
LIBERTY_berthoudpass_fast := $(STDCELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(IO_LIB)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(BUILD)/bp_core/bp_core_fast.lib

# Netlist that the constraint check reads: synth until the final netlists exist
REPORTS_NETLIST ?= synth

# Stop with the missing file named, because a report that can't run fails
define require
	@for file in $(1); do \
		if [ ! -f $$file ]; then echo "FAIL $@: $$file is missing$(if $(2), (make $(2)))"; exit 1; fi; \
	done
endef

.PHONY: reports constraints-check constraints-check-fails reports-fails

# Constraint set of each level and mode, against the timer's own checks
constraints-check:
	$(call require,$(foreach level,bp_core berthoudpass,$(BUILD)/$(level)/$(REPORTS_NETLIST).v $(LIBERTY_$(level)_slow)) \
		$(foreach level,bp_core berthoudpass,$(foreach mode,func shift,constraints/$(level)_$(mode).sdc)),bp_core-synth berthoudpass-synth)
	@mkdir -p $(REPORTS)/constraints
	@failed=""; \
	for level in bp_core berthoudpass; do \
		for mode in func shift; do \
			if [ $$level = bp_core ]; then liberty="$(LIBERTY_bp_core_slow)"; else liberty="$(LIBERTY_berthoudpass_slow)"; fi; \
			echo "== constraints-check: $$level $$mode"; \
			DESIGN=$$level MODE=$$mode NETLIST=$(BUILD)/$$level/$(REPORTS_NETLIST).v SDC=constraints/$${level}_$$mode.sdc \
				LIBERTY="$$liberty" $(STA) -no_splash -exit scripts/constraints_check.tcl \
				> $(REPORTS)/constraints/$${level}_$$mode.rpt 2>&1; status=$$?; \
			grep -v '^  ' $(REPORTS)/constraints/$${level}_$$mode.rpt; \
			grep -q '^constraints_check: 0 failed' $(REPORTS)/constraints/$${level}_$$mode.rpt || status=1; \
			if [ $$status -ne 0 ]; then failed="$$failed $$level/$$mode"; fi; \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "constraints-check: FAIL in$$failed, details in $(REPORTS)/constraints"; exit 1; fi; \
	echo "constraints-check: every level and mode passes"

# A constraint set with an unrelated crossing, overlapping exceptions and ports without delays, which must be
# refused for each of those faults and not merely stop
CONSTRAINT_FAULTS := "clock relations" "exception overlap" "check_setup inputs" "check_setup outputs"
constraints-check-fails:
	$(call require,$(BUILD)/berthoudpass/$(REPORTS_NETLIST).v $(LIBERTY_berthoudpass_slow),berthoudpass-synth)
	@mkdir -p $(REPORTS)/constraints
	@DESIGN=berthoudpass MODE=func NETLIST=$(BUILD)/berthoudpass/$(REPORTS_NETLIST).v \
		SDC=tests/cases/berthoudpass_func_faults.sdc LIBERTY="$(LIBERTY_berthoudpass_slow)" \
		$(STA) -no_splash -exit scripts/constraints_check.tcl > $(REPORTS)/constraints/faults.rpt 2>&1; \
	status=$$?; grep '^FAIL' $(REPORTS)/constraints/faults.rpt; \
	for fault in $(CONSTRAINT_FAULTS); do \
		if ! grep -q "^FAIL $$fault:" $(REPORTS)/constraints/faults.rpt; then \
			echo "constraints_check.tcl missed the fault: $$fault"; exit 1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "constraints_check.tcl passed a faulty constraint set"; exit 1; fi; \
	echo "constraints_check.tcl refused the faulty constraint set, as it must"
