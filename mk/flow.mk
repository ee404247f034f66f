# Layout flow

include $(dir $(lastword $(MAKEFILE_LIST)))grade.mk
SYNTH_SDC := $(GRADE_FLOW_SDC)
include $(dir $(lastword $(MAKEFILE_LIST)))../tools/tools.mk

FLOW_BUILD ?= $(GRADE_FLOW_BUILD)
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

.PHONY: synth floorplan place cts global-route route finish layout place-timing equivalence-place check-floorplan \
    check-floorplan-test early placement-image layout-image congestion-image FORCE

# Record the content of each stage's inputs. A record changes only with that content, and a change drops the
# stage's results and all later ones, since the open flow follows file dates alone.
INPUTS = $(FLOW_BUILD)/inputs
RECORD = python3 scripts/stage_inputs.py
SYNTH_INPUTS = $(GRADE_DESIGN) $(RTL_FILES) $(wildcard constraints/*) $(TOOLS_DIR)synth.tcl
LAYOUT_INPUTS = flow/config.mk $(TOOLS_DIR)layout.mk flow/outline.py $(addprefix flow/,respin_nets.tcl floorplan.tcl pins.tcl \
    tapcell.tcl tracks.tcl scan_replace.tcl pdn.tcl capture.tcl global_place.tcl plan_trees.tcl trees.tcl resize.tcl check_place.tcl)
CTS_INPUTS = $(wildcard flow/cts_*.tcl)
ROUTE_INPUTS = flow/route.mk $(wildcard flow/route_*.tcl) $(TOOLS_DIR)route_repair.tcl
FINISH_INPUTS = $(wildcard flow/finish_*.tcl)

$(INPUTS)/synth.txt: FORCE
	@$(RECORD) $@ --inputs $(SYNTH_INPUTS)

$(INPUTS)/layout.txt: FORCE
	@$(RECORD) $@ --inputs $(LAYOUT_INPUTS) --drop '../results/[2-6]_*' '../results/*.guide'

$(INPUTS)/cts.txt: FORCE
	@$(RECORD) $@ --inputs $(CTS_INPUTS) --drop '../results/[4-6]_*' '../results/*.guide'

$(INPUTS)/route.txt: FORCE
	@$(RECORD) $@ --inputs $(ROUTE_INPUTS) --drop '../results/[5-6]_*' '../results/*.guide'

$(INPUTS)/finish.txt: FORCE
	@$(RECORD) $@ --inputs $(FINISH_INPUTS) --drop '../results/6_*'

# Synthesize the RTL with every register kept
synth: $(SYNTH_NETLIST)

$(FLOW_BUILD)/synth/shorelark_ere.v: $(INPUTS)/synth.txt
	@echo "flow: synthesis of $(words $(RTL_FILES)) files"
	$(SYNTHESIZE) $(FLOW_BUILD)/synth $(RTL_FILES)

# Hand a new netlist to the open flow, and drop the stages built from the old one
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/[1-6]_* $(FLOW_RESULTS)/*.guide
	cp $(SYNTH_NETLIST) $@
	cp $(GRADE_FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc

# Floorplan: outline, macros, pins, rows, scan flops and grid
floorplan: $(FLOW_RESULTS)/1_2_yosys.v $(INPUTS)/layout.txt
	@echo "flow: floorplan"
	$(ORFS) floorplan

# Placement: global placement, spares and chains, repair and legal placement, then the checks
place: floorplan
	@echo "flow: placement"
	$(ORFS) place
	$(MAKE) --no-print-directory $(PLACED_DEF)

$(PLACED_DEF) $(PLACED_NETLIST): $(FLOW_RESULTS)/3_place.odb flow/write_placed.tcl
	PLACED_ODB=$< PLACED_DEF=$(PLACED_DEF) PLACED_NETLIST=$(PLACED_NETLIST) $(PLACE_ROUTE_SCRIPT) flow/write_placed.tcl

# Clock trees, then timing repair on them
cts: place $(INPUTS)/cts.txt
	@echo "flow: clock trees"
	$(ORFS) cts

# Global routing with its repair and antenna diodes
global-route: cts $(INPUTS)/route.txt
	@echo "flow: global routing"
	$(ORFS) grt

# Detailed routing
route: global-route
	@echo "flow: detailed routing"
	$(ORFS) route

# Fill, final netlist and DEF, and the GDS merged with the SRAM layouts
finish: route $(INPUTS)/finish.txt
	@echo "flow: fill and GDS"
	$(ORFS) finish

layout: finish

# Report placed timing in functional mode at the slow corner, near-critical endpoints by unit and the worst paths
place-timing: $(FLOW_RESULTS)/3_place.odb
	PLACED_ODB=$< FLOW_SDC=$(GRADE_FUNC_SDC) REPORT=$(FLOW_BUILD)/reports/place_timing.txt $(PLACE_ROUTE_SCRIPT) flow/report_place_timing.tcl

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
	signoff run $(GRADE_CONFIG) --early $(PLACED_DEF) --out $(GRADE_SIGNOFF)/early

# Draw the placed and the routed layout, and the congestion of the first global route
placement-image: $(PLACED_DEF)
	LAYOUT_DEF=$(PLACED_DEF) IMAGE=doc/images/placement$(GRADE_SUFFIX).png QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/layout_image.tcl

layout-image: $(FLOW_RESULTS)/6_final.def
	LAYOUT_DEF=$< IMAGE=doc/images/layout$(GRADE_SUFFIX).png QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/layout_image.tcl

congestion-image: $(PLACED_DEF)
	python3 scripts/congestion_map.py --def $(PLACED_DEF) --congestion $(FLOW_BUILD)/reports/congestion.rpt \
	    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_*_c2_bm_bist.lef --out doc/images/congestion$(GRADE_SUFFIX).png
