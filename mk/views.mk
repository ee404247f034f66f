# Hand-off views

include $(dir $(lastword $(MAKEFILE_LIST)))grade.mk
include $(dir $(lastword $(MAKEFILE_LIST)))../tools/tools.mk

PYTHON ?= python3
VIEWS_BUILD ?= $(GRADE_VIEWS_BUILD)
VIEWS_STA ?= sta -threads 4
VIEWS_TIMING_SCRIPT ?= $(PLACE_ROUTE_EXE) -exit -no_init -threads 4

# Each revision's routed results. The respin joins once its final database exists.
VIEWS_base_RESULTS ?= $(FLOW_RESULTS)
VIEWS_respin_RESULTS ?= $(or $(RESPIN_RESULTS),$(GRADE_RESPIN_BUILD)/results)
VIEWS_REVISIONS ?= base $(if $(wildcard $(VIEWS_respin_RESULTS)/6_final.odb),respin)

# Libraries of each corner, named as the sign-off names its corners
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEWS_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_LIBS_slow_1p08V_125C = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach sram,$(VIEWS_SRAMS),$(VIEWS_SRAM_LIB)/$(sram)_slow_1p08V_125C.lib)
VIEWS_LIBS_typ_1p20V_25C = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach sram,$(VIEWS_SRAMS),$(VIEWS_SRAM_LIB)/$(sram)_typ_1p20V_25C.lib)
# The SRAMs are characterized at -55 C, the cells at -40 C
VIEWS_LIBS_fast_1p32V_m40C = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach sram,$(VIEWS_SRAMS),$(VIEWS_SRAM_LIB)/$(sram)_fast_1p32V_m55C.lib)

# Capacitance scale of each corner over the platform's typical extraction rules, as the sign-off takes it
VIEWS_C_UNIT_slow_1p08V_125C = 1.12
VIEWS_C_UNIT_typ_1p20V_25C = 1
VIEWS_C_UNIT_fast_1p32V_m40C = 0.88

# The chip's TopMetal2 strap pitch that the abstract check joins to the block's supply pins (um)
VIEWS_STRAP_PITCH ?= 75.6

