# Scan, reset and spare checks

include $(dir $(lastword $(MAKEFILE_LIST)))grade.mk
include $(dir $(lastword $(MAKEFILE_LIST)))../tools/tools.mk

PYTHON ?= python3
FLOW_BUILD ?= $(GRADE_FLOW_BUILD)
CHECKS_BUILD ?= $(GRADE_CHECKS_BUILD)
NETLIST ?= $(FLOW_BUILD)/results/6_final.v
DEF ?= $(FLOW_BUILD)/results/6_final.def
RESET_X_SOURCES ?= $(CURDIR)

.PHONY: scan-shift reset-x reset-x-rtl reset-order check-spares layout-checks-test path-groups scan-enable grade-start window-step grt-trial drc-extra drc-extra-respin area-record area-record-test \
    tie-noise tie-noise-corners tie-noise-test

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

# Reset each domain alone in every order in which the reset can reach the flops of the ring crossing, on the
# RTL of both revisions, in the simulator and in Verilator
reset-order: respin-rtl
	$(PYTHON) scripts/reset_order.py --design $(GRADE_DESIGN) --work $(CHECKS_BUILD)/reset_order \
	    --simulator "$(RESET_ORDER_SIMULATION)" --verilator "$(VERILATE)" --period $(GRADE_PERIOD) --jobs $(JOBS)
	$(PYTHON) scripts/reset_order.py --design $(GRADE_RESPIN_DESIGN) --work $(CHECKS_BUILD)/reset_order_respin \
	    --simulator "$(RESET_ORDER_SIMULATION)" --verilator "$(VERILATE)" --period $(GRADE_PERIOD) --jobs $(JOBS)

# Count the spare cells and check their share, reach, clocks and chains
check-spares:
	$(PYTHON) scripts/check_spares.py --def $(DEF)

# Show that each of these checks fails on a wrong netlist, RTL or DEF
layout-checks-test:
	$(PYTHON) scripts/layout_checks_test.py --netlist $(NETLIST) --def $(DEF) --work $(CHECKS_BUILD)/layout_checks_test \
	    --scan-simulator "$(SCAN_SHIFT_SIMULATION)" --reset-simulator "$(RESET_X_SIMULATION)"

# Report the worst path of each path group on the signed-off layout, setup at the slow corner and hold at the
# fast one, with the sign-off's extracted wires (one corner a session), in the functional and shift modes
SIGNOFF_OUT ?= $(GRADE_SIGNOFF)/full
path-groups: $(DEF)
	CORNER=slow LAYOUT_DEF=$(DEF) SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef SDC=$(GRADE_FUNC_SDC) \
	    MODE=functional REPORT=$(SIGNOFF_OUT)/path_groups_slow.txt openroad -exit -no_init -threads 4 flow/report_groups.tcl
	CORNER=fast LAYOUT_DEF=$(DEF) SPEF=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef SDC=$(GRADE_FUNC_SDC) \
	    MODE=functional REPORT=$(SIGNOFF_OUT)/path_groups_fast.txt openroad -exit -no_init -threads 4 flow/report_groups.tcl
	CORNER=slow LAYOUT_DEF=$(DEF) SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef SDC=$(GRADE_SHIFT_SDC) \
	    MODE=shift REPORT=$(SIGNOFF_OUT)/path_groups_shift_slow.txt openroad -exit -no_init -threads 4 flow/report_groups.tcl
	CORNER=fast LAYOUT_DEF=$(DEF) SPEF=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef SDC=$(GRADE_SHIFT_SDC) \
	    MODE=shift REPORT=$(SIGNOFF_OUT)/path_groups_shift_fast.txt openroad -exit -no_init -threads 4 flow/report_groups.tcl

# Check that the shift constraints time scan_en to every scan flop and clock gate that it reaches, in both
# clock domains, setup at the slow corner and hold at the fast one, with the sign-off's extracted wires
scan-enable: $(DEF)
	CORNER=slow LAYOUT_DEF=$(DEF) SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef SDC=$(GRADE_SHIFT_SDC) \
	    REPORT=$(SIGNOFF_OUT)/scan_enable_slow.txt openroad -exit -no_init -threads 4 flow/check_scan_enable.tcl
	CORNER=fast LAYOUT_DEF=$(DEF) SPEF=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef SDC=$(GRADE_SHIFT_SDC) \
	    REPORT=$(SIGNOFF_OUT)/scan_enable_fast.txt openroad -exit -no_init -threads 4 flow/check_scan_enable.tcl

