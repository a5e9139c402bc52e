# Chip top rules

BERTHOUDPASS := $(BUILD)/berthoudpass
BERTHOUDPASS_FLOW := flow/berthoudpass
# bp_core's views, placed database and layout, all from one folder
BP_CORE_DIR ?= $(BUILD)/bp_core
# The chip's RTL less bp_core's own files, which the abstract stands for
BERTHOUDPASS_RTL ?= $(shell $(PYTHON) -c 'import json; core = json.load(open("designs/bp_core.json"))["files"]; \
	print(" ".join(name for name in json.load(open("design.json"))["files"] if name not in core))')
BERTHOUDPASS_WORK := $(abspath $(BERTHOUDPASS))/orfs
BERTHOUDPASS_RESULTS := $(BERTHOUDPASS_WORK)/results/ihp-sg13g2/berthoudpass/base
BERTHOUDPASS_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(BERTHOUDPASS_FLOW)/config.mk) WORK_HOME=$(BERTHOUDPASS_WORK) \
	NUM_CORES=$(THREADS) BERTHOUDPASS_RTL="$(abspath $(BERTHOUDPASS_RTL))" BP_CORE_VIEWS=$(abspath $(BP_CORE_DIR)) \
	BP_CORE_FLOW_VIEWS=$(abspath $(BERTHOUDPASS_VIEWS)) BP_CORE_CLOCK_TREE=$(BP_CORE_CLOCK_TREE) \
	$(BERTHOUDPASS_FLOW_ARGS)
BERTHOUDPASS_SDC := constraints/berthoudpass_func.sdc constraints/berthoudpass_shift.sdc
BERTHOUDPASS_VIEWS := $(BERTHOUDPASS)/views
BERTHOUDPASS_ABSTRACT := $(BERTHOUDPASS_VIEWS)/bp_core_flow.lef $(BERTHOUDPASS_VIEWS)/bp_core_flow_slow.lib \
	$(BERTHOUDPASS_VIEWS)/bp_core_flow_fast.lib
CELL_LIB_slow := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_fast := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_LIB_typ := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: berthoudpass-synth berthoudpass-floorplan berthoudpass-place berthoudpass-cts berthoudpass-grt \
	berthoudpass-congestion berthoudpass-route berthoudpass-final berthoudpass-gds berthoudpass-pad-pairs berthoudpass-check berthoudpass-check-fails \
	berthoudpass-scan berthoudpass-early berthoudpass-early-synth berthoudpass-ci berthoudpass-timing \
	berthoudpass-picture berthoudpass-clean

berthoudpass-synth: $(BERTHOUDPASS)/synth.odb
berthoudpass-floorplan: $(BERTHOUDPASS)/floorplan.odb
berthoudpass-place: $(BERTHOUDPASS)/place.odb
berthoudpass-cts: $(BERTHOUDPASS)/cts.odb
berthoudpass-grt: $(BERTHOUDPASS)/grt.odb
berthoudpass-route: $(BERTHOUDPASS)/route.odb
berthoudpass-final: $(BERTHOUDPASS)/final.odb

# bp_core's timing views as the top's flow reads them, rewritten only when they change
$(BERTHOUDPASS_VIEWS)/bp_core_flow_%.lib: $(BP_CORE_DIR)/bp_core_%.lib $(BERTHOUDPASS_FLOW)/core_view.py FORCE
	@mkdir -p $(@D)
	$(PYTHON) $(BERTHOUDPASS_FLOW)/core_view.py $< $(CELL_LIB_$*) $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BERTHOUDPASS_VIEWS)/bp_core_flow.lef: $(BP_CORE_DIR)/bp_core.lef $(BERTHOUDPASS_FLOW)/core_lef.py FORCE
	@mkdir -p $(@D)
	$(PYTHON) $(BERTHOUDPASS_FLOW)/core_lef.py $< $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BERTHOUDPASS_VIEWS)/bp_core_flow_typ.lib: $(BERTHOUDPASS_VIEWS)/bp_core_typ.lib $(BERTHOUDPASS_FLOW)/core_view.py
	$(PYTHON) $(BERTHOUDPASS_FLOW)/core_view.py $< $(CELL_LIB_typ) $@