VIEWS_LEFS = TECH_LEF=$(VIEWS_PLATFORM)/lef/sg13g2_tech.lef SC_LEF=$(VIEWS_PLATFORM)/lef/sg13g2_stdcell.lef
VIEWS_SOURCES = flow/write_views.tcl flow/extract_views.tcl flow/write_view_sdc.tcl flow/write_timing_model.tcl \
    $(wildcard constraints/*)

# Each mode's constraints in the grade
VIEWS_SDC_func = $(GRADE_FUNC_SDC)
VIEWS_SDC_shift = $(GRADE_SHIFT_SDC)

.PHONY: views views-update views-test
.SECONDEXPANSION:

# Keep every view that a later rule reads, which make would otherwise delete as an intermediate file. Each
# pattern must be the target pattern of its rule exactly, or make ignores it.
.PRECIOUS: $(VIEWS_BUILD)/%/shorelark_ere.gds $(VIEWS_BUILD)/%/shorelark_ere.lef $(VIEWS_BUILD)/%/shorelark_ere.v \
    $(VIEWS_BUILD)/%/extracted.spef $(VIEWS_BUILD)/%.spef $(VIEWS_BUILD)/%_func.sdc $(VIEWS_BUILD)/%_shift.sdc \
    $(VIEWS_BUILD)/%/model.sdc $(VIEWS_BUILD)/%.lib

# Build every revision's views, read each back in the tool that uses it, and compare the models with the block
views: $(foreach revision,$(VIEWS_REVISIONS),$(VIEWS_BUILD)/$(revision)/views.done)

# Copy the views that integration takes into views/
views-update: views
	for revision in $(VIEWS_REVISIONS); do \
	    mkdir -p $(GRADE_VIEWS)/$$revision; \
	    cp $(VIEWS_BUILD)/$$revision/shorelark_ere.lef $(VIEWS_BUILD)/$$revision/shorelark_ere_*.lib \
	        $(VIEWS_BUILD)/$$revision/shorelark_ere_func.sdc $(VIEWS_BUILD)/$$revision/shorelark_ere_shift.sdc $(GRADE_VIEWS)/$$revision/; \
	done

# Copy the merged GDS
$(VIEWS_BUILD)/%/shorelark_ere.gds: $$(VIEWS_$$*_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Write the abstract and both netlists
$(VIEWS_BUILD)/%/shorelark_ere.lef $(VIEWS_BUILD)/%/shorelark_ere.v: $$(VIEWS_$$*_RESULTS)/6_final.odb flow/write_views.tcl
	@echo "views: abstract and netlists of the $*"
	mkdir -p $(@D)
	VIEWS_ODB=$< VIEWS_LEF=$(@D)/shorelark_ere.lef VIEWS_NETLIST=$(@D)/shorelark_ere.v \
	    VIEWS_PHYSICAL_NETLIST=$(@D)/shorelark_ere_physical.v $(PLACE_ROUTE_SCRIPT) flow/write_views.tcl

# Extract the routed layout once, then give each corner its capacitance scale
$(VIEWS_BUILD)/%/extracted.spef: $$(VIEWS_$$*_RESULTS)/6_final.def flow/extract_views.tcl
	@echo "views: extraction of the $*"
	mkdir -p $(@D)
	$(VIEWS_LEFS) MACRO_LEFS="$(foreach sram,$(VIEWS_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)" \
	    VIEWS_DEF=$< RCX_RULES=$(VIEWS_PLATFORM)/rcx_patterns.rules VIEWS_SPEF=$@ \
	    openroad -exit -no_init -threads 4 flow/extract_views.tcl > $(@D)/extract.log 2>&1 || { tail $(@D)/extract.log; exit 1; }

$(VIEWS_BUILD)/%.spef: $$(dir $$@)extracted.spef
	sed '1,20s/^\*C_UNIT .*/*C_UNIT $(VIEWS_C_UNIT_$(lastword $(subst shorelark_ere_, ,$(notdir $*)))) PF/' $< > $@

# Write each mode's constraints as plain SDC, with all three corners loaded
VIEWS_CORNER_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$$(@D)/shorelark_ere_$(corner).spef)

