# Reference model and generated cases

PYTHON ?= python3
MODEL_BUILD ?= build/model

.PHONY: model-check cases cases-check

model-check:
	$(PYTHON) model/check_model.py

cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_extra_cases.py
	$(PYTHON) model/gen_revb_cases.py

# Regenerate into the build folder and compare with the committed cases
cases-check:
	rm -rf $(MODEL_BUILD)/cases
	$(PYTHON) model/gen_cases.py --output $(MODEL_BUILD)/cases
	$(PYTHON) model/gen_extra_cases.py --output $(MODEL_BUILD)/cases
	$(PYTHON) model/gen_revb_cases.py --output $(MODEL_BUILD)/cases/revb
	diff -q $(MODEL_BUILD)/cases/README.rst tests/cases/README.rst
	diff -q $(MODEL_BUILD)/cases/revb/README.rst tests/cases/revb/README.rst
	cd $(MODEL_BUILD)/cases && for name in *; do diff -r -q -x README.rst $$name $(CURDIR)/tests/cases/$$name || exit 1; done
