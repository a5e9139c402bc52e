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

.PHONY: sso sso-fails

SSO := $(BUILD)/sso
NGSPICE ?= ngspice

# South output bank in ngspice with bond wires and board loads, at slow and fast, for each output drive
sso:
	@mkdir -p $(SSO)
	$(PYTHON) sim/sso/sso_deck.py --out $(SSO)/bank
	$(PYTHON) sim/sso/sso_run.py --out $(SSO)/bank --ngspice $(NGSPICE)
	@$(PYTHON) sim/sso/sso_report.py --out $(SSO)/bank > $(SSO)/report.txt; status=$$?; cat $(SSO)/report.txt; exit $$status

# The same bank with one IOVSS pad and 5 nH bond wires, which must miss, and its log cut short, which must be refused
sso-fails:
	@mkdir -p $(SSO)
	@rm -rf $(SSO)/one_iovss $(SSO)/truncated
	@$(PYTHON) sim/sso/sso_deck.py --out $(SSO)/one_iovss --case tests/cases/sso_one_iovss_5nH.toml \
		&& $(PYTHON) sim/sso/sso_run.py --out $(SSO)/one_iovss --ngspice $(NGSPICE) \
		|| { echo "sso-fails: the case with one IOVSS pad did not run"; exit 1; }
	@$(PYTHON) sim/sso/sso_report.py --out $(SSO)/one_iovss > $(SSO)/one_iovss.txt 2>&1; status=$$?; \
	grep '^sso_report: FAIL' $(SSO)/one_iovss.txt; \
	if [ $$status -eq 0 ]; then echo "sso_report.py passed a bank with one IOVSS pad and 5 nH"; exit 1; fi; \
	if ! grep -q '^sso_report: FAIL fast 30mA: settles' $(SSO)/one_iovss.txt; then \
		echo "sso_report.py failed the case with one IOVSS pad for another reason"; exit 1; fi; \
	echo "sso_report.py refused the bank with one IOVSS pad and 5 nH, as it must"
	@cp -r $(SSO)/one_iovss $(SSO)/truncated
	@awk '/ = /{count++} count < 300' $(SSO)/one_iovss/fast_30mA_bank.log > $(SSO)/truncated/fast_30mA_bank.log
	@$(PYTHON) sim/sso/sso_report.py --out $(SSO)/truncated > $(SSO)/truncated.txt 2>&1; status=$$?; \
	grep '^sso_report: FAIL' $(SSO)/truncated.txt; \
	if [ $$status -eq 0 ]; then echo "sso_report.py passed a log cut short"; exit 1; fi; \
	if ! grep -q 'measurements missing from the log' $(SSO)/truncated.txt; then \
		echo "sso_report.py failed the log cut short for another reason"; exit 1; fi; \
	echo "sso_report.py refused the log cut short, as it must"
