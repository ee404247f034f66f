# Shorelark-ERE

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/shorelark_ere.toml
JOBS ?= 4

-include tools/tools.mk
include mk/flow.mk
VERILATE ?= verilator

.PHONY: test lint bench cases check-cases model signoff-bench

# Run the checks that every change must pass
test: check-cases lint bench

# Lint the RTL
lint:
	$(PYTHON) scripts/lint.py

# Build and run every testbench run
bench:
	VERILATE="$(VERILATE)" $(PYTHON) scripts/run_bench.py --jobs $(JOBS)

# Write the test cases from the reference model
cases:
	$(PYTHON) model/make_cases.py tests/cases

# Hold the committed test cases to a fresh run of their generator
check-cases:
	rm -rf build/cases && $(PYTHON) model/make_cases.py build/cases
	diff -r tests/cases build/cases && echo "cases: committed files match the model"

# Model-check the protocol and the context pipeline (outside CI)
model:
	MODEL_BUILD=$(CURDIR)/build/model model/murphi/run_models.sh

# Sign-off of the sources: lock, design and bench, with mutants
signoff-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/bench
