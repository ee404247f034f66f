# Respin

include $(dir $(lastword $(MAKEFILE_LIST)))grade.mk
include $(dir $(lastword $(MAKEFILE_LIST)))../tools/tools.mk

RESPIN_BUILD ?= $(GRADE_RESPIN_BUILD)
RESPIN_BASE ?= $(FLOW_RESULTS)
RESPIN_RESULTS = $(RESPIN_BUILD)/results
RESPIN_RTL = $(RESPIN_BUILD)/rtl
RESPIN_DESIGN = $(GRADE_RESPIN_DESIGN)
RESPIN_RTL_FILES = $(addprefix $(RESPIN_RTL)/,$(notdir $(shell python3 -c \
    "import json; print(' '.join(json.load(open('$(RESPIN_DESIGN)'))['files']))")))
RESPIN_SYNTH_NETLIST = $(RESPIN_BUILD)/synth/shorelark_ere.v
RESPIN_CONFIG = $(GRADE_RESPIN_CONFIG)

# The open flow's make on the respin's folders, for the final report and the GDS merge
RESPIN_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    FLOW_BUILD=$(RESPIN_BUILD) WORK_HOME=$(RESPIN_BUILD) FLOW_VARIANT=respin RESULTS_DIR=$(RESPIN_RESULTS) \
    LOG_DIR=$(RESPIN_BUILD)/logs REPORTS_DIR=$(RESPIN_BUILD)/reports OBJECTS_DIR=$(RESPIN_BUILD)/objects

.PHONY: respin respin-rtl respin-fault respin-synth compare-gds compare-gds-test signoff-respin signoff-bench-respin respin-query-test

# Copy the RTL and apply the respin's patch to the copy
respin-rtl: $(RESPIN_RTL)/.patched

$(RESPIN_RTL)/.patched: $(wildcard rtl/*.sv) eco/respin.patch
	rm -rf $(RESPIN_RTL)
	mkdir -p $(RESPIN_BUILD)
	cp -r rtl $(RESPIN_RTL)
	cd $(RESPIN_BUILD) && patch -p1 --forward --no-backup-if-mismatch < $(CURDIR)/eco/respin.patch
	touch $@

# Plant a fault of the respin alone in its patched copy of the RTL, for the sign-off's fault entries. The
# stamp is removed, so that the next respin-rtl writes the copy again without the fault.
RESPIN_FAULT ?=
respin-fault: respin-rtl
	test -f "$(RESPIN_FAULT)" || { echo "respin-fault: RESPIN_FAULT names no patch"; exit 1; }
	patch -p1 --forward --no-backup-if-mismatch -d $(RESPIN_BUILD) -i $(abspath $(RESPIN_FAULT))
	rm -f $(RESPIN_RTL)/.patched

# Synthesize the patched copy, for the equivalence of the respin's netlist
respin-synth: $(RESPIN_SYNTH_NETLIST)

$(RESPIN_SYNTH_NETLIST): $(RESPIN_RTL)/.patched $(RESPIN_DESIGN) $(wildcard constraints/*) $(TOOLS_DIR)synth.tcl
	@echo "respin: synthesis of the patched RTL"
	$(SYNTHESIZE) $(RESPIN_BUILD)/synth $(RESPIN_RTL_FILES)

# Rewire the spares on the routed base and route the touched nets
$(RESPIN_RESULTS)/6_1_fill.odb: $(RESPIN_BASE)/6_final.odb eco/respin.tcl eco/queries.tcl flow/route_global.tcl
	@echo "respin: ECO on $(RESPIN_BASE)"
	mkdir -p $(RESPIN_BUILD)/logs
	set -o pipefail; ECO_BASE=$(RESPIN_BASE) ECO_RESULTS=$(RESPIN_RESULTS) ECO_REPORTS=$(RESPIN_BUILD)/reports \
	    $(PLACE_ROUTE_SCRIPT) eco/respin.tcl 2>&1 | tee $(RESPIN_BUILD)/logs/eco.log

# Write the final database, DEF, netlist and extraction, and merge the GDS with the SRAM layouts
$(RESPIN_RESULTS)/6_final.gds: $(RESPIN_RESULTS)/6_1_fill.odb
	@echo "respin: final report and GDS"
	rm -f $(RESPIN_RESULTS)/6_final.* $(RESPIN_RESULTS)/6_1_merged.gds
	cp $(RESPIN_RESULTS)/6_1_fill.sdc $(RESPIN_RESULTS)/6_final.sdc
	$(RESPIN_ORFS) do-6_report do-gds

respin: $(RESPIN_RESULTS)/6_final.gds

# Compare the layers below Metal1 and the placed cells of the base and the respin
COMPARE_BASE_GDS ?= $(RESPIN_BASE)/6_final.gds
COMPARE_RESPIN_GDS ?= $(RESPIN_RESULTS)/6_final.gds

compare-gds:
	$(PYTHON) scripts/compare_gds.py $(COMPARE_BASE_GDS) $(COMPARE_RESPIN_GDS) --report $(RESPIN_BUILD)/compare_gds.txt

# Show that the comparison fails on a moved cell and on a resized one
compare-gds-test:
	$(PYTHON) scripts/compare_gds_test.py --gds $(COMPARE_BASE_GDS) --work $(RESPIN_BUILD)/compare_gds_test

# Build the base to GDS, the respin from it, and the respin's sign-off and own checks. Every check runs even
# when an earlier one fails, and the target fails if any did.
signoff-respin: finish
	$(MAKE) --no-print-directory respin respin-synth
	$(MAKE) --no-print-directory views
	status=0; \
	$(SIGNOFF) run $(RESPIN_CONFIG) $(SIGNOFF_ARGS) --out $(GRADE_SIGNOFF)/respin || status=1; \
	for check in scan-shift reset-x check-layout compare-gds tie-noise-corners scan-enable; do \
	    $(MAKE) --no-print-directory $$check NETLIST=$(RESPIN_RESULTS)/6_final.v DEF=$(RESPIN_RESULTS)/6_final.def \
	        SIGNOFF_OUT=$(GRADE_SIGNOFF)/respin \
	        LAYOUT_DEF=$(RESPIN_RESULTS)/6_final.def RESET_X_SOURCES=$(RESPIN_BUILD) \
	        CHECKS_BUILD=$(RESPIN_BUILD)/checks || { echo "signoff-respin: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Sign-off of the respin's sources: lock, design and bench on the patched copy
signoff-bench-respin: respin-rtl
	$(SIGNOFF) run $(RESPIN_CONFIG) --only lock,design,bench --out $(GRADE_SIGNOFF)/bench_respin

# Show the respin's net queries finding the C3 status field, and stopping on a doctored base
respin-query-test:
	ECO_BASE=$(RESPIN_BASE) $(PLACE_ROUTE_SCRIPT) eco/queries_test.tcl
