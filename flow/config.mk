# ---------------------------------------------------------------
# config.mk  Layout flow settings of ttr_monitor
# ---------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ================================================================
# Design
# ================================================================
export DESIGN_NAME     = ttr_monitor
export DESIGN_NICKNAME = ttr_monitor
export PLATFORM        = ihp-sg13g2

FLOW_DIR  ?= $(PROJECT_DIR)/build/flow
FUNC_SDC  ?= $(PROJECT_DIR)/constraints/ttr_monitor.func.sdc
SHIFT_SDC ?= $(PROJECT_DIR)/constraints/ttr_monitor.shift.sdc
TEST_SDC  ?= $(PROJECT_DIR)/constraints/ttr_monitor.test.sdc
LAYOUT_SDC = $(PROJECT_DIR)/constraints/ttr_monitor.layout.sdc

# The layout reads a copy of the functional constraints without the
# case analysis on scan_en, so that the shift paths through the scan
# data pins get hold repair as well, and with the shift hold budget of
# the scan inputs added. test_mode stays at 0, because the reset bypass
# it selects is static while the tester shifts. The Makefile writes the
# copy at synthesis.
export SDC_FILE      = $(abspath $(FLOW_DIR))/flow.sdc
export FUNC_SDC_FILE = $(abspath $(FLOW_DIR))/flow.sdc

# ================================================================
# Libraries
# ================================================================
IHP_PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
IHP_SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS      = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

TECH_LEF_FILE    = $(IHP_PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF_FILE = $(IHP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef
STDCELL_SLOW_LIB = $(IHP_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_FAST_LIB = $(IHP_PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
STDCELL_TYP_LIB  = $(IHP_PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

SRAM_LEFS        = $(foreach m,$(SRAM_MACROS),$(IHP_SRAM_DIR)/lef/$(m).lef)
SRAM_GDS         = $(foreach m,$(SRAM_MACROS),$(IHP_SRAM_DIR)/gds/$(m).gds)
SRAM_SLOW_LIBS   = $(foreach m,$(SRAM_MACROS),$(IHP_SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS   = $(foreach m,$(SRAM_MACROS),$(IHP_SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
SRAM_TYP_LIBS    = $(foreach m,$(SRAM_MACROS),$(IHP_SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_GDS  = $(SRAM_GDS)
export ADDITIONAL_LIBS = $(SRAM_TYP_LIBS)

# Setup is closed at the slow corner and hold at both, so the flow
# carries both corners with the SRAM views in each.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)
export FAST_LIB_FILES = $(STDCELL_FAST_LIB) $(SRAM_FAST_LIBS)
export LIB_FILES      = $(STDCELL_TYP_LIB) $(SRAM_TYP_LIBS)

# Latches and three-state cells are kept out of repair. The platform
# adds the clock gates, which only the RTL instantiates.
export DONT_USE_CELLS = sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dllr_1 \
                        sg13g2_dllrq_1 sg13g2_dlhq_1 sg13g2_dlhr_1 \
                        sg13g2_dlhrq_1

# ================================================================
# Synthesis
# ================================================================
# The netlist comes from the project's own synthesis step.
export SYNTH_NETLIST_FILES = $(abspath $(FLOW_DIR))/synth/$(DESIGN_NAME).v

# ================================================================
# Floorplan
# ================================================================
# The outline is fixed for the frozen gated RTL: a 1.5:1 core of 3,867
# sites by 328 rows that holds its cells and the macros at 52%
# utilization, with a pin ring of 25 sites and 3 rows on each side.
# The floorplan hook reports the utilization of the current netlist
# inside it.
export DIE_AREA             = 0 0 1880.160 1262.520
export CORE_AREA            = 12.000 11.340 1868.160 1251.180

export PRE_FLOORPLAN_TCL    = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/scan_swap.tcl
export MAKE_TRACKS          = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL        = $(PROJECT_DIR)/flow/route_layers.tcl
export MACRO_PLACEMENT_TCL  = $(PROJECT_DIR)/flow/macros.tcl
export PDN_TCL              = $(PROJECT_DIR)/flow/pdn.tcl

# Synthesis builds its high-fanout nets as buffer trees for placement
# to rebuild, so they are taken out before placement.
export REMOVE_ABC_BUFFERS   = 1

export MACRO_HALO_UM        = 20
export MACRO_PIN_HALO_UM    = 40
export MACRO_PLACE_HALO     = 20 20

# Signals may use Metal1 to Metal5. TopMetal1 carries the supply pins
# and TopMetal2 belongs to the chip.
export MIN_ROUTING_LAYER    = Metal1
export MAX_ROUTING_LAYER    = Metal5

# ================================================================
# Placement
# ================================================================
export PRE_IO_PLACEMENT_TCL           = $(PROJECT_DIR)/flow/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL          = $(PROJECT_DIR)/flow/spares.tcl
export IO_PLACER_H                    = Metal3
export IO_PLACER_V                    = Metal2

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ================================================================
# Clock tree
# ================================================================
# The stock repair after the tree is skipped: the hook reads the
# constraints again once the tree is built, so that port budgets follow
# the tree, and repairs there.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/sram_clock.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts.tcl

# The SRAM clock pins leave core_clk before the tree and are fed from
# the core_clk pin by a branch of their own after it (sram_clock.tcl,
# cts.tcl). The registers keep their natural latency, where a latency
# target on the SRAM pins had the tree builder delay them with some 300
# buffers in release 1.2.

# Liberty's fanout limit of 8 binds the clock nets too. The tree
# builder's own options in the tools' make include repeat it.
export CTS_CLUSTER_SIZE       = 8

# Hold into the SRAMs needs margin at both corners.
export HOLD_SLACK_MARGIN      = 0.1
export SETUP_SLACK_MARGIN     = 0.0

# ================================================================
# Routing
# ================================================================
export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT_DIR)/flow/route_layers.tcl

# Decap cells break the kit's rule M1.b, so the rows get fill cells only.
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ================================================================
# Finish
# ================================================================
export USE_FILL               = 0
