# Four-state and scan shift simulations

VERIF := $(BUILD)/verif

.PHONY: fourstate fourstate-check-fails

# Reset of the chip RTL in Icarus, every output and reset register 0 or 1
fourstate:
	$(PYTHON) scripts/fourstate.py --out $(VERIF)/fourstate

# The same check on a copy whose out_data register has lost its reset
fourstate-check-fails:
	@$(PYTHON) scripts/fourstate.py --out $(VERIF)/fourstate_bad --patch tests/cases/fourstate_out_data_no_reset.patch \
		> $(VERIF)/fourstate_bad.log 2>&1; status=$$?; tail -n 4 $(VERIF)/fourstate_bad.log; \
	if [ $$status -eq 0 ]; then echo "fourstate.py passed a copy with out_data unreset"; exit 1; fi; \
	if grep -q "register u_out.out_data has no reset and is unknown" $(VERIF)/fourstate_bad.log \
		&& grep -q "outputs unknown in" $(VERIF)/fourstate_bad.log; then \
		echo "fourstate.py refused the copy with out_data unreset, as it must"; \
	else echo "fourstate.py failed on the copy for another reason"; exit 1; fi
