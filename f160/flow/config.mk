# ---------------------------------------------------------------
# config.mk  Layout flow settings of ttr_monitor_f160
# ---------------------------------------------------------------

# The block's settings stand unless named here.
F160_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
F160_DIR      := $(abspath $(F160_FLOW_DIR)/..)
FLOW_DIR      ?= $(abspath $(F160_DIR)/..)/build/flow_f160
FUNC_SDC      ?= $(F160_DIR)/constraints/ttr_monitor.func.sdc
SHIFT_SDC     ?= $(F160_DIR)/constraints/ttr_monitor.shift.sdc
TEST_SDC      ?= $(F160_DIR)/constraints/ttr_monitor.test.sdc
include $(F160_FLOW_DIR)/../../flow/config.mk
LAYOUT_SDC     = $(F160_DIR)/constraints/ttr_monitor.layout.sdc

# ================================================================
# Design
# ================================================================
export DESIGN_NAME     = ttr_monitor_f160
export DESIGN_NICKNAME = ttr_monitor_f160

# ================================================================
# Floorplan
# ================================================================
export DIE_AREA  = 0 0 1884.000 1262.520
export CORE_AREA = 12.000 11.340 1872.000 1251.180

# SRAM places with routing channels east of the survivor SRAMs, as at
# the four-tone derivative
export MACRO_PLACEMENT_TCL = $(F160_DIR)/../t4/flow/macros.tcl

# ================================================================
# Placement
# ================================================================
# The speed grade keeps the pins of its first release (1.5).
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export PIN_SHAPES_TCL       = $(F160_FLOW_DIR)/pin_shapes.tcl

# The first layout's global route overflowed five Metal2 edges, four of
# them under TopMetal1 straps, whose via stacks leave 7 of a cell
# edge's 17 vertical tracks. The placement density falls from 0.62 to
# 0.58 and cells under the straps are held to 40%. Either change alone
# left overflow (3 edges, and 175 with the strap columns at 0.62).
export PLACE_DENSITY        = 0.58
export PRE_GLOBAL_PLACE_TCL = $(F160_FLOW_DIR)/strap_columns.tcl
