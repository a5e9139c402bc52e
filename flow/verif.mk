# Four-state and scan shift simulations

VERIF := $(BUILD)/verif

.PHONY: coverage fourstate fourstate-check-fails

# Line and branch coverage of the RTL over every bench run, which joins CI at RTL freeze
coverage:
	$(SIGNOFF) run signoff/berthoudpass.toml --only lock,design,coverage -j 3 --out $(BUILD)/signoff/berthoudpass.coverage

# Reset of the chip RTL in Icarus, every output and reset register 0 or 1
fourstate:
	$(PYTHON) scripts/fourstate.py --out $(VERIF)/fourstate

# The same check on a copy whose out_data register has lost its reset
fourstate-check-fails:
	@mkdir -p $(VERIF)
	@$(PYTHON) scripts/fourstate.py --out $(VERIF)/fourstate_bad --patch tests/cases/fourstate_out_data_no_reset.patch \
		> $(VERIF)/fourstate_bad.log 2>&1; status=$$?; tail -n 4 $(VERIF)/fourstate_bad.log; \
	if [ $$status -eq 0 ]; then echo "fourstate.py passed a copy with out_data unreset"; exit 1; fi; \
	if grep -q "register u_out.out_data has no reset and is unknown" $(VERIF)/fourstate_bad.log \
		&& grep -q "outputs unknown in" $(VERIF)/fourstate_bad.log; then \
		echo "fourstate.py refused the copy with out_data unreset, as it must"; \
	else echo "fourstate.py failed on the copy for another reason"; exit 1; fi

.PHONY: scan-sim scan-sim-check-fails

SCAN_TOP_DB ?= $(BUILD)/berthoudpass/place.odb
SCAN_CORE_DB ?= $(BUILD)/bp_core/place.odb

# Shift every chain of the placed netlists in Verilator, scan_in to scan_out
scan-sim:
	$(PYTHON) scripts/scan_sim.py --top-db $(SCAN_TOP_DB) --core-db $(SCAN_CORE_DB) --out $(VERIF)/scan --threads 3

# The same simulation against a wrong length and on a cut chain, each of which must fail
scan-sim-check-fails:
	@mkdir -p $(VERIF)
	@for case in scan_length_off_by_one scan_cut_chain; do \
		$(PYTHON) scripts/scan_sim.py --top-db $(SCAN_TOP_DB) --core-db $(SCAN_CORE_DB) --out $(VERIF)/$$case \
			--threads 3 --case tests/cases/$$case.json > $(VERIF)/$$case.log 2>&1; status=$$?; \
		tail -n 3 $(VERIF)/$$case.log; \
		if [ $$status -eq 0 ]; then echo "scan_sim.py passed $$case"; exit 1; fi; \
		if ! grep -q "scan_sim: chain [12] \(measures\|loses\)" $(VERIF)/$$case.log; then \
			echo "scan_sim.py failed $$case for another reason"; exit 1; fi; \
		echo "scan_sim.py refused $$case, as it must"; \
	done

CI_TARGETS += fourstate fourstate-check-fails
