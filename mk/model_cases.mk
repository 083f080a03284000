# KNOWN-ANSWER VECTORS

MODEL_BUILD := build/model
MODEL_PYTHON := PYTHONPYCACHEPREFIX=$(CURDIR)/$(MODEL_BUILD)/pycache python3

cases:
	$(MODEL_PYTHON) model/gen_cases.py --lanes $(LANES) tests/cases

check-cases:
	rm -rf $(MODEL_BUILD)/cases
	$(MODEL_PYTHON) model/gen_cases.py --lanes $(LANES) --compare tests/cases $(MODEL_BUILD)/cases
	cd model && LANES=$(LANES) $(MODEL_PYTHON) -m unittest test_mcc_model

.PHONY: cases check-cases
