# Core partition rules

BP_CORE := $(BUILD)/bp_core

# Pin the partition at eight threads, since its runs repeat exactly only at a fixed count
BP_CORE_THREADS := 8
BP_CORE_FLOW := flow/bp_core
BP_CORE_JSON := designs/bp_core.json
BP_CORE_RTL ?= $(shell $(PYTHON) flow/common/design_files.py $(BP_CORE_JSON))
BP_CORE_WORK := $(abspath $(BP_CORE))/orfs
BP_CORE_RESULTS := $(BP_CORE_WORK)/results/ihp-sg13g2/bp_core/base
# The clock tree: stock or trunk (route.mk)
BP_CORE_CLOCK_TREE ?= stock
BP_CORE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(BP_CORE_FLOW)/config.mk) WORK_HOME=$(BP_CORE_WORK) \
	NUM_CORES=$(BP_CORE_THREADS) BP_CORE_RTL="$(abspath $(BP_CORE_RTL))" BP_CORE_CLOCK_TREE=$(BP_CORE_CLOCK_TREE)
BP_CORE_SDC := constraints/bp_core_func.sdc constraints/bp_core_shift.sdc
# Detailed routing and the route ECO, most of a run, pinned at fourteen threads of the machine's fifteen, since
# they run alone; at eight, the router's first passes took 12 to 17 minutes each
BP_CORE_ROUTE_THREADS := 14
BP_CORE_ROUTE_ORFS = $(BP_CORE_ORFS) NUM_CORES=$(BP_CORE_ROUTE_THREADS)

.PHONY: bp_core-synth bp_core-floorplan bp_core-place bp_core-check bp_core-check-fails \
	bp_core-early bp_core-ci bp_core-timing bp_core-congestion bp_core-eco bp_core-abstract bp_core-picture bp_core-final-picture bp_core-clean

bp_core-synth: $(BP_CORE)/synth.odb
bp_core-floorplan: $(BP_CORE)/floorplan.odb
bp_core-place: $(BP_CORE)/place.odb

# Synthesis
$(BP_CORE)/stamps/synth: $(SRAM_LIBS) FORCE
	$(call content_stamp,$(BP_CORE_RTL) $(BP_CORE_FLOW)/config.mk $(BP_CORE_SDC) $(SRAM_LIBS))

$(BP_CORE)/synth.odb: $(BP_CORE)/stamps/synth
	$(call timed,bp_core-synth,$(BP_CORE),$(BP_CORE_ORFS) do-yosys-canonicalize do-yosys do-1_synth)
	cp $(BP_CORE_RESULTS)/1_2_yosys.v $(BP_CORE)/synth.v
	cp $(BP_CORE_RESULTS)/1_synth.odb $@
	$(PYTHON) flow/common/cell_count.py $(BP_CORE_WORK)/reports/ihp-sg13g2/bp_core/base/synth_stat.txt > $(BP_CORE)/synth_cells.txt
	cat $(BP_CORE)/synth_cells.txt

# Floorplan, scan flip-flops, SRAMs and power grid
$(BP_CORE)/stamps/floorplan: $(BP_CORE)/stamps/synth FORCE
	$(call content_stamp,$< $(BP_CORE_FLOW)/config.mk $(BP_CORE_FLOW)/floorplan.tcl $(BP_CORE_FLOW)/rows.tcl \
		$(BP_CORE_FLOW)/grid.tcl $(BP_CORE_FLOW)/hooks/post_floorplan.tcl $(BP_CORE_FLOW)/hooks/post_pdn.tcl \
		flow/common/tracks.tcl flow/common/fastroute.tcl)

$(BP_CORE)/floorplan.odb: $(BP_CORE)/stamps/floorplan $(BP_CORE)/synth.odb
	$(call timed,bp_core-floorplan,$(BP_CORE),$(BP_CORE_ORFS) do-floorplan)
	cp $(BP_CORE_RESULTS)/2_floorplan.odb $@

# Pins, scan chains and placement
$(BP_CORE)/stamps/place: $(BP_CORE)/stamps/floorplan FORCE
	$(call content_stamp,$< $(BP_CORE_FLOW)/config.mk $(BP_CORE_FLOW)/pins.tcl $(BP_CORE_FLOW)/channels.tcl $(BP_CORE_FLOW)/snap.tcl \
		$(BP_CORE_FLOW)/hooks/post_global_place.tcl \
		$(BP_CORE_FLOW)/hooks/post_global_place_skip_io.tcl $(BP_CORE_FLOW)/scan_ports.tcl $(BP_CORE_FLOW)/hooks/pre_detail_place.tcl \
		$(BP_CORE_FLOW)/hooks/post_detail_place.tcl flow/common/rebuffer.tcl)