# Time the 117.5 MHz grade's routed base under this grade's functional constraints, with the sign-off's own
# extraction, slack and electrical checks, then report the worst path of each group from that extraction: the
# starting figure of a grade. The configuration is the grade's own with only its layout files taken from the
# 117.5 MHz grade's build.
START_OUT = $(GRADE_SIGNOFF)/start
START_CONFIG = $(GRADE_SIGNOFF)/start_config/$(notdir $(GRADE_CONFIG))
grade-start: $(GRADE_BUILD)/flow/results/6_final.def
	mkdir -p $(dir $(START_CONFIG))
	sed 's|"build/flow$(GRADE_SUFFIX)/|"build/flow/|' $(GRADE_CONFIG) > $(START_CONFIG)
	test "$$(diff $(GRADE_CONFIG) $(START_CONFIG) | grep -c '^[<>]')" = "$(if $(GRADE_SUFFIX),6,0)"
	$(SIGNOFF) run $(START_CONFIG) --only parasitics,slack,electrical --out $(START_OUT) || true
	test -s $(START_OUT)/report.json
	$(MAKE) --no-print-directory path-groups DEF=$(GRADE_BUILD)/flow/results/6_final.def SIGNOFF_OUT=$(START_OUT)

# The bench's window step on both revisions at both grades' clk periods and one step on either side of each,
# then with each of its faults at the periods beside the grades', and with each fault of its phase control
# (doc/verification.rst, The window step). Each fault must fail every run, and the step without a fault
# must pass every run.
WINDOW_STEP = $(GRADE_BUILD)/window_step
WINDOW_PERIODS ?= 7.98 8.0 8.02 8.49 8.51 8.53
WINDOW_FAULT_PERIODS ?= 7.98 8.02 8.49 8.53
window-step: respin-rtl
	$(PYTHON) scripts/window_step.py --out $(WINDOW_STEP)/clean --periods $(WINDOW_PERIODS) --jobs $(JOBS)
	$(PYTHON) scripts/window_step.py --out $(WINDOW_STEP)/request_stage --periods $(WINDOW_FAULT_PERIODS) \
	    --fault tests/cases/faults/request_stage.patch --jobs $(JOBS)
	$(PYTHON) scripts/window_step.py --out $(WINDOW_STEP)/event_stage --periods $(WINDOW_FAULT_PERIODS) \
	    --fault tests/cases/faults/event_stage.patch --jobs $(JOBS)
	$(PYTHON) scripts/window_step.py --out $(WINDOW_STEP)/write_wins --periods $(WINDOW_FAULT_PERIODS) \
	    --revisions respin --respin-fault tests/cases/faults/write_wins.patch --jobs $(JOBS)
	$(PYTHON) scripts/window_step.py --out $(WINDOW_STEP)/bench_short_cycle --periods 8.0 8.51 \
	    --revisions base --fault tests/cases/faults/bench_short_cycle.patch --jobs $(JOBS)
	$(PYTHON) scripts/window_step.py --out $(WINDOW_STEP)/bench_drift --periods 8.0 8.51 \
	    --revisions base --fault tests/cases/faults/bench_drift.patch --jobs $(JOBS)
	$(PYTHON) scripts/window_step.py --out $(WINDOW_STEP)/bench_edge_race --periods 8.0 \
	    --revisions base --fault tests/cases/faults/bench_edge_race.patch --jobs $(JOBS)

# First global route of the tree stage's layout at several gcell grid origins, by the flow's router on its
# database and by OpenROAD's global router on the same layout written as DEF, with the flow's layers and
# capacity adjustments. Prints each run's overflow and tightest area.
GRT_TRIAL = $(GRADE_CHECKS_BUILD)/grt_trial
GRT_TRIAL_ORIGINS ?= 0_0 2560_2880 640_5740 2560_0
GRT_TRIAL_ENV = MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 GRT_CAPACITY_TCL=flow/route_global.tcl \
    GRT_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach sram,$(VIEWS_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)"
