# ---------------------------------------------------------------
# level.mk  Settings of revision 2, the ECO level ttr_monitor_eco
# ---------------------------------------------------------------

# Revision 2 keeps the block's top, outline, pins and flow settings.
# Its RTL and benches are the patched copy that make eco-source writes,
# and its layout is release 1.3's with a metal-only change
# (eco/layout.mk), in build folders of its own.
DESIGN         := ttr_monitor
FLOW_DIR       := build/flow_eco
BUILD_SUFFIX   := _eco
SIGNOFF_CONFIG := signoff/ttr_monitor_eco.toml

ECO_SOURCE_DIR := build/eco/src
RTL_FILES      := $(addprefix $(ECO_SOURCE_DIR)/,$(sort $(wildcard rtl/*.v)))
RTL_PATCH_ROOT := $(ECO_SOURCE_DIR)
BENCH_FILES    := $(ECO_SOURCE_DIR)/tb/ttr_monitor_tb.sv $(ECO_SOURCE_DIR)/tb/ttr_ahb_master.sv
RESET_X_BENCH  := $(ECO_SOURCE_DIR)/tests/reset/ttr_reset_x_tb.sv

# The change and the scripts that make the layout
LEVEL_SETTINGS := eco/level.mk eco/layout.mk

HANDOFF_SIM_TARGET := handoff-sim LEVEL=ttr_monitor_eco

# The picture marks the spare groups that the change used.
PICTURE       := runs/ttr_monitor_eco_layout.png
PICTURE_MARKS  = $(ECO_LAYOUT_DIR)/spares.csv

# Own checks of this level only: the changed endpoints against the
# comparison of both netlists, the slack of the changed paths before
# and after, and the masks that differ from release 1.3's. The block's bench at four and five tones runs at the block.
LEVEL_CHECKS       := eco-endpoints eco-paths eco-masks
LEVEL_CHECK_FAULTS := eco-faults

# Landing checks: the patched copy's sources, bench, mutants, coverage
# and faults, and the early sign-off on its synthesized netlist. The
# layout is release 1.3's, so nothing is placed.
CI_SIGNOFF_CHECKS := lock,design,bench,mutants,coverage,faults

SIGNOFF_EXCERPT := runs/38_eco_signoff_excerpt.txt

# The block and revision 2 share the design name, so the sign-off
# command writes each into a folder named by its level.
SIGNOFF_OUT := build/signoff/ttr_monitor_eco

# Revision 2 has no placement or full global route of its own. The
# placed-layout check reads its final layout, and the overflow map the
# global route of the touched nets, with every other wire held.
PLACED_STAGE := 6_final
ROUTE_LOG     = $(FLOW_ABS)/eco/metal_only.log
ROUTE_GUIDES :=
