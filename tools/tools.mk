# Tool commands

ifndef TOOLS_MK
TOOLS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
TOOLS_DIR := $(dir $(TOOLS_MK))

# Programs for synthesis, place and route, and equivalence
SYNTHESIS_EXE ?= gatesyn
PLACE_ROUTE_EXE ?= $(shell command -v laypnr)
EQUIVALENCE_EXE ?= eqcheck

# Synthesize the RTL into a folder: $(SYNTHESIZE) FOLDER FILES
SYNTHESIZE = $(SYNTHESIS_EXE) $(TOOLS_DIR)synth.tcl

# Run a layout script in the place-and-route program
PLACE_ROUTE_SCRIPT = $(PLACE_ROUTE_EXE) -exit -no_init -threads 8

# Prove a layout's netlist against the RTL: $(EQUIVALENCE) FOLDER NETLIST STAGES FILES
EQUIVALENCE = $(TOOLS_DIR)equivalence.sh

# Draw global placement from the flow's seed
export GLOBAL_PLACEMENT_ARGS += -random_seed $(OR_SEED)

# Build each clock tree in clusters of at most 8 sinks, the kit's fanout limit, and bound its skew, which the
# tree builder would otherwise spend on data paths
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.25
endif