# Synthesis, with bp_core as a black box from its abstract, which bp_core's
# own rules bring up to date first
$(BERTHOUDPASS)/stamps/synth: $(BERTHOUDPASS_ABSTRACT) FORCE
	$(call content_stamp,$(BERTHOUDPASS_RTL) $(BERTHOUDPASS_FLOW)/config.mk $(BERTHOUDPASS_SDC) $(BERTHOUDPASS_ABSTRACT))

$(BERTHOUDPASS)/synth.odb: $(BERTHOUDPASS)/stamps/synth
	$(call timed,berthoudpass-synth,$(BERTHOUDPASS),$(BERTHOUDPASS_ORFS) do-yosys-canonicalize do-yosys do-1_synth)
	cp $(BERTHOUDPASS_RESULTS)/1_2_yosys.v $(BERTHOUDPASS)/synth.v
	cp $(BERTHOUDPASS_RESULTS)/1_synth.odb $@
	$(PYTHON) flow/common/cell_count.py $(BERTHOUDPASS_WORK)/reports/ihp-sg13g2/berthoudpass/base/synth_stat.txt \
		> $(BERTHOUDPASS)/synth_cells.txt
	cat $(BERTHOUDPASS)/synth_cells.txt

# Pad ring, bp_core, keep-out, scan flip-flops, regions and power grid.
# The core is sized from bp_core's placed database, so its content is an input.
$(BERTHOUDPASS)/stamps/floorplan: $(BERTHOUDPASS)/stamps/synth FORCE
	$(call content_stamp,$< $(BP_CORE_DIR)/place.odb $(BERTHOUDPASS_FLOW)/config.mk $(BERTHOUDPASS_FLOW)/size.tcl \
		$(BERTHOUDPASS_FLOW)/pad_ring.tcl $(BERTHOUDPASS_FLOW)/scan.tcl $(BERTHOUDPASS_FLOW)/macro_place.tcl \
		$(BERTHOUDPASS_FLOW)/regions.tcl $(BERTHOUDPASS_FLOW)/rows.tcl $(BERTHOUDPASS_FLOW)/pdn.tcl flow/common/tracks.tcl \
		flow/common/fastroute.tcl)

$(BERTHOUDPASS)/floorplan.odb: $(BERTHOUDPASS)/stamps/floorplan $(BERTHOUDPASS)/synth.odb
	$(call timed,berthoudpass-floorplan,$(BERTHOUDPASS),$(BERTHOUDPASS_ORFS) do-floorplan)
	cp $(BERTHOUDPASS_RESULTS)/2_floorplan.odb $@
	$(call timed,berthoudpass-floorplan-report,$(BERTHOUDPASS),BERTHOUDPASS_DB=$(abspath $@) \
		BERTHOUDPASS_REPORT=$(abspath $(BERTHOUDPASS))/floorplan.rpt \
		$(BERTHOUDPASS_ORFS) run RUN_SCRIPT=$(abspath $(BERTHOUDPASS_FLOW))/floorplan_report.tcl)
	cat $(BERTHOUDPASS)/floorplan.rpt

# Global placement, then repair, legalization and timing repair
$(BERTHOUDPASS)/stamps/place: $(BERTHOUDPASS)/stamps/floorplan FORCE
	$(call content_stamp,$< $(BERTHOUDPASS_FLOW)/config.mk $(BERTHOUDPASS_FLOW)/post_global_place.tcl \
		$(BERTHOUDPASS_FLOW)/scan_chains.tcl $(BERTHOUDPASS_FLOW)/scan_walk.tcl \
		$(BERTHOUDPASS_FLOW)/forwarded_clock.tcl $(BERTHOUDPASS_FLOW)/pre_repair_timing.tcl \
		$(BERTHOUDPASS_FLOW)/post_repair_timing.tcl)