GRT_TRIAL_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(foreach sram,$(VIEWS_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)
grt-trial: $(FLOW_RESULTS)/4_cts.odb flow/grt_trial.tcl flow/route_global.tcl
	mkdir -p $(GRT_TRIAL)
	for origin in $(GRT_TRIAL_ORIGINS); do \
	    $(GRT_TRIAL_ENV) GRT_ODB=$< GRT_SDC=$(FLOW_RESULTS)/4_cts.sdc GRT_DEF_OUT=$(GRT_TRIAL)/4_cts.def \
	        GRT_ORIGIN="$${origin/_/ }" GRT_REPORT=$(GRT_TRIAL)/flow_$$origin.rpt \
	        $(PLACE_ROUTE_SCRIPT) flow/grt_trial.tcl > $(GRT_TRIAL)/flow_$$origin.log 2>&1 || exit 1; \
	    $(GRT_TRIAL_ENV) GRT_DEF=$(GRT_TRIAL)/4_cts.def GRT_LEFS="$(GRT_TRIAL_LEFS)" \
	        GRT_ORIGIN="$${origin/_/ }" GRT_REPORT=$(GRT_TRIAL)/openroad_$$origin.rpt \
	        openroad -exit -no_init -threads 8 flow/grt_trial.tcl > $(GRT_TRIAL)/openroad_$$origin.log 2>&1 || exit 1; \
	done
	for origin in $(GRT_TRIAL_ORIGINS); do \
	    echo "origin $$origin, the flow's router:"; grep -h -E 'exceed the adjusted|Tightest|no overflow' $(GRT_TRIAL)/flow_$$origin.log; \
	    echo "origin $$origin, OpenROAD:"; grep -h -A12 'Final congestion report' $(GRT_TRIAL)/openroad_$$origin.log | grep '^Total'; \
	    echo "  first box of the congestion report: $$(grep -m1 bbox $(GRT_TRIAL)/openroad_$$origin.rpt 2>/dev/null || echo none)"; \
	done

# Run the sign-off's DRC with the kit's extra rules, which a release of a block over 10,000 cells leaves out, on
# the final GDS of each revision. The configuration is the revision's own with only extra_rules switched on,
# and the run is stopped at EXTRA_CUTOFF. With more than two cores the sign-off splits the extra rules into six
# decks and runs up to four at once, about 20 GB and two hours on this block, so EXTRA_JOBS stays at 3.
EXTRA_JOBS ?= 3
EXTRA_CUTOFF ?= 4h
EXTRA_FOLDER = $(GRADE_SIGNOFF)/extra
define drc_extra
	mkdir -p $(EXTRA_FOLDER)
	sed 's/^extra_rules = false$$/extra_rules = true/' $(1) > $(EXTRA_FOLDER)/$(notdir $(1))
	test "$$(diff $(1) $(EXTRA_FOLDER)/$(notdir $(1)) | grep -c '^[<>]')" = 2
	set -o pipefail; /usr/bin/time -v timeout $(EXTRA_CUTOFF) $(SIGNOFF) run $(EXTRA_FOLDER)/$(notdir $(1)) --only drc \
	    -j $(EXTRA_JOBS) --out $(2) 2>&1 | tee $(EXTRA_FOLDER)/$(notdir $(2)).log
endef

drc-extra: $(DEF)
	$(call drc_extra,$(GRADE_CONFIG),$(GRADE_SIGNOFF)/drc-extra)

drc-extra-respin:
	$(call drc_extra,$(GRADE_RESPIN_CONFIG),$(GRADE_SIGNOFF)/drc-extra-respin)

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

# Bound the coupled noise on the tie nets of the SRAM pins, which timing takes as quiet and the router's noise
# estimate leaves out. TIE_CORNER picks typ, slow or fast; the macros are characterized at -55 C for the fast
# corner, where the cells are at -40 C.
TIE_CORNER ?= typ
TIE_CELLS_typ = typ_1p20V_25C
TIE_CELLS_slow = slow_1p08V_125C
TIE_CELLS_fast = fast_1p32V_m40C
TIE_MACROS_typ = typ_1p20V_25C
TIE_MACROS_slow = slow_1p08V_125C
TIE_MACROS_fast = fast_1p32V_m55C
TIE_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
TIE_SPEF ?= $(SIGNOFF_OUT)/parasitics/$(TIE_CELLS_$(TIE_CORNER)).spef
TIE_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
TIE_LIBERTY = --liberty $(TIE_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(TIE_CELLS_$(TIE_CORNER)).lib \
    $(foreach sram,$(TIE_SRAMS),--sram-liberty $(TIE_KIT)/sg13g2_sram/lib/$(sram)_$(TIE_MACROS_$(TIE_CORNER)).lib)
tie-noise:
	mkdir -p $(CHECKS_BUILD)
	$(PYTHON) scripts/tie_noise.py --spef $(TIE_SPEF) --def $(DEF) $(TIE_LIBERTY) \
	    --record $(CHECKS_BUILD)/tie_noise_$(TIE_CORNER).json

# Run the tie noise bound at every corner
tie-noise-corners:
	for corner in typ slow fast; do $(MAKE) --no-print-directory tie-noise TIE_CORNER=$$corner || exit 1; done

# Show that the bound rises and fails when a coupling of the worst tie net is raised, and that a cut SPEF fails
tie-noise-test:
	$(PYTHON) scripts/tie_noise_test.py --spef $(TIE_SPEF) --def $(DEF) $(TIE_LIBERTY) \
	    --work $(CHECKS_BUILD)/tie_noise_test
