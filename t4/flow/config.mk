# ---------------------------------------------------------------
# config.mk  Layout flow settings of ttr_monitor_t4
# ---------------------------------------------------------------

# The block's settings stand unless named here.
T4_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_DIR    ?= $(abspath $(T4_FLOW_DIR)/../..)/build/flow_t4
include $(T4_FLOW_DIR)/../../flow/config.mk

# ================================================================
# Design
# ================================================================
export DESIGN_NAME     = ttr_monitor_t4
export DESIGN_NICKNAME = ttr_monitor_t4

# ================================================================
# Floorplan
# ================================================================
# The outline holds the first synthesis of the derivative (687,195 um2
# of cells with the six SRAMs' 565,255 um2) at 52%: a 1.5:1 core of
# 3,969 sites by 336 rows, 51.76% full, inside the block's pin ring of
# 25 sites and 3 rows on each side. The specification derives it.
export DIE_AREA  = 0 0 1929.120 1292.760
export CORE_AREA = 12.000 11.340 1917.120 1281.420

# SRAM places with a routing channel east of the survivor SRAMs
export MACRO_PLACEMENT_TCL = $(T4_FLOW_DIR)/macros.tcl

# ================================================================
# Placement
# ================================================================
# The derivative keeps the pins of its first release (1.4), whose pin
# placer placed them within regions by interface and edge.
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export PIN_SHAPES_TCL       = $(T4_FLOW_DIR)/pin_shapes.tcl
