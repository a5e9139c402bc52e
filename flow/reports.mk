# Project reports

REPORTS := $(BUILD)/reports
STA ?= sta
# Stop a session that hangs, so that it fails instead of holding the build
REPORT_TIMEOUT ?= 3600
STDCELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
IO_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib

# Liberty of each level at each corner, the top reading bp_core's timing view as the top's flow and sign-off read it
LIBERTY_bp_core_slow := $(STDCELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(BUILD)/views/$(SRAM)_slow_1p08V_125C.lib
LIBERTY_bp_core_fast := $(STDCELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(BUILD)/views/$(SRAM)_fast_1p32V_m55C.lib
LIBERTY_berthoudpass_slow := $(STDCELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(IO_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(BUILD)/berthoudpass/views/bp_core_flow_slow.lib
LIBERTY_berthoudpass_fast := $(STDCELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(IO_LIB)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(BUILD)/berthoudpass/views/bp_core_flow_fast.lib

# Netlists that the constraint check reads, the synthesized ones until the final netlists exist
CHECK_NETLIST_bp_core ?= $(BUILD)/bp_core/synth.v
CHECK_NETLIST_berthoudpass ?= $(BUILD)/berthoudpass/synth.v

# Stop with the missing file named, because a report that can't run fails
define require
	@for file in $(1); do \
		if [ ! -f $$file ]; then echo "FAIL $@: $$file is missing$(if $(2), (make $(2)))"; exit 1; fi; \
	done
endef

.PHONY: reports constraints-check constraints-check-fails reports-fails

# Constraint set of each level and mode, against the timer's own checks
constraints-check:
	$(call require,$(foreach level,bp_core berthoudpass,$(CHECK_NETLIST_$(level)) $(LIBERTY_$(level)_slow)) \
		$(foreach level,bp_core berthoudpass,$(foreach mode,func shift,constraints/$(level)_$(mode).sdc)),bp_core-synth berthoudpass-synth)
	@mkdir -p $(REPORTS)/constraints
	@failed=""; \
	for level in bp_core berthoudpass; do \
		for mode in func shift; do \
			if [ $$level = bp_core ]; then netlist=$(CHECK_NETLIST_bp_core); liberty="$(LIBERTY_bp_core_slow)"; \
			else netlist=$(CHECK_NETLIST_berthoudpass); liberty="$(LIBERTY_berthoudpass_slow)"; fi; \
			echo "== constraints-check: $$level $$mode"; \
			DESIGN=$$level MODE=$$mode NETLIST=$$netlist SDC=constraints/$${level}_$$mode.sdc \
				LIBERTY="$$liberty" timeout $(REPORT_TIMEOUT) $(STA) -no_splash -exit scripts/constraints_check.tcl \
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
	$(call require,$(CHECK_NETLIST_berthoudpass) $(LIBERTY_berthoudpass_slow),berthoudpass-synth)
	@mkdir -p $(REPORTS)/constraints
	@DESIGN=berthoudpass MODE=func NETLIST=$(CHECK_NETLIST_berthoudpass) \
		SDC=tests/cases/berthoudpass_func_faults.sdc LIBERTY="$(LIBERTY_berthoudpass_slow)" \
		timeout $(REPORT_TIMEOUT) $(STA) -no_splash -exit scripts/constraints_check.tcl > $(REPORTS)/constraints/faults.rpt 2>&1; \
	status=$$?; grep '^FAIL' $(REPORTS)/constraints/faults.rpt; \
	for fault in $(CONSTRAINT_FAULTS); do \
		if ! grep -q "^FAIL $$fault:" $(REPORTS)/constraints/faults.rpt; then \
			echo "constraints_check.tcl missed the fault: $$fault"; exit 1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "constraints_check.tcl passed a faulty constraint set"; exit 1; fi; \
	echo "constraints_check.tcl refused the faulty constraint set, as it must"

# Views of the routed design, as the sign-off run extracts them. REPORTS_VIEWS=place (or cts) reads that stage's
# databases with parasitics estimated from the placement instead, which exercises the scripts before routing and
# judges nothing.
SIGNOFF_OUT ?= $(BUILD)/signoff
REPORTS_VIEWS ?= routed
CORNER_NAME_slow := slow_1p08V_125C
CORNER_NAME_fast := fast_1p32V_m40C
#
# On the routed views the parasitics are those with fill (REPORTS_PARASITICS=fill): each level's nominal
# extraction with its fill (bp_core's final.spef, the top's final_fill.spef; fill_parasitics.tcl), scaled for each
# corner as sign-off scales its own. Sign-off's extraction leaves the fill out; REPORTS_PARASITICS=signoff reads
# its SPEF files instead, for comparison.
REPORTS_PARASITICS ?= fill
FILL_SPEF_bp_core := $(BUILD)/bp_core/final.spef
FILL_SPEF_berthoudpass := $(BUILD)/berthoudpass/final_fill.spef
ifeq ($(REPORTS_VIEWS),routed)
TOP_DB := $(BUILD)/berthoudpass/final.odb
NETLIST_bp_core := $(SIGNOFF_OUT)/bp_core/layout/final.v
NETLIST_berthoudpass := $(SIGNOFF_OUT)/berthoudpass/layout/final.v
ifeq ($(REPORTS_PARASITICS),fill)
spef = $(REPORTS)/fill_parasitics/$(1)/$(CORNER_NAME_$(2)).spef
ESTIMATES := $(foreach level,bp_core berthoudpass,$(foreach corner,slow fast,$(call spef,$(level),$(corner))))
else ifeq ($(REPORTS_PARASITICS),signoff)
spef = $(SIGNOFF_OUT)/$(1)/parasitics/$(CORNER_NAME_$(2)).spef
ESTIMATES :=
else
$(error REPORTS_PARASITICS is fill or signoff, not $(REPORTS_PARASITICS))
endif
top_parasitics = $(call spef,berthoudpass,$(1))
else
STAGE_VIEWS := $(REPORTS)/$(REPORTS_VIEWS)
TOP_DB := $(BUILD)/berthoudpass/$(REPORTS_VIEWS).odb
NETLIST_bp_core := $(STAGE_VIEWS)/bp_core.v
NETLIST_berthoudpass := $(STAGE_VIEWS)/berthoudpass.v
spef = $(STAGE_VIEWS)/$(1).spef
top_parasitics = placement
ESTIMATES := $(NETLIST_bp_core) $(NETLIST_berthoudpass)
endif

# Every report reruns on each call and reads what the flow left in build/, because a prerequisite on a database
# or view would let make rebuild the flow's stages from here.

# A level's parasitics with fill, scaled for a corner as sign-off scales its extraction (corner_spef.tcl)
define fill_spef_rule
$(REPORTS)/fill_parasitics/$(1)/$(CORNER_NAME_$(2)).spef: FORCE
	$$(call require,$(FILL_SPEF_$(1)),$(1)'s final parasitics with fill)
	@mkdir -p $$(@D)
	tclsh flow/common/scale_spef.tcl $(FILL_SPEF_$(1)) $(2) $$@
	@echo "$$@: $(FILL_SPEF_$(1)) scaled for $(2)"
endef
$(foreach level,bp_core berthoudpass,$(foreach corner,slow fast,$(eval $(call fill_spef_rule,$(level),$(corner)))))

# Netlist and estimated parasitics of each level at the stage that REPORTS_VIEWS names
$(STAGE_VIEWS)/%.v $(STAGE_VIEWS)/%.spef &: FORCE
	$(call require,$(BUILD)/$*/$(REPORTS_VIEWS).odb $(LIBERTY_$*_slow),$*-$(REPORTS_VIEWS))
	@mkdir -p $(@D)
	$(call timed,$(REPORTS_VIEWS)-views-$*,$(REPORTS),DB=$(BUILD)/$*/$(REPORTS_VIEWS).odb LIBERTY="$(LIBERTY_$*_slow)" \
		NETLIST=$(STAGE_VIEWS)/$*.v SPEF=$(STAGE_VIEWS)/$*.spef \
		timeout $(REPORT_TIMEOUT) $(OPENROAD) -threads 1 -exit scripts/placed_views.tcl)

.PHONY: lane-output-report lane-output-report-fails flat-timing flat-timing-fails clock-report clock-report-fails

# Camera lane spread and output window, one corner a session because out_clk is a forwarded clock
PAD_LIBERTY := $(IO_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib $(IO_LIB)/sg13g2_io_fast_1p32V_3p6V_m40C.lib

$(REPORTS)/lanes/%.txt: FORCE $(ESTIMATES)
	$(call require,$(TOP_DB) $(filter-out placement,$(call top_parasitics,$*)) $(LIBERTY_berthoudpass_$*),berthoudpass final database and signoff run)
	@mkdir -p $(@D)
	@rm -f $@
	$(call timed,lane-output-$*,$(REPORTS),CORNER=$* DB=$(TOP_DB) PARASITICS=$(call top_parasitics,$*) \
		SDC=constraints/berthoudpass_func.sdc LIBERTY="$(LIBERTY_berthoudpass_$*)" TABLE=$@.new \
		timeout $(REPORT_TIMEOUT) $(OPENROAD) -threads 1 -exit scripts/lane_output_report.tcl)
	@mv $@.new $@

lane-output-report: $(REPORTS)/lanes/slow.txt $(REPORTS)/lanes/fast.txt
	@$(PYTHON) scripts/lane_output_report.py $(addprefix --pad-liberty ,$(PAD_LIBERTY)) \
		slow=$(REPORTS)/lanes/slow.txt fast=$(REPORTS)/lanes/fast.txt > $(REPORTS)/lanes/report.txt; \
	status=$$?; cat $(REPORTS)/lanes/report.txt; exit $$status

# The same window with the output pads timed as another drive, for the choice of output drive (an estimate: the
# placement and wires are those of the chip as built). The chip has 16 mA pads since the report of run r30 chose
# them; the trial times the 30 mA pads it had before. OUTPUT_PAD_TRIAL=sg13g2_IOPadOut4mA times the lowest drive.
OUTPUT_PAD_TRIAL := sg13g2_IOPadOut30mA
$(REPORTS)/lanes_trial/%.txt: FORCE $(ESTIMATES)
	$(call require,$(TOP_DB) $(filter-out placement,$(call top_parasitics,$*)) $(LIBERTY_berthoudpass_$*),berthoudpass final database and signoff run)
	@mkdir -p $(@D)
	@rm -f $@
	$(call timed,lane-output-trial-$*,$(REPORTS),CORNER=$* DB=$(TOP_DB) PARASITICS=$(call top_parasitics,$*) \
		SDC=constraints/berthoudpass_func.sdc LIBERTY="$(LIBERTY_berthoudpass_$*)" TABLE=$@.new OUTPUT_PAD=$(OUTPUT_PAD_TRIAL) \
		timeout $(REPORT_TIMEOUT) $(OPENROAD) -threads 1 -exit scripts/lane_output_report.tcl)
	@mv $@.new $@

.PHONY: output-drive-report
output-drive-report: $(REPORTS)/lanes_trial/slow.txt $(REPORTS)/lanes_trial/fast.txt
	@echo "Output pads timed as $(OUTPUT_PAD_TRIAL)"
	@$(PYTHON) scripts/lane_output_report.py $(addprefix --pad-liberty ,$(PAD_LIBERTY)) \
		slow=$(REPORTS)/lanes_trial/slow.txt fast=$(REPORTS)/lanes_trial/fast.txt > $(REPORTS)/lanes_trial/report.txt; \
	status=$$?; cat $(REPORTS)/lanes_trial/report.txt; exit $$status

# Tables with a late bit on lane 2 and a short hold on out_valid, which the report must refuse for those faults
lane-output-report-fails:
	@mkdir -p $(REPORTS)
	@$(PYTHON) scripts/lane_output_report.py $(addprefix --pad-liberty ,$(PAD_LIBERTY)) \
		slow=tests/cases/lane_output_slow.txt fast=tests/cases/lane_output_fast.txt > $(REPORTS)/lanes_faults.txt; \
	status=$$?; grep -E '^FAIL (lane 2 spread|output window)' $(REPORTS)/lanes_faults.txt; \
	for fault in "lane 2 spread" "output window fast"; do \
		if ! grep -q "^FAIL $$fault:" $(REPORTS)/lanes_faults.txt; then \
			echo "lane_output_report.py missed the fault: $$fault"; exit 1; fi; \
	done; \
	if [ $$status -ne 1 ]; then echo "lane_output_report.py did not refuse the faulty tables (status $$status)"; exit 1; fi; \
	echo "lane_output_report.py refused the faulty tables, as it must"

# Flat timing of both levels in each mode and corner, one session each, with bp_core's parasitics under u_core
LIBERTY_flat_slow := $(LIBERTY_bp_core_slow) $(IO_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib
LIBERTY_flat_fast := $(LIBERTY_bp_core_fast) $(IO_LIB)/sg13g2_io_fast_1p32V_3p6V_m40C.lib
FLAT_INPUTS = $(NETLIST_bp_core) $(NETLIST_berthoudpass) $(call spef,bp_core,$(1)) $(call spef,berthoudpass,$(1)) \
	$(LIBERTY_flat_$(1))
FLAT_SESSIONS := $(foreach mode,func shift,$(foreach corner,slow fast,$(REPORTS)/flat/$(mode)_$(corner).rpt))

define flat_session
$(REPORTS)/flat/$(1)_$(2).rpt: FORCE $(ESTIMATES)
	$$(call require,$(call FLAT_INPUTS,$(2)),bp_core and berthoudpass signoff runs)
	@mkdir -p $$(@D)
	@rm -f $$@ $(if $(filter func,$(1)),$(REPORTS)/flat/clock_$(2).txt)
	$$(call timed,flat-$(1)-$(2),$(REPORTS),CORNER=$(2) MODE=$(1) LIBERTY="$(LIBERTY_flat_$(2))" \
		TOP_NETLIST=$(NETLIST_berthoudpass) CORE_NETLIST=$(NETLIST_bp_core) \
		TOP_SPEF=$(call spef,berthoudpass,$(2)) CORE_SPEF=$(call spef,bp_core,$(2)) \
		SDC=constraints/berthoudpass_$(1).sdc $(if $(filter func,$(1)),CLOCK_TABLE=$(REPORTS)/flat/clock_$(2).txt) \
		timeout $(REPORT_TIMEOUT) $$(STA) -no_splash -exit scripts/flat_timing.tcl)
	@cp $(REPORTS)/logs/flat-$(1)-$(2).log $$@
endef
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call flat_session,$(mode),$(corner)))))

flat-timing: $(FLAT_SESSIONS)
	@$(PYTHON) scripts/flat_timing_summary.py $(FLAT_SESSIONS) > $(REPORTS)/flat/summary.txt; \
	status=$$?; cat $(REPORTS)/flat/summary.txt; exit $$status

# A session with a hold miss and nets of bp_core without parasitics, which the summary must refuse
flat-timing-fails:
	@mkdir -p $(REPORTS)
	@$(PYTHON) scripts/flat_timing_summary.py tests/cases/flat_func_slow_faults.rpt > $(REPORTS)/flat_faults.txt; \
	status=$$?; grep '^FAIL' $(REPORTS)/flat_faults.txt; \
	for fault in "hold func slow" "parasitics func slow"; do \
		if ! grep -q "^FAIL $$fault:" $(REPORTS)/flat_faults.txt; then \
			echo "flat_timing_summary.py missed the fault: $$fault"; exit 1; fi; \
	done; \
	if [ $$status -ne 1 ]; then echo "flat_timing_summary.py did not refuse the session (status $$status)"; exit 1; fi; \
	echo "flat_timing_summary.py refused the faulty session, as it must"

# core_clk insertion and spread from the pad at both levels, from the flat sessions in func mode
clock-report: $(REPORTS)/flat/func_slow.rpt $(REPORTS)/flat/func_fast.rpt
	@$(PYTHON) scripts/clock_report.py slow=$(REPORTS)/flat/clock_slow.txt fast=$(REPORTS)/flat/clock_fast.txt \
		> $(REPORTS)/flat/clock_report.txt; status=$$?; cat $(REPORTS)/flat/clock_report.txt; exit $$status

# A tree that reaches bp_core late, which the clock report must refuse
clock-report-fails:
	@mkdir -p $(REPORTS)
	@$(PYTHON) scripts/clock_report.py slow=tests/cases/clock_table_late.txt > $(REPORTS)/clock_faults.txt; \
	status=$$?; grep '^FAIL' $(REPORTS)/clock_faults.txt; \
	for fault in "slow insertion" "slow spread"; do \
		if ! grep -q "^FAIL $$fault:" $(REPORTS)/clock_faults.txt; then \
			echo "clock_report.py missed the fault: $$fault"; exit 1; fi; \
	done; \
	if [ $$status -ne 1 ]; then echo "clock_report.py did not refuse the late tree (status $$status)"; exit 1; fi; \
	echo "clock_report.py refused the late tree, as it must"

# Floorplan targets of both levels by their own check, and the static IR drop of both levels added per rail
.PHONY: ir-report ir-report-fails
ir-report:
	$(call require,$(BUILD)/bp_core/place.odb $(BUILD)/berthoudpass/place.odb,bp_core-place berthoudpass-place)
	@mkdir -p $(REPORTS)/ir
	@failed=""; \
	for level in bp_core berthoudpass; do \
		echo "== ir-report: floorplan of $$level"; \
		timeout $(REPORT_TIMEOUT) $(OPENROAD) -python -exit scripts/check_floorplan.py $(BUILD)/$$level/place.odb flow/$$level/targets.json \
			> $(REPORTS)/ir/floorplan_$$level.txt 2>&1 || failed="$$failed floorplan/$$level"; \
		grep -E '^(PASS|FAIL) (utilization|aspect|keepout|pin sides)|^FAIL|^check_floorplan' $(REPORTS)/ir/floorplan_$$level.txt; \
	done; \
	echo "== ir-report: static IR drop per rail"; \
	$(PYTHON) scripts/ir_report.py --core $(SIGNOFF_OUT)/bp_core/report.json --top $(SIGNOFF_OUT)/berthoudpass/report.json \
		> $(REPORTS)/ir/ir.txt 2>&1 || failed="$$failed ir"; \
	cat $(REPORTS)/ir/ir.txt; \
	if [ -n "$$failed" ]; then echo "ir-report: FAIL in$$failed"; exit 1; fi; \
	echo "ir-report: floorplan targets and IR drop met"

# Sign-off figures in which bp_core and the top each keep their own budget but add to more than the chip's limit
ir-report-fails:
	@mkdir -p $(REPORTS)
	@$(PYTHON) scripts/ir_report.py --core tests/cases/ir_bp_core.json --top tests/cases/ir_berthoudpass.json \
		> $(REPORTS)/ir_faults.txt; status=$$?; grep '^FAIL' $(REPORTS)/ir_faults.txt; \
	if ! grep -q '^FAIL rail VDD:' $(REPORTS)/ir_faults.txt; then echo "ir_report.py missed the fault: rail VDD"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "ir_report.py did not refuse the drops (status $$status)"; exit 1; fi; \
	echo "ir_report.py refused the drops that add beyond the chip's limit, as it must"

# Routed signal layers of both levels, where signoff's own routing check counts the chip ports' bond pads
.PHONY: wire-layers wire-layers-fails
wire-layers:
	$(call require,$(BUILD)/bp_core/final.odb $(BUILD)/berthoudpass/final.odb,bp_core-final berthoudpass-gds)
	@mkdir -p $(REPORTS)/layers
	@failed=""; \
	for level in bp_core berthoudpass; do \
		echo "== wire-layers: $$level"; \
		timeout $(REPORT_TIMEOUT) $(OPENROAD) -python -exit scripts/check_wire_layers.py $(BUILD)/$$level/final.odb Metal5 \
			> $(REPORTS)/layers/$$level.txt 2>&1 || failed="$$failed $$level"; \
		grep -E '^(PASS|FAIL)' $(REPORTS)/layers/$$level.txt || failed="$$failed $$level(no verdict)"; \
	done; \
	if [ -n "$$failed" ]; then echo "wire-layers: FAIL in$$failed"; exit 1; fi

# The routed top held to Metal4, which its wires on Metal5 break
wire-layers-fails:
	$(call require,$(BUILD)/berthoudpass/final.odb,berthoudpass-gds)
	@mkdir -p $(REPORTS)/layers
	@timeout $(REPORT_TIMEOUT) $(OPENROAD) -python -exit scripts/check_wire_layers.py $(BUILD)/berthoudpass/final.odb Metal4 \
		> $(REPORTS)/layers/faults.txt 2>&1; status=$$?; grep '^FAIL' $(REPORTS)/layers/faults.txt; \
	if [ $$status -eq 0 ]; then echo "check_wire_layers.py passed wires above Metal4"; exit 1; fi; \
	echo "check_wire_layers.py refused the wires above Metal4, as it must"

# Antennas across the partition's edge, with the kit's antenna deck made stricter (scripts/antenna_strict.py):
# sign-off's antenna check reads each level's own wires, and the kit's deck counts a diode that only a higher
# metal joins, so neither sees a top wire that reaches a gate inside bp_core unprotected on a lower metal
# The deck runs on one thread over the whole filled chip, which took over two hours on run r36's chip
ANTENNA_TIMEOUT ?= 14400
.PHONY: antenna-strict antenna-strict-fails
antenna-strict:
	$(call require,$(BUILD)/berthoudpass/final.gds,berthoudpass-gds)
	@mkdir -p $(REPORTS)/antenna
	@rm -f $(REPORTS)/antenna/chip.lyrdb $(REPORTS)/antenna/chip.log
	$(PYTHON) scripts/antenna_strict.py deck $(REPORTS)/antenna/strict.drc
	$(call timed,antenna-strict,$(REPORTS),timeout $(ANTENNA_TIMEOUT) klayout -b -r $(REPORTS)/antenna/strict.drc \
		-rd input=$(abspath $(BUILD)/berthoudpass/final.gds) -rd topcell=berthoudpass -rd report=$(abspath $(REPORTS)/antenna/chip.lyrdb) \
		-rd log=$(abspath $(REPORTS)/antenna/chip.log))
	@$(PYTHON) scripts/antenna_strict.py report $(REPORTS)/antenna/chip.lyrdb $(REPORTS)/antenna/chip.log \
		> $(REPORTS)/antenna/chip.txt; status=$$?; cat $(REPORTS)/antenna/chip.txt; exit $$status

# An inverter whose input hangs on 1,000 um of Metal2 with no diode, which the check must refuse
antenna-strict-fails:
	@mkdir -p $(REPORTS)/antenna
	@rm -f $(REPORTS)/antenna/fault.lyrdb $(REPORTS)/antenna/fault.log
	@$(PYTHON) scripts/antenna_strict.py deck $(REPORTS)/antenna/strict.drc
	@$(PYTHON) scripts/antenna_strict.py fault $(REPORTS)/antenna/fault.gds
	@timeout 600 klayout -b -r $(REPORTS)/antenna/strict.drc -rd input=$(abspath $(REPORTS)/antenna/fault.gds) -rd topcell=antenna_fault \
		-rd report=$(abspath $(REPORTS)/antenna/fault.lyrdb) -rd log=$(abspath $(REPORTS)/antenna/fault.log) > $(REPORTS)/antenna/fault.out 2>&1 \
		|| { echo "antenna-strict-fails: klayout failed on the fault"; tail -n 20 $(REPORTS)/antenna/fault.out; exit 1; }
	@$(PYTHON) scripts/antenna_strict.py report $(REPORTS)/antenna/fault.lyrdb $(REPORTS)/antenna/fault.log \
		> $(REPORTS)/antenna/fault.txt; status=$$?; cat $(REPORTS)/antenna/fault.txt; \
	if ! grep -q '^FAIL antenna Ant.b_Metal2:' $(REPORTS)/antenna/fault.txt; then echo "antenna_strict.py missed Ant.b_Metal2"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "antenna_strict.py did not refuse the fault (status $$status)"; exit 1; fi; \
	echo "antenna_strict.py refused the unprotected gate, as it must"

# Every report of the project's own, and each of its checks shown to refuse a faulty input. The flat sessions
# serve both flat-timing and clock-report, so those two share one make call.
reports-fails: constraints-check-fails lane-output-report-fails flat-timing-fails clock-report-fails ir-report-fails \
	antenna-strict-fails

reports: reports-fails
	@failed=""; \
	for targets in constraints-check lane-output-report "flat-timing clock-report" ir-report "wire-layers wire-layers-fails" \
		antenna-strict; do \
		$(MAKE) --no-print-directory -k $$targets || failed="$$failed $$targets"; \
	done; \
	if [ -n "$$failed" ]; then echo "reports: FAIL in$$failed"; exit 1; fi; \
	echo "reports: every report passes"

# CI shows each report refusing its faulty input, which takes seconds once the top is synthesized
CI_TARGETS += reports-fails
