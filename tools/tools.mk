# Tool commands

ifndef TOOLS_MK
TOOLS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
TOOLS_DIR := $(dir $(TOOLS_MK))

# Programs for synthesis, place and route, and equivalence
SYNTHESIS_EXE ?= gatesyn
PLACE_ROUTE_EXE ?= $(shell command -v laypnr)
EQUIVALENCE_EXE ?= eqcheck

# Synthesize the RTL into a folder under the constraints of SYNTH_SDC: $(SYNTHESIZE) FOLDER FILES
SYNTH_SDC ?= constraints/flow.sdc
SYNTHESIZE = SYNTH_SDC=$(SYNTH_SDC) $(SYNTHESIS_EXE) $(TOOLS_DIR)synth.tcl

# Run a layout script in the place-and-route program
PLACE_ROUTE_SCRIPT = $(PLACE_ROUTE_EXE) -exit -no_init -threads 8

# Prove a layout's netlist against the RTL: $(EQUIVALENCE) FOLDER NETLIST STAGES FILES
EQUIVALENCE = $(TOOLS_DIR)equivalence.sh

# Simulator of the scan shift, four-state reset and reset order runs: $(VARIABLE) FILE_LIST PLUSARGS. The cell
# models are run without their specify blocks, whose zero-delay checks on the SRAM models would flag every address
# change.
SIMULATOR_EXE ?= poppy
SCAN_SHIFT_SIMULATION = $(SIMULATOR_EXE) sim --threads 4 -nospecify --top ere_scan_shift_tb -f
RESET_X_SIMULATION = $(SIMULATOR_EXE) sim --threads 4 -nospecify --top ere_reset_x_tb -f
RESET_ORDER_SIMULATION = $(SIMULATOR_EXE) sim --threads 4 -nospecify --top ere_reset_order_tb -f
endif
