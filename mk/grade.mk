# Speed grade
#
# One flow builds both grades of the block: GRADE=117.5 (the main grade, 8.51 ns) or GRADE=125 (8.0 ns).
# The grade picks the main clock's period in every file that reads it, through the grade's own constraints
# and design description, and gives the grade build, view and sign-off folders of its own, so that the two
# grades' builds stand side by side. Outline, pins, macros and the respin are the same in both.

ifndef GRADE_MK
GRADE_MK := 1
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

GRADE ?= 117.5
ifeq ($(GRADE),117.5)
GRADE_SUFFIX :=
GRADE_PERIOD := 8.51
else ifeq ($(GRADE),125)
GRADE_SUFFIX := _125
GRADE_PERIOD := 8.0
else
$(error GRADE is 117.5 or 125, not '$(GRADE)')
endif

# Constraints of the functional mode and of the layout; shift mode runs its clocks at 40 ns in both grades
GRADE_FUNC_SDC := constraints/func$(GRADE_SUFFIX).sdc
GRADE_FLOW_SDC := constraints/flow$(GRADE_SUFFIX).sdc
GRADE_SHIFT_SDC := constraints/shift.sdc

# Design descriptions and sign-off configurations of each revision
GRADE_DESIGN := design$(GRADE_SUFFIX).json
GRADE_RESPIN_DESIGN := eco/design$(GRADE_SUFFIX).json
GRADE_CONFIG := signoff/shorelark_ere$(GRADE_SUFFIX).toml
GRADE_RESPIN_CONFIG := signoff/shorelark_ere$(GRADE_SUFFIX)_respin.toml

# Build, check and sign-off folders, and the folder of the committed views
GRADE_BUILD := $(PROJECT_DIR)/build
GRADE_FLOW_BUILD := $(GRADE_BUILD)/flow$(GRADE_SUFFIX)
GRADE_RESPIN_BUILD := $(GRADE_BUILD)/respin$(GRADE_SUFFIX)
GRADE_VIEWS_BUILD := $(GRADE_BUILD)/views$(GRADE_SUFFIX)
GRADE_CHECKS_BUILD := $(GRADE_BUILD)/checks$(GRADE_SUFFIX)
GRADE_SIGNOFF := build/signoff$(GRADE_SUFFIX)
GRADE_VIEWS := views$(GRADE_SUFFIX)
endif
