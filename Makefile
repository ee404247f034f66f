# Shorelark-ERE

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
include mk/grade.mk
CONFIG := $(GRADE_CONFIG)
JOBS ?= 4

-include tools/tools.mk
include mk/flow.mk
include mk/checks.mk
include mk/respin.mk
include mk/views.mk
VERILATE ?= verilator

.PHONY: test lint bench bench-respin bench-window cases check-cases grades check-grades model signoff-bench signoff check-layout

# Run the checks that every change must pass
test: check-cases check-grades lint bench bench-respin bench-window reset-order

# Lint the RTL
lint:
	$(PYTHON) scripts/lint.py

# Build and run every testbench run
bench:
	VERILATE="$(VERILATE)" $(PYTHON) scripts/run_bench.py --jobs $(JOBS)

# Build and run every testbench run on the patched copy of the RTL, with the respin's cases
bench-respin: respin-rtl
	VERILATE="$(VERILATE)" $(PYTHON) scripts/run_bench.py --design $(GRADE_RESPIN_DESIGN) --build build/bench_respin$(GRADE_SUFFIX) --jobs $(JOBS)

# Run the window step of both revisions again at the other grade's clk period (8.0 ns, or 8.51 ns for
# GRADE=125), on the benches that bench and bench-respin built
OTHER_PERIOD = $(if $(GRADE_SUFFIX),8.51,8.0)
bench-window: bench bench-respin
	VERILATE="$(VERILATE)" $(PYTHON) scripts/run_bench.py --only test=window --period $(OTHER_PERIOD) --jobs $(JOBS)
	VERILATE="$(VERILATE)" $(PYTHON) scripts/run_bench.py --design $(GRADE_RESPIN_DESIGN) --build build/bench_respin$(GRADE_SUFFIX) \
	    --only test=window --period $(OTHER_PERIOD) --jobs $(JOBS)

# Write the 125 MHz grade's design descriptions from the main grade's
grades:
	$(PYTHON) scripts/grade_design.py

# Hold the committed design descriptions of the 125 MHz grade to a fresh run of their generator, and show
# that the comparison fails on a changed copy
check-grades:
	$(PYTHON) scripts/grade_design.py --check
	$(PYTHON) scripts/grade_design.py --check-test --work build/grade_design_test

# Write the test cases of both revisions from the reference model
cases:
	$(PYTHON) model/make_cases.py tests/cases
	$(PYTHON) model/make_cases.py --revision respin tests/cases_respin

# Hold the committed test cases to a fresh run of their generator
check-cases:
	rm -rf build/cases build/cases_respin
	$(PYTHON) model/make_cases.py build/cases
	$(PYTHON) model/make_cases.py --revision respin build/cases_respin
	diff -r -x faults tests/cases build/cases && diff -r tests/cases_respin build/cases_respin \
	    && echo "cases: committed files match the model"

# Model-check the protocol and the context pipeline (outside CI)
model:
	MODEL_BUILD=$(CURDIR)/build/model model/murphi/run_models.sh

# Sign-off of the sources: lock, design, bench, coverage and mutants
signoff-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(GRADE_SIGNOFF)/bench

# Hold the routed layout to the floorplan and scan targets
LAYOUT_DEF ?= $(FLOW_RESULTS)/6_final.def
check-layout: $(LAYOUT_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $< --config flow/config.mk

# Build the block to GDS and its hand-off views, then run the whole sign-off and the project's own checks of
# the layout. Every check runs even when an earlier one fails, and the target fails if any did.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
signoff: finish views
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) --out $(GRADE_SIGNOFF)/full || status=1; \
	for check in scan-shift reset-x check-spares check-layout tie-noise-corners scan-enable; do \
	    $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status