$(BERTHOUDPASS)/place.odb: $(BERTHOUDPASS)/stamps/place $(BERTHOUDPASS)/floorplan.odb
	$(call timed,berthoudpass-global-place,$(BERTHOUDPASS),$(BERTHOUDPASS_ORFS) \
		do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	cp $(BERTHOUDPASS_RESULTS)/3_3_place_gp.odb $(BERTHOUDPASS)/global_place.odb
	$(call timed,berthoudpass-detail-place,$(BERTHOUDPASS),$(BERTHOUDPASS_ORFS) \
		do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call timed,berthoudpass-place-repair,$(BERTHOUDPASS),$(BERTHOUDPASS_ORFS) do-3_6_place_repair_timing)
	cp $(BERTHOUDPASS_RESULTS)/3_6_place_repair_timing.odb $(BERTHOUDPASS_RESULTS)/3_place.odb
	cp $(BERTHOUDPASS_RESULTS)/3_6_place_repair_timing.odb $@

# Clock trees, then setup and hold repair at both corners with the trees propagated
$(BERTHOUDPASS)/stamps/cts: $(BERTHOUDPASS)/stamps/place FORCE
	$(call content_stamp,$< $(BERTHOUDPASS_FLOW)/config.mk $(BERTHOUDPASS_FLOW)/pre_cts.tcl $(BERTHOUDPASS_FLOW)/post_cts.tcl \
		$(BERTHOUDPASS_FLOW)/clock_taps.tcl flow/common/clock_fanout.tcl $(BERTHOUDPASS_FLOW)/clock_leaf.tcl $(BERTHOUDPASS_FLOW)/forwarded_clock.tcl \
		$(BERTHOUDPASS_FLOW)/shift_hold.tcl constraints/berthoudpass_shift.sdc flow/common/corner_spef.tcl,clock tree $(BP_CORE_CLOCK_TREE))

# The tree and the functional repair, then hold repair in shift mode in a session of its own
$(BERTHOUDPASS)/cts.odb: $(BERTHOUDPASS)/stamps/cts $(BERTHOUDPASS)/place.odb
	$(call timed,berthoudpass-cts,$(BERTHOUDPASS),$(BERTHOUDPASS_ORFS) do-cts)
	$(call timed,berthoudpass-shift-hold,$(BERTHOUDPASS),SHIFT_HOLD_IN=$(BERTHOUDPASS_RESULTS)/4_cts.odb \
		SHIFT_HOLD_OUT=$(BERTHOUDPASS_RESULTS)/4_cts.odb SHIFT_SDC=$(abspath constraints/berthoudpass_shift.sdc) \
		$(BERTHOUDPASS_ORFS) run RUN_SCRIPT=$(abspath $(BERTHOUDPASS_FLOW))/shift_hold.tcl)
	@grep "^shift hold" $(BERTHOUDPASS)/logs/berthoudpass-shift-hold.log
	cp $(BERTHOUDPASS_RESULTS)/4_cts.odb $@
	$(call stage_timing,$@,cts,)

# Timing of a stage's database at both corners, one corner a session
# $(1) database, $(2) report stem, $(3) SPEF or nothing
define stage_timing
	$(foreach corner,slow fast,$(call timed,berthoudpass-timing-$(2)-$(corner),$(BERTHOUDPASS),CORNER=$(corner) \
		BERTHOUDPASS_DB=$(abspath $(1)) BERTHOUDPASS_SDC=$(abspath constraints/berthoudpass_func.sdc) BERTHOUDPASS_SPEF=$(3) \
		BERTHOUDPASS_REPORT=$(abspath $(BERTHOUDPASS))/timing_$(2)_$(corner).rpt $(BERTHOUDPASS_ORFS) run \
		RUN_SCRIPT=$(abspath $(BERTHOUDPASS_FLOW))/stage_timing.tcl)
	@sed -n '/^== summary/,/^== capture/p' $(BERTHOUDPASS)/timing_$(2)_$(corner).rpt
	)
endef

# Global routing with antenna diodes at bp_core's pins, repair and antenna repair
$(BERTHOUDPASS)/stamps/grt: $(BERTHOUDPASS)/stamps/cts FORCE
	$(call content_stamp,$< $(BERTHOUDPASS_FLOW)/config.mk $(BERTHOUDPASS_FLOW)/pre_global_route.tcl \
		$(BERTHOUDPASS_FLOW)/post_global_route.tcl $(BERTHOUDPASS_FLOW)/core_diodes.tcl flow/common/fastroute.tcl \
		$(BERTHOUDPASS_FLOW)/shift_hold_grt.tcl)

# Global routing with the functional repair, then shift-mode hold in a session of its own
$(BERTHOUDPASS)/grt.odb: $(BERTHOUDPASS)/stamps/grt $(BERTHOUDPASS)/cts.odb
	$(call timed,berthoudpass-grt,$(BERTHOUDPASS),$(BERTHOUDPASS_ORFS) do-5_1_grt)
	@sed -n '/GRT-0096/,/^Total/p' $(BERTHOUDPASS)/logs/berthoudpass-grt.log | tail -n 12
	$(call timed,berthoudpass-shift-hold-grt,$(BERTHOUDPASS),SHIFT_HOLD_IN=$(BERTHOUDPASS_RESULTS)/5_1_grt.odb \
		SHIFT_HOLD_OUT=$(BERTHOUDPASS_RESULTS)/5_1_grt.odb SHIFT_SDC=$(abspath constraints/berthoudpass_shift.sdc) \
		$(BERTHOUDPASS_ORFS) run RUN_SCRIPT=$(abspath $(BERTHOUDPASS_FLOW))/shift_hold_grt.tcl)
	@grep -E "^shift hold|GRT-0096|^Total" $(BERTHOUDPASS)/logs/berthoudpass-shift-hold-grt.log
	cp $(BERTHOUDPASS_RESULTS)/5_1_grt.odb $@
	$(call stage_timing,$@,grt,)

# Congestion map and layout picture of the global route, read before detailed routing
berthoudpass-congestion: $(BERTHOUDPASS)/grt.odb
	DB=$(abspath $<) BOXES=$(abspath $(BERTHOUDPASS))/grt_boxes.txt $(OPENROAD) -exit flow/common/picture.tcl
	klayout -zz -r flow/common/picture.py -rd boxes=$(abspath $(BERTHOUDPASS))/grt_boxes.txt \
		-rd picture=$(abspath $(BERTHOUDPASS))/grt.png
	touch $(BERTHOUDPASS_WORK)/reports/ihp-sg13g2/berthoudpass/base/congestion.rpt
	klayout -zz -r flow/common/congestion_picture.py -rd boxes=$(abspath $(BERTHOUDPASS))/grt_boxes.txt \
		-rd report=$(BERTHOUDPASS_WORK)/reports/ihp-sg13g2/berthoudpass/base/congestion.rpt \
		-rd picture=$(abspath $(BERTHOUDPASS))/grt_congestion.png

# Detailed routing with antenna repair, then fill cells
$(BERTHOUDPASS)/stamps/route: $(BERTHOUDPASS)/stamps/grt FORCE
	$(call content_stamp,$< $(BERTHOUDPASS_FLOW)/config.mk $(BERTHOUDPASS_FLOW)/route_hold_find.tcl \
		$(BERTHOUDPASS_FLOW)/route_hold_eco.tcl flow/common/corner_spef.tcl)

# Then a hold ECO on the extracted wires (route_hold_find.tcl lists, route_hold_eco.tcl mends)
$(BERTHOUDPASS)/route.odb: $(BERTHOUDPASS)/stamps/route $(BERTHOUDPASS)/grt.odb
	$(call timed,berthoudpass-route,$(BERTHOUDPASS),$(BERTHOUDPASS_ORFS) do-5_2_route)
	@grep -E "DRT-0199|Number of violations|antenna" $(BERTHOUDPASS)/logs/berthoudpass-route.log | tail -n 6
	$(call timed,berthoudpass-route-hold-find,$(BERTHOUDPASS),$(BERTHOUDPASS_ORFS) run \
		RUN_SCRIPT=$(abspath $(BERTHOUDPASS_FLOW))/route_hold_find.tcl RUN_LOG_NAME_STEM=5_2_route_hold_find)
	@grep -E "^route hold eco( before|: [0-9]+ endpoints)" $(BERTHOUDPASS)/logs/berthoudpass-route-hold-find.log
	$(call timed,berthoudpass-route-hold-eco,$(BERTHOUDPASS),$(BERTHOUDPASS_ORFS) run \
		RUN_SCRIPT=$(abspath $(BERTHOUDPASS_FLOW))/route_hold_eco.tcl RUN_LOG_NAME_STEM=5_2_route_hold_eco)
	@grep "^route hold eco" $(BERTHOUDPASS)/logs/berthoudpass-route-hold-eco.log
	$(call timed,berthoudpass-fill-cells,$(BERTHOUDPASS),$(BERTHOUDPASS_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $(BERTHOUDPASS_RESULTS)/5_route.odb $@

# Final database, netlist, DEF and extracted parasitics
$(BERTHOUDPASS)/final.odb: $(BERTHOUDPASS)/route.odb
	$(call timed,berthoudpass-final,$(BERTHOUDPASS),$(BERTHOUDPASS_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	cp $(BERTHOUDPASS_RESULTS)/6_final.v $(BERTHOUDPASS)/final.v
	cp $(BERTHOUDPASS_RESULTS)/6_final.def $(BERTHOUDPASS)/final.def
	cp $(BERTHOUDPASS_RESULTS)/6_final.spef $(BERTHOUDPASS)/final.spef
	cp $(BERTHOUDPASS_RESULTS)/6_final.odb $@
	$(call stage_timing,$@,final,$(abspath $(BERTHOUDPASS))/final.spef)

$(BERTHOUDPASS)/final.v $(BERTHOUDPASS)/final.def: $(BERTHOUDPASS)/final.odb

# Chip GDS: the routed top with the cell libraries and bp_core's own layout,
# the kit's seal ring, Activ, GatPoly, Metal1 and Metal2 fill of its own, and
# the kit's metal fill in the space that is left
BERTHOUDPASS_GDS := $(BERTHOUDPASS)/gds
BERTHOUDPASS_KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
BERTHOUDPASS_KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
BERTHOUDPASS_LIBRARIES := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/gds/,sg13g2_stdcell.gds sg13g2_io.gds \
	bondpad_70x70.gds $(SRAM).gds)
BP_CORE_GDS = $(wildcard $(BP_CORE_DIR)/final.gds)

$(BERTHOUDPASS)/final.gds: $(BERTHOUDPASS)/final.odb $(BERTHOUDPASS_FLOW)/chip_gds.py $(BERTHOUDPASS_FLOW)/chip_fill.py \
		$(BERTHOUDPASS_FLOW)/chip_metal_fill.py $(BERTHOUDPASS_FLOW)/fill_areas.tcl $(BP_CORE_GDS)
	@mkdir -p $(BERTHOUDPASS_GDS)
	$(BERTHOUDPASS_ORFS) do-klayout_tech do-klayout > $(BERTHOUDPASS)/logs/berthoudpass-klayout-tech.log
	@# The kit's script draws its width along y
	$(call timed,berthoudpass-seal-ring,$(BERTHOUDPASS),$(BERTHOUDPASS_KIT_KLAYOUT) -r $(BERTHOUDPASS_KIT_SCRIPTS)/sealring.py \
		$$(awk '/^UNITS/ { units = $$4 } /^DIEAREA/ { print "-rd height=" $$7 / units " -rd width=" $$8 / units }' \
		$(BERTHOUDPASS_RESULTS)/6_final.def) -rd output=$(abspath $(BERTHOUDPASS_GDS))/sealring.gds)
	$(call timed,berthoudpass-gds-merge,$(BERTHOUDPASS),klayout -zz -r $(BERTHOUDPASS_FLOW)/chip_gds.py \
		-rd tech=$(BERTHOUDPASS_WORK)/objects/ihp-sg13g2/berthoudpass/base/klayout.lyt \
		-rd in_def=$(BERTHOUDPASS_RESULTS)/6_final.def -rd design=berthoudpass -rd libraries="$(BERTHOUDPASS_LIBRARIES)" \
		-rd core="$(abspath $(BP_CORE_GDS))" -rd seal=$(BERTHOUDPASS_GDS)/sealring.gds -rd out=$(BERTHOUDPASS_GDS)/merged.gds)
	@grep "^chip_gds" $(BERTHOUDPASS)/logs/berthoudpass-gds-merge.log
	$(call timed,berthoudpass-fill-areas,$(BERTHOUDPASS),BERTHOUDPASS_DB=$(abspath $<) \
		BERTHOUDPASS_AREAS=$(abspath $(BERTHOUDPASS_GDS))/fill_areas.txt $(OPENROAD) -exit $(BERTHOUDPASS_FLOW)/fill_areas.tcl)
	$(call timed,berthoudpass-fill-activ,$(BERTHOUDPASS),klayout -zz -r $(BERTHOUDPASS_FLOW)/chip_fill.py \
		-rd in_gds=$(BERTHOUDPASS_GDS)/merged.gds -rd areas=$(BERTHOUDPASS_GDS)/fill_areas.txt -rd design=berthoudpass \
		-rd out=$(BERTHOUDPASS_GDS)/activ_filled.gds)
	@grep "^chip_fill" $(BERTHOUDPASS)/logs/berthoudpass-fill-activ.log
	$(call timed,berthoudpass-fill-lower-metal,$(BERTHOUDPASS),klayout -zz -r $(BERTHOUDPASS_FLOW)/chip_metal_fill.py \
		-rd in_gds=$(BERTHOUDPASS_GDS)/activ_filled.gds -rd areas=$(BERTHOUDPASS_GDS)/fill_areas.txt -rd design=berthoudpass \
		-rd out=$(BERTHOUDPASS_GDS)/metal_filled.gds)
	@grep "^chip_metal_fill" $(BERTHOUDPASS)/logs/berthoudpass-fill-lower-metal.log
	$(call timed,berthoudpass-fill-metal,$(BERTHOUDPASS),$(BERTHOUDPASS_KIT_KLAYOUT) -r $(BERTHOUDPASS_KIT_SCRIPTS)/filler.py \
		-rd no_activ -rd output_file=$(abspath $@) $(BERTHOUDPASS_GDS)/metal_filled.gds)
	@test -s $@ || { echo "$@: not written"; exit 1; }

# The top's parasitics with the chip's fill as the GDS draws it outside bp_core (bp_core's own fill is in its
# parasitics), taken as grounded neighbours (fill_parasitics.tcl); nominal, as the flow extracts
$(BERTHOUDPASS)/final_fill.spef: $(BERTHOUDPASS)/final.gds flow/common/gds_fill_boxes.py flow/common/fill_parasitics.tcl \
		flow/common/fill_lib.tcl
	@awk '/^dbu/ { units = $$2 } /^macro/ { printf "%.3f %.3f %.3f %.3f\n", $$2 / units, $$3 / units, $$4 / units, $$5 / units; n++ } \
		END { if (n != 1 || !units) exit 1 }' $(BERTHOUDPASS_GDS)/fill_areas.txt > $(BERTHOUDPASS_GDS)/core_box.txt \
		|| { echo "$(BERTHOUDPASS_GDS)/fill_areas.txt: not one bp_core box with its units"; exit 1; }
	@echo "top fill: bp_core's box $$(cat $(BERTHOUDPASS_GDS)/core_box.txt) um left out"
	$(call timed,berthoudpass-fill-boxes,$(BERTHOUDPASS),klayout -zz -r flow/common/gds_fill_boxes.py -rd in_gds=$(abspath $<) \
		-rd cell=berthoudpass -rd dbu_per_um=$$(awk '/^dbu/ { print $$2 }' $(BERTHOUDPASS_GDS)/fill_areas.txt) \
		-rd exclude="$$(cat $(BERTHOUDPASS_GDS)/core_box.txt)" -rd out=$(abspath $(BERTHOUDPASS_GDS))/fill_boxes.txt)
	@grep "^gds_fill_boxes" $(BERTHOUDPASS)/logs/berthoudpass-fill-boxes.log
	$(call timed,berthoudpass-fill-parasitics,$(BERTHOUDPASS),DB=$(abspath $(BERTHOUDPASS))/final.odb \
		FILL_BOXES=$(abspath $(BERTHOUDPASS_GDS))/fill_boxes.txt RCX_RULES=$(RCX_RULES_FILE) OUT=$(abspath $@) \
		$(OPENROAD) -threads $(THREADS) -exit flow/common/fill_parasitics.tcl)
	@grep "^fill_parasitics" $(BERTHOUDPASS)/logs/berthoudpass-fill-parasitics.log

# The GDS and every view that the top's sign-off reads, and the top's parasitics with fill for the reports
berthoudpass-gds: $(BERTHOUDPASS)/final.gds $(BERTHOUDPASS_VIEWS)/bp_core_flow_typ.lib $(BERTHOUDPASS)/final_fill.spef

# DRC of every supply pad abutting every pad type, which gives pad_ring.tcl its clashing pairs
berthoudpass-pad-pairs:
	@rm -rf $(BERTHOUDPASS)/pad_pairs
	@mkdir -p $(BERTHOUDPASS)/pad_pairs
	$(PYTHON) $(BERTHOUDPASS_FLOW)/pad_pairs.py $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_io.gds \
		$(BERTHOUDPASS)/pad_pairs/pad_pairs.gds $(BERTHOUDPASS)/pad_pairs/pad_pairs.txt
	$(call timed,berthoudpass-pad-pairs-drc,$(BERTHOUDPASS),$(PYTHON) \
		$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(BERTHOUDPASS)/pad_pairs/pad_pairs.gds \
		--topcell=pad_pairs --run_dir=$(BERTHOUDPASS)/pad_pairs/drc --mp=$(THREADS) --disable_extra_rules --no_density; true)
	$(PYTHON) $(BERTHOUDPASS_FLOW)/pad_pairs_report.py $$(ls $(BERTHOUDPASS)/pad_pairs/drc/pad_pairs_pad_pairs_*.lyrdb) \
		$(BERTHOUDPASS)/pad_pairs/pad_pairs.txt

# Typical view of bp_core for sign-off: the routed views' own where BP_CORE_DIR has one, else written from the
# placed database, since the placed abstract leaves it out
ifneq ($(wildcard $(BP_CORE_DIR)/bp_core_typ.lib),)
$(BERTHOUDPASS)/views/bp_core_typ.lib: $(BP_CORE_DIR)/bp_core_typ.lib
	@mkdir -p $(@D)
	cp $< $@
else
$(BERTHOUDPASS)/views/bp_core_typ.lib: $(BP_CORE_DIR)/place.odb flow/common/abstract.tcl \
		$(BUILD)/views/$(SRAM)_typ_1p20V_25C.lib
	@mkdir -p $(@D)
	$(call timed,berthoudpass-core-typical,$(BERTHOUDPASS),CORNER=typ DB=$(abspath $<) OUT=$(abspath $(@D)) \
		BP_CORE_SDC=$(abspath constraints/bp_core_func.sdc) $(OPENROAD) -threads $(THREADS) -exit flow/common/abstract.tcl)
endif

# Floorplan targets, and a wrong targets file that the check must refuse
berthoudpass-check: $(BERTHOUDPASS)/place.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(BERTHOUDPASS)/place.odb $(BERTHOUDPASS_FLOW)/targets.json

berthoudpass-check-fails: $(BERTHOUDPASS)/place.odb
	@if $(OPENROAD) -python -exit scripts/check_floorplan.py $(BERTHOUDPASS)/place.odb tests/cases/berthoudpass_wrong_targets.json; then \
		echo "check_floorplan.py passed a wrong targets file"; exit 1; \
	else echo "check_floorplan.py refused the wrong targets file, as it must"; fi

# Early sign-off on the placed database, or on the netlist alone
berthoudpass-early: $(BERTHOUDPASS)/place.odb $(BERTHOUDPASS_VIEWS)/bp_core_flow_typ.lib
	$(SIGNOFF) run signoff/berthoudpass.toml -D bp_core_dir=$(BP_CORE_DIR) --early $(BERTHOUDPASS)/place.odb \
		--out $(BUILD)/signoff/berthoudpass.early

berthoudpass-early-synth: $(BERTHOUDPASS)/synth.odb $(BERTHOUDPASS_VIEWS)/bp_core_flow_typ.lib
	$(SIGNOFF) run signoff/berthoudpass.toml -D bp_core_dir=$(BP_CORE_DIR) --early $(BERTHOUDPASS)/synth.v \
		--out $(BUILD)/signoff/berthoudpass.early

# Scan chains walked from bp_core back to the scan_in pads
berthoudpass-scan: $(BERTHOUDPASS)/place.odb
	BERTHOUDPASS_DB=$< $(OPENROAD) -exit $(BERTHOUDPASS_FLOW)/scan_check.tcl

berthoudpass-ci: berthoudpass-check berthoudpass-check-fails berthoudpass-scan berthoudpass-early

# Placed timing at the slow corner in both modes
berthoudpass-timing: $(BERTHOUDPASS)/place.odb
	$(call timed,berthoudpass-timing-func,$(BERTHOUDPASS),BERTHOUDPASS_DB=$(abspath $<) \
		BERTHOUDPASS_SDC=$(abspath constraints/berthoudpass_func.sdc) BERTHOUDPASS_REPORT=$(abspath $(BERTHOUDPASS))/timing_func_slow.rpt \
		$(BERTHOUDPASS_ORFS) run RUN_SCRIPT=$(abspath $(BERTHOUDPASS_FLOW))/timing_report.tcl)
	$(call timed,berthoudpass-timing-shift,$(BERTHOUDPASS),BERTHOUDPASS_DB=$(abspath $<) \
		BERTHOUDPASS_SDC=$(abspath constraints/berthoudpass_shift.sdc) BERTHOUDPASS_REPORT=$(abspath $(BERTHOUDPASS))/timing_shift_slow.rpt \
		$(BERTHOUDPASS_ORFS) run RUN_SCRIPT=$(abspath $(BERTHOUDPASS_FLOW))/timing_report.tcl)
	@sed -n '/^== summary/,$$p' $(BERTHOUDPASS)/timing_func_slow.rpt $(BERTHOUDPASS)/timing_shift_slow.rpt

# Picture of the placed layout, one color a unit
berthoudpass-picture: $(BERTHOUDPASS)/place.odb
	DB=$(abspath $<) BOXES=$(abspath $(BERTHOUDPASS))/place_boxes.txt $(OPENROAD) -exit flow/common/picture.tcl
	klayout -zz -r flow/common/picture.py -rd boxes=$(abspath $(BERTHOUDPASS))/place_boxes.txt \
		-rd picture=$(abspath $(BERTHOUDPASS))/place.png

berthoudpass-clean:
	rm -rf $(BERTHOUDPASS)/orfs $(BERTHOUDPASS)/stamps $(BERTHOUDPASS)/*.odb $(BERTHOUDPASS)/synth.v \
		$(BERTHOUDPASS)/final.* $(BERTHOUDPASS_GDS) $(BERTHOUDPASS_VIEWS)

CI_TARGETS += berthoudpass-ci