$(VIEWS_BUILD)/%_func.sdc $(VIEWS_BUILD)/%_shift.sdc: $$(dir $$@)shorelark_ere.v $(VIEWS_CORNER_SPEFS) flow/write_view_sdc.tcl $(wildcard constraints/*)
	@echo "views: constraints of $(@D)"
	for mode in func shift; do \
	    VIEWS_ODB=$(VIEWS_$(notdir $(@D))_RESULTS)/6_final.odb \
	    VIEWS_LIBS_SLOW="$(VIEWS_LIBS_slow_1p08V_125C)" VIEWS_LIBS_TYP="$(VIEWS_LIBS_typ_1p20V_25C)" \
	    VIEWS_LIBS_FAST="$(VIEWS_LIBS_fast_1p32V_m40C)" VIEWS_SPEF_SLOW=$(@D)/shorelark_ere_slow_1p08V_125C.spef \
	    VIEWS_SPEF_TYP=$(@D)/shorelark_ere_typ_1p20V_25C.spef VIEWS_SPEF_FAST=$(@D)/shorelark_ere_fast_1p32V_m40C.spef \
	    VIEWS_MODE_SDC=$$(if [ $$mode = func ]; then echo $(VIEWS_SDC_func); else echo $(VIEWS_SDC_shift); fi) VIEWS_MODE=$$mode VIEWS_SDC_OUT=$(@D)/shorelark_ere_$$mode.sdc \
	    $(VIEWS_TIMING_SCRIPT) flow/write_view_sdc.tcl > $(@D)/sdc_$$mode.log 2>&1 || { tail $(@D)/sdc_$$mode.log; exit 1; }; \
	done

# Write each corner's timing model in a session of its own, from the functional constraints without drivers
$(VIEWS_BUILD)/%/model.sdc: $(VIEWS_BUILD)/%/shorelark_ere_func.sdc
	grep -v '^set_driving_cell ' $< > $@

# Timer settings of the place-and-route program for the models
VIEWS_MODEL_SETTINGS ?= $(TOOLS_DIR)timing_model.tcl

$(VIEWS_BUILD)/%.lib: $$(dir $$@)model.sdc $$(dir $$@)$$(notdir $$*).spef flow/write_timing_model.tcl $(VIEWS_MODEL_SETTINGS)
	@echo "views: timing model $(notdir $*)"
	VIEWS_MODEL_SETTINGS=$(VIEWS_MODEL_SETTINGS) VIEWS_LIBS="$(VIEWS_LIBS_$(lastword $(subst shorelark_ere_, ,$(notdir $*))))" \
	    VIEWS_ODB=$(VIEWS_$(notdir $(@D))_RESULTS)/6_final.odb VIEWS_SPEF=$(@D)/$(notdir $*).spef \
	    VIEWS_MODEL_SDC=$(@D)/model.sdc VIEWS_LIBRARY=$(notdir $*) VIEWS_LIB_OUT=$@ \
	    $(VIEWS_TIMING_SCRIPT) flow/write_timing_model.tcl > $(@D)/$(notdir $*).log 2>&1 || { tail $(@D)/$(notdir $*).log; exit 1; }

VIEWS_FILES = shorelark_ere.gds shorelark_ere.lef shorelark_ere.v shorelark_ere_func.sdc shorelark_ere_shift.sdc \
    $(foreach corner,$(VIEWS_CORNERS),shorelark_ere_$(corner).lib shorelark_ere_$(corner).spef)

# Read every view back and compare each model with the block
$(VIEWS_BUILD)/%/views.done: $$(addprefix $$(VIEWS_BUILD)/$$*/,$$(VIEWS_FILES)) flow/check_abstract.tcl flow/read_views.tcl \
    flow/port_timing.tcl scripts/read_views.py scripts/compare_liberty.py
	$(PYTHON) scripts/read_views.py --views $(VIEWS_BUILD)/$* --def $(VIEWS_$*_RESULTS)/6_final.def \
	    --corners $(VIEWS_CORNERS) --strap-pitch $(VIEWS_STRAP_PITCH) --sta "$(VIEWS_STA)" \
	    $(foreach corner,$(VIEWS_CORNERS),--libs $(corner) $(VIEWS_LIBS_$(corner))) \
	    --lefs $(VIEWS_PLATFORM)/lef/sg13g2_tech.lef $(VIEWS_PLATFORM)/lef/sg13g2_stdcell.lef
	touch $@

# Show that the model comparison fails on a copy of the slow model with one arc changed. It reuses the
# block's port timing from the last read-back of the base.
VIEWS_TEST_CORNER = slow_1p08V_125C
VIEWS_TEST_FOLDER = $(VIEWS_BUILD)/base

views-test:
	$(PYTHON) scripts/compare_liberty_test.py --model $(VIEWS_TEST_FOLDER)/shorelark_ere_$(VIEWS_TEST_CORNER).lib \
	    --block-timing $(VIEWS_TEST_FOLDER)/read_back/compare_$(VIEWS_TEST_CORNER)/block.tsv \
	    --libs $(VIEWS_LIBS_$(VIEWS_TEST_CORNER)) --netlist $(VIEWS_TEST_FOLDER)/shorelark_ere.v \
	    --spef $(VIEWS_TEST_FOLDER)/shorelark_ere_$(VIEWS_TEST_CORNER).spef --sdc $(VIEWS_TEST_FOLDER)/shorelark_ere_func.sdc \
	    --work $(VIEWS_TEST_FOLDER)/compare_test --sta "$(VIEWS_STA)"
