# BerthoudPass-HLA build

.DEFAULT_GOAL := help

include flow/common/common.mk
include $(sort $(wildcard flow/*/rules.mk))
include flow/reports.mk
include flow/verif.mk

.PHONY: help model test bench ci

help:
	@echo "Levels and stages:"
	@echo "  make bp_core-synth | bp_core-floorplan | bp_core-place"
	@echo "  make bp_core-ci         placed flow, floorplan check, early sign-off"
	@echo "  make bp_core-timing     placed timing at the slow corner"
	@echo "  make bp_core-eco        timing ECO on the placed partition"
	@echo "  make bp_core-abstract   LEF and Liberty of the placed partition"
	@echo "  make bp_core-picture    PNG of the placed partition"
	@echo "  make bp_core-congestion global route and congestion map of the placed partition"
	@echo "  make model              protocol models"
	@echo "  make test               Python tests"
	@echo "  make bench              chip bench and mutants through signoff"
	@echo "  make coverage           line and branch coverage of the RTL over the chip bench"
	@echo "  make fourstate          four-state reset simulation of the RTL in Icarus"
	@echo "  make scan-sim           scan shift simulation of the placed netlists in Verilator"
	@echo "  make ci                 every check that CI runs"

model:
	$(MAKE) -C model model

test:
	python3 -m pytest -q -p no:cacheprovider tests

# Bench, design description and mutants of the chip, which also test bp_core where it stands
BENCH_JOBS ?= 10
bench:
	$(SIGNOFF) run signoff/berthoudpass.toml --only lock,design,bench,mutants -j $(BENCH_JOBS) --out $(BUILD)/signoff/berthoudpass.bench

# Every check that CI runs, each level adding its own to CI_TARGETS in its rules.mk
ci:
	bash scripts/ci.sh test bench $(CI_TARGETS)
