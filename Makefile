# BerthoudPass-HLA build

.DEFAULT_GOAL := help

include flow/common/common.mk
include $(sort $(wildcard flow/*/rules.mk))
include flow/reports.mk
include flow/verif.mk

.PHONY: help model test bench ci signoff bp_core-signoff berthoudpass-signoff

help:
	@echo "Levels and stages:"
	@echo "  make bp_core-synth | bp_core-floorplan | bp_core-place"
	@echo "  make bp_core-ci         placed flow, floorplan check, early sign-off"
	@echo "  make bp_core-timing     placed timing at the slow corner"
	@echo "  make bp_core-eco        timing ECO on the placed partition"
	@echo "  make bp_core-abstract   LEF and Liberty of the placed partition"
	@echo "  make bp_core-picture    PNG of the placed partition"
	@echo "  make bp_core-final-picture  PNG of the final partition"
	@echo "  make bp_core-fill-timing    timing of the final partition on its parasitics with fill"
	@echo "  make bp_core-congestion global route and congestion map of the placed partition"
	@echo "  make model              protocol models"
	@echo "  make test               Python tests"
	@echo "  make bench              chip bench and mutants through signoff"
	@echo "  make coverage           line and branch coverage of the RTL over the chip bench"
	@echo "  make fourstate          four-state reset simulation of the RTL in Icarus"
	@echo "  make scan-sim           scan shift simulation of the placed netlists in Verilator"
	@echo "  make sso                south output bank switching in ngspice with bond wires (sso-fails: refusals)"
	@echo "  make ci                 every check that CI runs"
	@echo "  make signoff            both levels to GDS, their full sign-off runs and the project's own reports"

model:
	$(MAKE) -C model model

test:
	python3 -m pytest -q -p no:cacheprovider tests

# Bench, design description and mutants of the chip, which also test bp_core where it stands, then bp_core's own
# bench (tb/bp_core_tb.sv), coverage and mutants
BENCH_JOBS ?= 10
bench:
	$(SIGNOFF) run signoff/berthoudpass.toml --only lock,design,bench,mutants -j $(BENCH_JOBS) --out $(BUILD)/signoff/berthoudpass.bench
	$(SIGNOFF) run signoff/bp_core.toml --only lock,design,bench,coverage,mutants -j $(BENCH_JOBS) --out $(BUILD)/signoff/bp_core.bench

# Every check that CI runs, each level adding its own to CI_TARGETS in its rules.mk
ci:
	bash scripts/ci.sh test bench $(CI_TARGETS)

# Full sign-off of each level, the top on bp_core's routed views
bp_core-signoff: $(BUILD)/bp_core/final.odb $(BUILD)/bp_core/final.gds
	$(SIGNOFF) run signoff/bp_core.toml

berthoudpass-signoff: bp_core-views
	$(MAKE) --no-print-directory berthoudpass-gds BP_CORE_DIR=$(BUILD)/bp_core/final
	$(SIGNOFF) run signoff/berthoudpass.toml -D bp_core_dir=$(BUILD)/bp_core/final

# Both levels from a clean checkout to GDS, their sign-off runs, and the project's own simulations and reports.
# Every step runs even when an earlier one fails, and the count comes last.
signoff:
	bash scripts/ci.sh bp_core-signoff bp_core-fill-timing bp_core-fill-timing-fails berthoudpass-signoff reports fourstate scan-sim sso