$(BP_CORE)/place.odb: $(BP_CORE)/stamps/place $(BP_CORE)/floorplan.odb
	$(call timed,bp_core-place,$(BP_CORE),$(BP_CORE_ORFS) do-place)
	cp $(BP_CORE_RESULTS)/3_3_place_gp.odb $(BP_CORE)/global_place.odb
	cp $(BP_CORE_RESULTS)/3_place.odb $@
	cp $(BP_CORE_RESULTS)/3_place.sdc $(BP_CORE)/place.sdc

# Floorplan and scan targets, and a wrong targets file that the check must refuse
bp_core-check: $(BP_CORE)/place.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(BP_CORE)/place.odb $(BP_CORE_FLOW)/targets.json

bp_core-check-fails: $(BP_CORE)/place.odb
	@if $(OPENROAD) -python -exit scripts/check_floorplan.py $(BP_CORE)/place.odb tests/cases/bp_core_wrong_targets.json; then \
		echo "check_floorplan.py passed a wrong targets file"; exit 1; \
	else echo "check_floorplan.py refused the wrong targets file, as it must"; fi

# Early sign-off on the placed database
bp_core-early: $(BP_CORE)/place.odb
	$(SIGNOFF) run signoff/bp_core.toml --early $(BP_CORE)/place.odb --out $(BUILD)/signoff/bp_core.early

bp_core-ci: bp_core-check bp_core-check-fails bp_core-early

CI_TARGETS += bp_core-ci

# Placed timing at the slow corner
bp_core-timing: $(BP_CORE)/place.odb
	$(call timed,bp_core-timing,$(BP_CORE),BP_CORE_SDC=$(abspath constraints/bp_core_func.sdc) CORNER=slow DB=$(abspath $<) \
		REPORT=$(abspath $(BP_CORE))/timing_slow.rpt $(OPENROAD) -threads $(THREADS) -exit flow/common/placed_timing.tcl)
	@sed -n '/^== summary/,$$p' $(BP_CORE)/timing_slow.rpt

# Global route congestion on the placed database, with the flow's layers and adjustments, and its map
bp_core-congestion: $(BP_CORE)/place.odb flow/common/congestion.tcl flow/common/fastroute.tcl
	@mkdir -p $(BP_CORE)/congestion
	$(call timed,bp_core-congestion,$(BP_CORE),DB=$(abspath $<) OUT=$(abspath $(BP_CORE))/congestion \
		MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 $(OPENROAD) -threads $(THREADS) -exit flow/common/congestion.tcl)
	@sed -n '/GRT-0096/,/^Total/p' $(BP_CORE)/logs/bp_core-congestion.log
	klayout -zz -r flow/common/congestion_picture.py -rd boxes=$(abspath $(BP_CORE))/congestion/congestion_boxes.txt \
		-rd report=$(abspath $(BP_CORE))/congestion/congestion.rpt -rd picture=$(abspath $(BP_CORE))/congestion/congestion.png

# Timing ECO on the placed database
$(BP_CORE)/eco.odb: $(BP_CORE)/place.odb $(BP_CORE_FLOW)/eco.tcl flow/common/rebuffer.tcl
	$(call timed,bp_core-eco,$(BP_CORE),CORNER=slow DB=$(abspath $<) OUT=$(abspath $@) \
		BP_CORE_SDC=$(abspath constraints/bp_core_func.sdc) $(OPENROAD) -threads $(THREADS) -exit $(BP_CORE_FLOW)/eco.tcl)
	@grep -E "^ECO|^(wns|tns)" $(BP_CORE)/logs/bp_core-eco.log

bp_core-eco: $(BP_CORE)/eco.odb

# Abstract for the top, one corner a session
$(BP_CORE)/bp_core.lef $(BP_CORE)/bp_core_slow.lib $(BP_CORE)/bp_core_fast.lib &: $(BP_CORE)/place.odb flow/common/abstract.tcl
	$(call timed,bp_core-abstract-slow,$(BP_CORE),CORNER=slow DB=$(abspath $<) OUT=$(abspath $(BP_CORE)) \
		BP_CORE_SDC=$(abspath constraints/bp_core_func.sdc) $(OPENROAD) -threads $(THREADS) -exit flow/common/abstract.tcl)
	$(call timed,bp_core-abstract-fast,$(BP_CORE),CORNER=fast DB=$(abspath $<) OUT=$(abspath $(BP_CORE)) \
		BP_CORE_SDC=$(abspath constraints/bp_core_func.sdc) $(OPENROAD) -threads $(THREADS) -exit flow/common/abstract.tcl)

bp_core-abstract: $(BP_CORE)/bp_core.lef $(BP_CORE)/bp_core_slow.lib $(BP_CORE)/bp_core_fast.lib

# Picture of the placed layout
bp_core-picture: $(BP_CORE)/place.odb
	DB=$(abspath $<) BOXES=$(abspath $(BP_CORE))/place_boxes.txt $(OPENROAD) -exit flow/common/picture.tcl
	klayout -zz -r flow/common/picture.py -rd boxes=$(abspath $(BP_CORE))/place_boxes.txt -rd picture=$(abspath $(BP_CORE))/place.png

