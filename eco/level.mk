# ---------------------------------------------------------------
# level.mk  Settings of revision 2, the level ttr_monitor_eco
# ---------------------------------------------------------------

# Revision 2 keeps the block's top, outline, pins and flow settings.
# Its RTL and benches are the patched copy that make eco-source writes,
# and its layout is a run of the block's flow on that copy, in build
# folders of its own.
DESIGN         := ttr_monitor
FLOW_DIR       := build/flow_eco
BUILD_SUFFIX   := _eco
SIGNOFF_CONFIG := signoff/ttr_monitor_eco.toml

ECO_SOURCE_DIR := build/eco/src
RTL_FILES      := $(addprefix $(ECO_SOURCE_DIR)/,$(sort $(wildcard rtl/*.v)))
RTL_PATCH_ROOT := $(ECO_SOURCE_DIR)
BENCH_FILES    := $(ECO_SOURCE_DIR)/tb/ttr_monitor_tb.sv $(ECO_SOURCE_DIR)/tb/ttr_ahb_master.sv
RESET_X_BENCH  := $(ECO_SOURCE_DIR)/tests/reset/ttr_reset_x_tb.sv

# The change is part of the level's settings
LEVEL_SETTINGS := eco/level.mk $(sort $(wildcard eco/*.patch))

HANDOFF_SIM_TARGET := handoff-sim LEVEL=ttr_monitor_eco

PICTURE := runs/ttr_monitor_eco_layout.png

# The block's bench at four and five tones runs at the block.
LEVEL_CHECKS       :=
LEVEL_CHECK_FAULTS :=

# Landing checks: the patched copy's sources, bench, mutants, coverage
# and faults, and the early sign-off on its synthesized netlist
CI_SIGNOFF_CHECKS := lock,design,bench,mutants,coverage,faults

SIGNOFF_EXCERPT := runs/40_eco_signoff_excerpt.txt

# The block and revision 2 share the design name, so the sign-off
# command writes each into a folder named by its level.
SIGNOFF_OUT := build/signoff/ttr_monitor_eco
