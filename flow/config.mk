# Shorelark-ERE layout settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_ROOT)/flow
include $(PROJECT_ROOT)/mk/grade.mk
include $(PROJECT_ROOT)/tools/tools.mk
include $(PROJECT_ROOT)/tools/layout.mk

# Design
export DESIGN_NAME = shorelark_ere
export PLATFORM = ihp-sg13g2
export FLOW_BUILD ?= $(GRADE_FLOW_BUILD)
export SYNTH_NETLIST_FILES ?= $(FLOW_BUILD)/synth/shorelark_ere.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
# The grade's layout constraints, which set the main clock's period (mk/grade.mk)
export SDC_FILE = $(PROJECT_ROOT)/$(GRADE_FLOW_SDC)
export FLOW_SDC = $(SDC_FILE)
export OPENROAD_EXE = $(PLACE_ROUTE_EXE)
export NUM_CORES = 8
export OR_SEED = 7

# Macros and both corners
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
# The SRAMs are characterized at -55 C, the cells at -40 C
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# Size the outline for the routed cell area of the plan, or for OUTLINE_CELL_AREA (um2) in a trial
OUTLINE_CELL_AREA ?=
DIE_AND_CORE := $(shell python3 $(FLOW_DIR)/outline.py die $(OUTLINE_CELL_AREA)) $(shell python3 $(FLOW_DIR)/outline.py core $(OUTLINE_CELL_AREA))
export DIE_AREA = $(wordlist 1,4,$(DIE_AND_CORE))
export CORE_AREA = $(wordlist 5,8,$(DIE_AND_CORE))
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/respin_nets.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export RTLMP_ARGS = -halo_width 10 -halo_height 10
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PRE_PDN_TCL = $(FLOW_DIR)/scan_replace.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/capture.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/plan_trees.tcl
# Place for timing, so that a late net's loads stay together and repair has fewer long wires to buffer
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/check_place.tcl
export TNS_END_PERCENT = 100
# Aim hold at 0.05 ns on estimated wires; the repair on the extracted routed layout closes what is left
export HOLD_SLACK_MARGIN = 0.05

# Keep 15% of each capacitance and slew limit in hand: sign-off's slow corner takes 12% more capacitance than
# the flow's estimates and extraction, and a repair buffer that met its limit by 6% broke it there
export CAP_MARGIN = 15
export SLEW_MARGIN = 15

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Clock tree, with timing repair in the hook once the constraints follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl

# Routing and finishing
include $(FLOW_DIR)/route.mk
