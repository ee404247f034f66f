# Scan, reset and spare checks

include $(dir $(lastword $(MAKEFILE_LIST)))../tools/tools.mk

PYTHON ?= python3
FLOW_BUILD ?= $(CURDIR)/build/flow
CHECKS_BUILD ?= $(CURDIR)/build/checks
NETLIST ?= $(FLOW_BUILD)/results/6_final.v
DEF ?= $(FLOW_BUILD)/results/6_final.def
RESET_X_SOURCES ?= $(CURDIR)

.PHONY: scan-shift reset-x reset-x-rtl check-spares layout-checks-test path-groups drc-extra area-record area-record-test

# Shift every chain of the netlist and compare each length with the flops on the chain
scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(NETLIST) --work $(CHECKS_BUILD)/scan_shift \
	    --simulator "$(SCAN_SHIFT_SIMULATION)"

# Run the RTL from unknown state through each reset, and check that no control output is unknown
reset-x-rtl:
	$(PYTHON) scripts/reset_x.py --work $(CHECKS_BUILD)/reset_x_rtl --sources $(RESET_X_SOURCES) \
	    --simulator "$(RESET_X_SIMULATION)"

# Repeat it on the netlist, which sees the unknown conditions that RTL reads as false
reset-x: reset-x-rtl
	$(PYTHON) scripts/reset_x.py --netlist $(NETLIST) --work $(CHECKS_BUILD)/reset_x_netlist \
	    --simulator "$(RESET_X_SIMULATION)"

# Count the spare cells and check their share, reach, clocks and chains
check-spares:
	$(PYTHON) scripts/check_spares.py --def $(DEF)

# Show that each of these checks fails on a wrong netlist, RTL or DEF
layout-checks-test:
	$(PYTHON) scripts/layout_checks_test.py --netlist $(NETLIST) --def $(DEF) --work $(CHECKS_BUILD)/layout_checks_test \
	    --scan-simulator "$(SCAN_SHIFT_SIMULATION)" --reset-simulator "$(RESET_X_SIMULATION)"

# Report the worst path of each path group on the signed-off layout, setup at the slow corner and hold at the
# fast one, with the sign-off's extracted wires (one corner a session)
SIGNOFF_OUT ?= build/signoff/full
path-groups: $(DEF)
	CORNER=slow LAYOUT_DEF=$(DEF) SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef SDC=constraints/func.sdc \
	    REPORT=$(SIGNOFF_OUT)/path_groups_slow.txt openroad -exit -no_init -threads 4 flow/report_groups.tcl
	CORNER=fast LAYOUT_DEF=$(DEF) SPEF=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef SDC=constraints/func.sdc \
	    REPORT=$(SIGNOFF_OUT)/path_groups_fast.txt openroad -exit -no_init -threads 4 flow/report_groups.tcl

# Run the kit's extra DRC rules on the final GDS, which neither the sign-off of a block of this size nor its
# release runs. The sign-off, with those rules switched on in a copy of the configuration, cuts them into six
# decks; each deck then runs alone with its own report, and its time and memory are kept (hours for decks 0
# and 4). EXTRA_DECKS picks some, and EXTRA_CUT reuses the decks of an earlier cut.
EXTRA_DECKS ?= 0 1 2 3 4 5
EXTRA_OUT ?= build/signoff/extra_rules
drc-extra: $(DEF)
	mkdir -p build/signoff
	sed 's/^extra_rules = false$$/extra_rules = true/' $(CONFIG) > build/signoff/extra_rules.toml
	grep -q '^extra_rules = true$$' build/signoff/extra_rules.toml
	$(PYTHON) scripts/extra_decks.py --signoff $(SIGNOFF) --config build/signoff/extra_rules.toml --out $(EXTRA_OUT) \
	    --decks $(EXTRA_DECKS) $(if $(EXTRA_CUT),--cut $(EXTRA_CUT))

# Classify every cell of the final layout by the stage and reason that added it, with the buffer trees of the
# nets that repair split
AREA_RECORD ?= $(FLOW_BUILD)/area_record.rst
AREA_STAGES = place=3_place cts=4_cts global-route=5_1_grt route=5_2_route
AREA_TITLE ?= Cell area by origin
AREA_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
area-record: $(DEF)
	mkdir -p $(FLOW_BUILD)/area
	for stage in $(AREA_STAGES); do \
	    STAGE_ODB=$(FLOW_RESULTS)/$${stage#*=}.odb CELL_LIST=$(FLOW_BUILD)/area/$${stage#*=}.txt \
	        $(PLACE_ROUTE_SCRIPT) flow/list_cells.tcl > $(FLOW_BUILD)/area/$${stage#*=}.log || exit 1; \
	done
	$(PYTHON) scripts/area_record.py --def $(DEF) --liberty $(AREA_LIBERTY) --title "$(AREA_TITLE)" --out $(AREA_RECORD) \
	    $(foreach stage,$(AREA_STAGES),--stage $(firstword $(subst =, ,$(stage)))=$(FLOW_BUILD)/area/$(lastword $(subst =, ,$(stage))).txt)

# Show that the record fails on a wrong layout
area-record-test: $(DEF)
	$(PYTHON) scripts/area_record_test.py --def $(DEF) --liberty $(AREA_LIBERTY) --work $(CHECKS_BUILD)/area_record_test