# Picture of the final layout, instances by their first level of hierarchy
bp_core-final-picture: $(BP_CORE)/final.odb
	DB=$(abspath $<) BOXES=$(abspath $(BP_CORE))/final_boxes.txt $(OPENROAD) -exit flow/common/picture.tcl
	klayout -zz -r flow/common/picture.py -rd boxes=$(abspath $(BP_CORE))/final_boxes.txt -rd picture=$(abspath $(BP_CORE))/final.png

bp_core-clean:
	rm -rf $(BP_CORE)/orfs $(BP_CORE)/stamps $(BP_CORE)/*.odb $(BP_CORE)/synth.v

# Clock tree, with setup and hold repair against the propagated clock
.PHONY: bp_core-cts bp_core-grt bp_core-route-start bp_core-route bp_core-route-eco bp_core-route-eco2 bp_core-route-eco3 bp_core-route-eco4 bp_core-route-eco5 bp_core-route-eco6 bp_core-route-eco7 bp_core-final bp_core-views
bp_core-cts: $(BP_CORE)/cts.odb
bp_core-grt: $(BP_CORE)/grt.odb
bp_core-route-start: $(BP_CORE)/route_start.odb
bp_core-route: $(BP_CORE)/route.odb
bp_core-route-eco: $(BP_CORE)/route_eco.odb
bp_core-route-eco2: $(BP_CORE)/route_eco2.odb
bp_core-route-eco3: $(BP_CORE)/route_eco3.odb
bp_core-route-eco4: $(BP_CORE)/route_eco4.odb
bp_core-route-eco5: $(BP_CORE)/route_eco5.odb
bp_core-route-eco6: $(BP_CORE)/route_eco6.odb
bp_core-route-eco7: $(BP_CORE)/route_eco7.odb
bp_core-final: $(BP_CORE)/final.odb $(BP_CORE)/final.gds
bp_core-views: $(BP_CORE)/final/bp_core.lef $(BP_CORE)/final/bp_core_slow.lib $(BP_CORE)/final/bp_core_fast.lib \
	$(BP_CORE)/final/bp_core_typ.lib

$(BP_CORE)/stamps/cts: $(BP_CORE)/stamps/place FORCE
	$(call content_stamp,$< $(BP_CORE_FLOW)/route.mk $(BP_CORE_FLOW)/clock.tcl $(BP_CORE_FLOW)/mouths.tcl $(BP_CORE_FLOW)/snap.tcl \
		flow/common/clock_fanout.tcl flow/common/corner_spef.tcl $(BP_CORE_FLOW)/hooks/pre_cts.tcl $(BP_CORE_FLOW)/clock_trunk.tcl,clock tree $(BP_CORE_CLOCK_TREE))

$(BP_CORE)/cts.odb: $(BP_CORE)/stamps/cts $(BP_CORE)/place.odb
	$(call timed,bp_core-cts,$(BP_CORE),$(BP_CORE_ORFS) do-cts)
	cp $(BP_CORE_RESULTS)/4_cts.odb $@

# Global route with the input diodes, antenna repair and repair on routed estimates
$(BP_CORE)/stamps/grt: $(BP_CORE)/stamps/cts FORCE
	$(call content_stamp,$< $(BP_CORE_FLOW)/hooks/pre_global_route.tcl $(BP_CORE_FLOW)/edge_pins.tcl $(BP_CORE_FLOW)/mouths.tcl $(BP_CORE_FLOW)/global_route.tcl \
		$(BP_CORE_FLOW)/antennas.tcl)

# The partition's own global route step, since the stock one stops on any overflow at its second pass
$(BP_CORE)/grt.odb: $(BP_CORE)/stamps/grt $(BP_CORE)/cts.odb
	$(call timed,bp_core-grt,$(BP_CORE),$(BP_CORE_ORFS) run RUN_SCRIPT=$(abspath $(BP_CORE_FLOW))/global_route.tcl \
		RUN_LOG_NAME_STEM=5_1_grt)
	$(call timed,bp_core-antennas,$(BP_CORE),$(BP_CORE_ORFS) run RUN_SCRIPT=$(abspath $(BP_CORE_FLOW))/antennas.tcl \
		RUN_LOG_NAME_STEM=5_1_grt_antennas)
	cp $(BP_CORE_RESULTS)/5_1_grt.odb $@
	@sed -n '/GRT-0096/,/^Total/p' $(BP_CORE)/logs/bp_core-grt.log | tail -9

# Slack, cells and area of the global-route database
.PHONY: bp_core-grt-report
bp_core-grt-report: $(BP_CORE)/grt.odb
	$(call timed,bp_core-grt-report,$(BP_CORE),$(BP_CORE_ORFS) run RUN_SCRIPT=$(abspath $(BP_CORE_FLOW))/grt_report.tcl \
		RUN_LOG_NAME_STEM=5_1_grt_report)
	@grep -E "^(worst slack|tns|grt standard)" $(BP_CORE)/logs/bp_core-grt-report.log

# Detailed route in two stages: the router's first seven iterations (an end iteration of 6 counts from 0), saved, and
# the rest with antenna repair and fill cells
BP_CORE_ROUTE_START_ITERATIONS := 6
$(BP_CORE)/route_start.odb: $(BP_CORE)/grt.odb
	$(call timed,bp_core-route-start,$(BP_CORE),$(BP_CORE_ROUTE_ORFS) do-5_2_route \
		DETAILED_ROUTE_END_ITERATION=$(BP_CORE_ROUTE_START_ITERATIONS) SKIP_ANTENNA_REPAIR_POST_DRT=1)
	@grep "Number of violations" $(BP_CORE)/logs/bp_core-route-start.log | tail -n 1
	cp $(BP_CORE_RESULTS)/5_2_route.odb $@

# Then the router's later passes, from pass 7, in rounds of BP_CORE_ROUTE_ROUND_PASSES, each a session of its own
# (route_round.tcl), until none is left, pass 64 has run, or BP_CORE_ROUTE_STALL_ROUNDS rounds in a row have left
# the count unchanged (run r30 held at 2 violations from pass 22 to pass 64, 26 minutes); then antenna repair, whose
# detailed route writes the violation report that a route ECO round can rip up, and fill cells
BP_CORE_ROUTE_ROUND_PASSES ?= 4
BP_CORE_ROUTE_STALL_ROUNDS ?= 3
$(BP_CORE)/route.odb: $(BP_CORE)/route_start.odb $(BP_CORE_FLOW)/route_round.tcl $(BP_CORE_FLOW)/route_antennas.tcl
	cp $(BP_CORE)/route_start.odb $(BP_CORE_RESULTS)/5_2_route.odb
	@from=7; round=1; last=-1; same=0; while [ $$from -le 64 ]; do \
		to=$$(( from + $(BP_CORE_ROUTE_ROUND_PASSES) - 1 )); if [ $$to -gt 64 ]; then to=64; fi; \
		$(MAKE) --no-print-directory bp_core-route-round ROUND=$$round ROUTE_FROM=$$from ROUTE_TO=$$to || exit 1; \
		after=$$(sed -n 's/^route_round: \([0-9]*\) violations$$/\1/p' $(BP_CORE)/logs/bp_core-route-round-$$round.log); \
		if [ -z "$$after" ]; then echo "bp_core-route: round $$round gave no violation count"; exit 1; fi; \
		echo "bp_core-route: passes $$from to $$to left $$after violations"; \
		if [ $$after -eq 0 ]; then break; fi; \
		if [ $$after -eq $$last ]; then same=$$(( same + 1 )); else same=0; fi; last=$$after; \
		if [ $$same -ge $(BP_CORE_ROUTE_STALL_ROUNDS) ]; then \
			echo "bp_core-route: $$after violations for $$(( same + 1 )) rounds, passes stopped at $$to"; break; fi; \
		from=$$(( to + 1 )); round=$$(( round + 1 )); \
	done
	$(call timed,bp_core-route-antennas,$(BP_CORE),$(BP_CORE_ROUTE_ORFS) run RUN_SCRIPT=$(abspath $(BP_CORE_FLOW))/route_antennas.tcl \
		RUN_LOG_NAME_STEM=5_2_route_antennas)
	@grep "^route_antennas" $(BP_CORE)/logs/bp_core-route-antennas.log
	$(call timed,bp_core-fill,$(BP_CORE),$(BP_CORE_ROUTE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call BP_CORE_KEEP_REPORT,$(BP_CORE)/route_drc.rpt)
	cp $(BP_CORE_RESULTS)/5_route.odb $@

# The violation report of a stage's last detailed route, kept beside its database for the next ECO round to rip
# up; only the antenna step's detailed route writes one, so a stage whose antenna step repaired nothing keeps none
BP_CORE_DRC_REPORT := $(BP_CORE_WORK)/reports/ihp-sg13g2/bp_core/base/5_route_drc.rpt
define BP_CORE_KEEP_REPORT
	@if [ -f $(BP_CORE_DRC_REPORT) ]; then cp $(BP_CORE_DRC_REPORT) $(1); \
		echo "$(notdir $(1)): $$(grep -c '^violation type:' $(1)) violations of the last detailed route"; \
	else rm -f $(1); echo "$(notdir $(1)): the antenna step repaired nothing, so no report of the last route is kept"; fi
endef

# One round of passes on the database in the work folder, which the rule above calls
.PHONY: bp_core-route-round
bp_core-route-round:
	$(call timed,bp_core-route-round-$(ROUND),$(BP_CORE),$(BP_CORE_ROUTE_ORFS) run RUN_SCRIPT=$(abspath $(BP_CORE_FLOW))/route_round.tcl \
		RUN_LOG_NAME_STEM=5_2_route_round_$(ROUND) ROUTE_FROM=$(ROUTE_FROM) ROUTE_TO=$(ROUTE_TO))

# Timing ECO on the routed database, from extracted parasitics: repair with the wires off in memory, carry the
# changes into the routed database, route them (route_eco_repair.tcl explains the three sessions). A round takes
# the database $(2) and writes $(1); logs are named bp_core-route-eco$(3)-*.
BP_CORE_ECO_INPUTS := $(BP_CORE_FLOW)/route_eco_repair.tcl $(BP_CORE_FLOW)/extracted_fix.tcl $(BP_CORE_FLOW)/spef_driver.py $(BP_CORE_FLOW)/route_eco_apply.py \
	$(BP_CORE_FLOW)/route_eco_guides.tcl $(BP_CORE_FLOW)/route_eco_guides.py $(BP_CORE_FLOW)/sram_guides.tcl \
	$(BP_CORE_FLOW)/route_eco_route.tcl $(BP_CORE_FLOW)/route_round.tcl $(BP_CORE_FLOW)/snap.tcl $(BP_CORE_FLOW)/scan_ports.tcl \
	flow/common/corner_spef.tcl
# The ECO's route runs the router's first nine passes; a round of its later passes (route_round.tcl) follows.
# The antenna step repairs once and routes six passes: in run r20 passes 1 to 5 took 8 minutes in all and
# each later one about 8 minutes for a few violations.
# Passes 10 to 15 took run r20 from 412 violations to 89 at about 1.5 minutes a pass; pass 16 then took 8
# minutes for one.
BP_CORE_ECO_ROUND_FROM ?= 10
BP_CORE_ECO_ROUND_TO ?= 15
define BP_CORE_ECO_RULE
$(1): $(2) $(BP_CORE_ECO_INPUTS)
	cp $(2) $(BP_CORE_RESULTS)/5_route.odb
	$$(call timed,bp_core-route-eco$(3)-repair,$(BP_CORE),$(BP_CORE_ROUTE_ORFS) run RUN_SCRIPT=$(abspath $(BP_CORE_FLOW))/route_eco_repair.tcl \
		RUN_LOG_NAME_STEM=5_4_route_eco$(3)_repair $(4))
	$$(call timed,bp_core-route-eco$(3)-apply,$(BP_CORE),$(BP_CORE_ROUTE_ORFS) run RUN_SCRIPT=$(abspath $(BP_CORE_FLOW))/route_eco_apply.py \
		RUN_LOG_NAME_STEM=5_4_route_eco$(3)_apply $(4))
	$$(call timed,bp_core-route-eco$(3)-guides,$(BP_CORE),$(BP_CORE_ROUTE_ORFS) run RUN_SCRIPT=$(abspath $(BP_CORE_FLOW))/route_eco_guides.tcl \
		RUN_LOG_NAME_STEM=5_4_route_eco$(3)_guides)
	$$(call timed,bp_core-route-eco$(3)-guides-copy,$(BP_CORE),$(BP_CORE_ROUTE_ORFS) run RUN_SCRIPT=$(abspath $(BP_CORE_FLOW))/route_eco_guides.py \
		RUN_LOG_NAME_STEM=5_4_route_eco$(3)_guides_copy)
	@grep -h "^route eco guides\|^route_eco_guides" $(BP_CORE)/logs/bp_core-route-eco$(3)-guides.log $(BP_CORE)/logs/bp_core-route-eco$(3)-guides-copy.log
	$$(call timed,bp_core-route-eco$(3),$(BP_CORE),$(BP_CORE_ROUTE_ORFS) run RUN_SCRIPT=$(abspath $(BP_CORE_FLOW))/route_eco_route.tcl \
		RUN_LOG_NAME_STEM=5_4_route_eco$(3))
	@grep -hE "^route eco|^route_eco_apply" $(BP_CORE)/logs/bp_core-route-eco$(3)-repair.log $(BP_CORE)/logs/bp_core-route-eco$(3)-apply.log
	@grep "Number of violations" $(BP_CORE)/logs/bp_core-route-eco$(3).log | tail -n 1
	$$(call timed,bp_core-route-eco$(3)-round,$(BP_CORE),$(BP_CORE_ROUTE_ORFS) run RUN_SCRIPT=$(abspath $(BP_CORE_FLOW))/route_round.tcl \
		RUN_LOG_NAME_STEM=5_4_route_eco$(3)_round ROUTE_FROM=$(BP_CORE_ECO_ROUND_FROM) ROUTE_TO=$(BP_CORE_ECO_ROUND_TO))
	@grep "^route_round" $(BP_CORE)/logs/bp_core-route-eco$(3)-round.log
	$$(call timed,bp_core-route-eco$(3)-antennas,$(BP_CORE),$(BP_CORE_ROUTE_ORFS) run RUN_SCRIPT=$(abspath $(BP_CORE_FLOW))/route_antennas.tcl \
		RUN_LOG_NAME_STEM=5_4_route_eco$(3)_antennas MAX_REPAIR_ANTENNAS_ITER_DRT=1 ROUTE_ROUND_ITERATIONS=6)
	@grep "^route_antennas" $(BP_CORE)/logs/bp_core-route-eco$(3)-antennas.log
	$$(call timed,bp_core-route-eco$(3)-fill,$(BP_CORE),$(BP_CORE_ROUTE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc)
	$$(call BP_CORE_KEEP_REPORT,$(1:.odb=_drc.rpt))
	cp $(BP_CORE_RESULTS)/5_route.odb $(1)
endef
# Rounds 1 to 3 also take the wires off the nets that the input stage's last detailed route left in violation,
# where that stage kept its report (run r30's routing stage ended with one net shorted to VDD on Metal4 over
# bank 3's SRAM after 58 passes); the round's own rerouted nets then route on the guides of the whole design
BP_CORE_ECO_RIP = $(if $(wildcard $(1:.odb=_drc.rpt)),ROUTE_ECO_RIP_REPORT=$(abspath $(1:.odb=_drc.rpt)))
$(eval $(call BP_CORE_ECO_RULE,$(BP_CORE)/route_eco.odb,$(BP_CORE)/route.odb,,$$(call BP_CORE_ECO_RIP,$(BP_CORE)/route.odb)))
$(eval $(call BP_CORE_ECO_RULE,$(BP_CORE)/route_eco2.odb,$(BP_CORE)/route_eco.odb,2,$$(call BP_CORE_ECO_RIP,$(BP_CORE)/route_eco.odb)))
$(eval $(call BP_CORE_ECO_RULE,$(BP_CORE)/route_eco3.odb,$(BP_CORE)/route_eco2.odb,3,$$(call BP_CORE_ECO_RIP,$(BP_CORE)/route_eco2.odb)))
# A fourth round repairs on the extracted wires alone (extracted_fix.tcl), then hold, and takes the wires off the
# nets that round 3's last detailed route left in violation too; its setup repair on placement estimates is left
# out, since in run r31 the third round's own buffers made the worst path. Round 3 must have kept its report.
# Its extracted repair looks up no macro pin (ROUTE_ECO_FIX_MACROS = 0), as when run r32 built it. With the stock
# tree, round 3 must have kept its report; with the trunk, a round 3 that kept none leaves nothing to rip.
BP_CORE_ECO4_RIP = $(if $(filter trunk,$(BP_CORE_CLOCK_TREE)),$(call BP_CORE_ECO_RIP,$(BP_CORE)/route_eco3.odb),ROUTE_ECO_RIP_REPORT=$(abspath $(BP_CORE))/route_eco3_drc.rpt)
$(eval $(call BP_CORE_ECO_RULE,$(BP_CORE)/route_eco4.odb,$(BP_CORE)/route_eco3.odb,4,ROUTE_ECO_EXTRACTED_FIX=1 \
	ROUTE_ECO_SETUP_REPAIR=0 ROUTE_ECO_FIX_MACROS=0 $$(BP_CORE_ECO4_RIP)))
# A fifth round buffers only the SRAM outputs over their capacitance limit, on the extracted wires, and repairs
# nothing else: in run r32 one pin (u_xbar/g_bank[0].u_sram/u_macro/A_DOUT[63], 73.98 fF against 64) stayed over,
# and builds of round 4 that buffered it as well changed enough of the crossbar column that their detailed route
# kept 56 violations. Round 4 routed clean and keeps no report, so there is nothing to rip. The round also puts an
# antenna diode beside each gate of the two nets that the stricter antenna deck marks (make antenna-strict, run
# r31; route_eco_repair.tcl explains).
BP_CORE_DIODE_NETS := g_lane[1].u_write_port/queue_data[2][41] u_xbar/g_row[1].u_row/_405_
$(eval $(call BP_CORE_ECO_RULE,$(BP_CORE)/route_eco5.odb,$(BP_CORE)/route_eco4.odb,5,ROUTE_ECO_EXTRACTED_FIX=1 \
	ROUTE_ECO_FIX_SCOPE=macro_limits ROUTE_ECO_REPAIR=0 ROUTE_ECO_DIODE_NETS="$(BP_CORE_DIODE_NETS)"))

# A sixth round repairs setup on the extracted wires alone and nothing else: no repair_design, no hold repair. With
# the column trunk (run r35), round 4's detailed route left one link of the crossbar's read-return chain
# (u_xbar/g_row[3].u_row/_559_, sg13g2_nand3_1) driving 205 fF, and setup at -0.931 ns where the round's repair had
# judged +0.092 ns.
$(eval $(call BP_CORE_ECO_RULE,$(BP_CORE)/route_eco6.odb,$(BP_CORE)/route_eco5.odb,6,ROUTE_ECO_EXTRACTED_FIX=1 \
	ROUTE_ECO_REPAIR=0))

# The platform's metal fill rules without TopMetal2, which is the top's (run-time copy)
BP_CORE_FILL_RULES := $(BP_CORE)/fill_rules.json
$(BP_CORE_FILL_RULES): flow/common/fill_rules.py
	@mkdir -p $(@D)
	$(PYTHON) flow/common/fill_rules.py $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json $@ TopMetal2

# A seventh round repairs setup on the extracted wires alone, as round 6 does, but extracts with the metal fill
# that the finishing step draws (route_eco_repair.tcl, ROUTE_ECO_FILL_RULES), from round 5's database: round 5 was
# repaired on wires extracted without fill. It keeps a buffer or a new size only where the cell stands within
# 25 um of where it was judged (ROUTE_ECO_FIX_MAX_MOVE, extracted_fix.tcl explains): in run r36 its buffers that
# the legalizer put 120 to 166 um from their drivers took the routed setup at slow from the repair's +0.158 ns to
# -0.158 ns. Round 4 keeps the step as it was, so that it builds the database that its 3.3-hour detailed route made
# in run r36 (its repair put 12 of 40 buffers 50 to 219 um from their drivers).
$(eval $(call BP_CORE_ECO_RULE,$(BP_CORE)/route_eco7.odb,$(BP_CORE)/route_eco5.odb,7,ROUTE_ECO_EXTRACTED_FIX=1 \
	ROUTE_ECO_REPAIR=0 ROUTE_ECO_FIX_MAX_MOVE=25 ROUTE_ECO_FILL_RULES=$(abspath $(BP_CORE_FILL_RULES))))
$(BP_CORE)/route_eco7.odb: $(BP_CORE_FILL_RULES) flow/common/fill_lib.tcl

# Extraction, final reports and the GDS with the SRAMs merged
# BP_CORE_ROUTE_ECO is the number of the last ECO round on the routed database, 0 to 7 (round 7 follows round 5);
# run r36 was built after seven, run r34 after five, run r32 after four (run r31 after three, run r30 after two;
# runs r22 and r24, from another global route, after three and four)
BP_CORE_ROUTE_ECO ?= 7
ifeq ($(BP_CORE_ROUTE_ECO),0)
BP_CORE_ROUTED := $(BP_CORE)/route.odb
else
BP_CORE_ROUTED := $(BP_CORE)/$(word $(BP_CORE_ROUTE_ECO),route_eco route_eco2 route_eco3 route_eco4 route_eco5 route_eco6 route_eco7).odb
endif
#
# bp_core takes its metal fill here, on Metal1 to TopMetal1, by the platform's rules (fill.tcl), so that its
# database, its GDS and its parasitics hold the fill that the chip is made with; the chip's fill keeps off it on
# those layers. TopMetal2 is the top's: its supply straps and fill run over bp_core. The flow's extraction leaves
# fill out (fill_parasitics.tcl says why), so final.spef comes from fill_parasitics.tcl, with the fill as grounded
# neighbours and a grounded TopMetal2 sheet over the whole partition standing in for what the top draws there;
# final_no_fill.spef is the flow's own extraction, kept for comparison.
$(BP_CORE)/final.odb $(BP_CORE)/final.gds &: $(BP_CORE_ROUTED) $(BP_CORE_FILL_RULES) $(BP_CORE_FLOW)/fill.tcl \
		flow/common/fill_lib.tcl flow/common/fill_parasitics.tcl
	cp $(BP_CORE_ROUTED) $(BP_CORE_RESULTS)/5_route.odb
	$(call timed,bp_core-finish-copy,$(BP_CORE),$(BP_CORE_ORFS) do-6_1_fill do-6_1_fill.sdc USE_FILL=0)
	$(call timed,bp_core-fill,$(BP_CORE),DB=$(BP_CORE_RESULTS)/6_1_fill.odb FILL_RULES=$(abspath $(BP_CORE_FILL_RULES)) \
		$(OPENROAD) -threads $(THREADS) -exit $(BP_CORE_FLOW)/fill.tcl)
	@grep "^fill" $(BP_CORE)/logs/bp_core-fill.log
	$(call timed,bp_core-finish,$(BP_CORE),$(BP_CORE_ORFS) do-6_final.sdc do-6_report elapsed do-gds)
	cp $(BP_CORE_RESULTS)/6_final.v $(BP_CORE)/final.v
	cp $(BP_CORE_RESULTS)/6_final.spef $(BP_CORE)/final_no_fill.spef
	$(call timed,bp_core-fill-parasitics,$(BP_CORE),DB=$(BP_CORE_RESULTS)/6_final.odb DB_FILL=1 SHEET_OVER_DIE=TopMetal2 \
		RCX_RULES=$(RCX_RULES_FILE) OUT=$(abspath $(BP_CORE))/final.spef $(OPENROAD) -threads $(THREADS) -exit flow/common/fill_parasitics.tcl)
	@grep "^fill_parasitics" $(BP_CORE)/logs/bp_core-fill-parasitics.log
	cp $(BP_CORE_RESULTS)/6_final.odb $(BP_CORE)/final.odb
	cp $(BP_CORE_RESULTS)/6_final.gds $(BP_CORE)/final.gds

# Routed views for the top, one corner a session, from the extracted wires, in a folder that the top
# reads as its BP_CORE_DIR
BP_CORE_FINAL := $(BP_CORE)/final
BP_CORE_VIEW_SESSION = $(call timed,bp_core-views-$(1),$(BP_CORE),CORNER=$(1) DB=$(abspath $(BP_CORE))/final.odb \
	SPEF=$(abspath $(BP_CORE))/final.spef OUT=$(abspath $(BP_CORE_FINAL)) BP_CORE_SDC=$(abspath constraints/bp_core_func.sdc) \
	$(OPENROAD) -threads $(THREADS) -exit flow/common/abstract.tcl)

$(BP_CORE_FINAL)/bp_core.lef $(BP_CORE_FINAL)/bp_core_slow.lib $(BP_CORE_FINAL)/bp_core_fast.lib $(BP_CORE_FINAL)/bp_core_typ.lib &: \
		$(BP_CORE)/final.odb $(BP_CORE)/final.gds flow/common/abstract.tcl flow/common/corner_spef.tcl
	@mkdir -p $(BP_CORE_FINAL)
	$(call BP_CORE_VIEW_SESSION,slow)
	$(call BP_CORE_VIEW_SESSION,fast)
	$(call BP_CORE_VIEW_SESSION,typ)
	cp $(BP_CORE)/place.odb $(BP_CORE)/final.gds $(BP_CORE_FINAL)/

# Timing and electrical checks of the final partition on its parasitics with fill (fill_timing.tcl), since
# sign-off's own extraction leaves the fill out; each mode and corner in a session of its own. It rereads what the
# flow left in build/ and builds nothing. bp_core-fill-timing-fails runs it at slow in func mode with every
# capacitance of those parasitics taken three times, which it must refuse.
.PHONY: bp_core-fill-timing bp_core-fill-timing-fails
BP_CORE_FILL_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(BP_CORE)/fill_timing/$(mode)_$(corner).txt))
# $(1) session name, $(2) mode, $(3) corner, $(4) nominal SPEF
define bp_core_fill_timing_session
$(BP_CORE)/fill_timing/$(1).txt: FORCE
	@for file in $(BP_CORE)/final.odb $(4); do \
		if [ ! -f $$$$file ]; then echo "FAIL $$@: $$$$file is missing (make bp_core-final)"; exit 1; fi; done
	@mkdir -p $$(@D)
	@rm -f $$@
	$$(call timed,bp_core-fill-timing-$(1),$(BP_CORE),CORNER=$(3) MODE=$(2) DB=$(abspath $(BP_CORE))/final.odb \
		SPEF=$(abspath $(4)) BP_CORE_SDC=$(abspath constraints/bp_core_$(2).sdc) \
		REPORT=$$(abspath $$@) $(OPENROAD) -threads 1 -exit $(BP_CORE_FLOW)/fill_timing.tcl)
endef
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call bp_core_fill_timing_session,$(mode)_$(corner),$(mode),$(corner),$(BP_CORE)/final.spef))))
bp_core-fill-timing: $(BP_CORE_FILL_TIMING)
	@cat $^

$(eval $(call bp_core_fill_timing_session,tripled,func,slow,$(BP_CORE)/fill_timing/final_tripled.spef))
bp_core-fill-timing-fails:
	@mkdir -p $(BP_CORE)/fill_timing
	tclsh flow/common/scale_spef.tcl $(BP_CORE)/final.spef 3.0 $(BP_CORE)/fill_timing/final_tripled.spef
	@if $(MAKE) --no-print-directory $(BP_CORE)/fill_timing/tripled.txt > $(BP_CORE)/fill_timing/fails.log 2>&1; then \
		echo "fill_timing.tcl passed bp_core with every capacitance tripled"; exit 1; fi
	@grep "^fill_timing: FAIL" $(BP_CORE)/logs/bp_core-fill-timing-tripled.log \
		|| { echo "fill_timing.tcl failed without its verdict"; tail -n 5 $(BP_CORE)/fill_timing/fails.log; exit 1; }
	@echo "fill_timing.tcl refused bp_core with every capacitance tripled, as it must"
