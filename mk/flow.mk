# Layout flow

include $(dir $(lastword $(MAKEFILE_LIST)))../tools/tools.mk

FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_BUILD)/results
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SYNTH_NETLIST ?= $(FLOW_BUILD)/synth/shorelark_ere.v
PLACED_DEF = $(FLOW_RESULTS)/3_place.def
PLACED_NETLIST = $(FLOW_RESULTS)/3_place.v

# The open flow's make, with every folder in the build and synthesis taken as done
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    FLOW_BUILD=$(FLOW_BUILD) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) WORK_HOME=$(FLOW_BUILD) \
    RESULTS_DIR=$(FLOW_RESULTS) LOG_DIR=$(FLOW_BUILD)/logs REPORTS_DIR=$(FLOW_BUILD)/reports \
    OBJECTS_DIR=$(FLOW_BUILD)/objects \
    -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place place-timing equivalence-place check-floorplan check-floorplan-test early placement-image

# Synthesize the RTL with every register kept
synth: $(SYNTH_NETLIST)

$(FLOW_BUILD)/synth/shorelark_ere.v: $(RTL_FILES) $(wildcard constraints/*) $(TOOLS_DIR)synth.tcl
	@echo "flow: synthesis of $(words $(RTL_FILES)) files"
	$(SYNTHESIZE) $(FLOW_BUILD)/synth $(RTL_FILES)

# Hand a new netlist to the open flow, and drop the stages built from the old one
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) constraints/flow.sdc
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	cp $(SYNTH_NETLIST) $@
	cp constraints/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc

# Drop the layout stages whenever a setting or hook changes, as the open flow tracks only its inputs
$(FLOW_RESULTS)/settings.stamp: flow/config.mk $(wildcard flow/*.tcl flow/*.py constraints/*) $(TOOLS_DIR)tools.mk
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	touch $@

# Floorplan: outline, macros, pins, rows, scan flops and grid
floorplan: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/settings.stamp
	@echo "flow: floorplan"
	$(ORFS) floorplan

# Placement: global placement, spares and chains, repair and legal placement, then the checks
place: floorplan
	@echo "flow: placement"
	$(ORFS) place
	$(MAKE) --no-print-directory $(PLACED_DEF)

$(PLACED_DEF) $(PLACED_NETLIST): $(FLOW_RESULTS)/3_place.odb flow/write_placed.tcl
	PLACED_ODB=$< PLACED_DEF=$(PLACED_DEF) PLACED_NETLIST=$(PLACED_NETLIST) $(PLACE_ROUTE_SCRIPT) flow/write_placed.tcl

# Report placed timing in functional mode at the slow corner, near-critical endpoints by unit and the worst paths
place-timing: $(FLOW_RESULTS)/3_place.odb
	PLACED_ODB=$< FLOW_SDC=constraints/func.sdc REPORT=$(FLOW_BUILD)/reports/place_timing.txt $(PLACE_ROUTE_SCRIPT) flow/report_place_timing.tcl

# Prove the placed netlist equal to the RTL, with the scan chains held still
equivalence-place: $(PLACED_NETLIST)
	@echo "flow: equivalence of the placed netlist"
	@cmp -s $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v || \
	    { echo "flow: the placed netlist comes from an older synthesis, so place again"; exit 1; }
	$(EQUIVALENCE) $(FLOW_BUILD)/equivalence $(PLACED_NETLIST) $(FLOW_BUILD)/synth/stages $(RTL_FILES)

# Hold the placed design and the settings to the floorplan and scan targets
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk

# Show that the floorplan check fails on a wrong layout or setting
check-floorplan-test: $(PLACED_DEF)
	python3 scripts/check_floorplan_test.py --def $(PLACED_DEF) --config flow/config.mk --work $(FLOW_BUILD)/check_floorplan_test

# Judge the constraints and taps of the placed layout
early: $(PLACED_DEF)
	signoff run signoff/shorelark_ere.toml --early $(PLACED_DEF)

# Draw the placed layout
placement-image: $(PLACED_DEF)
	PLACED_DEF=$(PLACED_DEF) IMAGE=doc/images/placement.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/placement_image.tcl
