# ---------------------------------------------------------------
# flow.mk  Synthesis and layout tools with their options
# ---------------------------------------------------------------

# ================================================================
# Tools
# ================================================================
SYNTH_EXE     := gatesyn
OPENROAD_EXE  := /usr/local/bin/laypnr
TOOL_VERSIONS  = $(SYNTH_EXE) --version; $(OPENROAD_EXE) -version

# ================================================================
# Synthesis
# ================================================================
SYNTH_SCRIPT_FILE := tools/synth.tcl

SYNTH_DONT_USE := sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 \
                  sg13g2_sighold sg13g2_antennanp sg13g2_ebufn_* \
                  sg13g2_einvn_* sg13g2_dfrbp_2 sg13g2_fill_* sg13g2_decap_*

# Synthesis script with netlist $(1) and report $(2)
define synth_command
SYNTH_TOP='$(DESIGN)' \
SYNTH_RTL='$(RTL_FILES)' \
SYNTH_LIBS='$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)' \
SYNTH_LEFS='$(TECH_LEF_FILE) $(STDCELL_LEF_FILE) $(SRAM_LEFS)' \
SYNTH_SDC='$(FUNC_SDC)' \
SYNTH_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
SYNTH_THREADS='$(NUM_CORES)' \
SYNTH_NETLIST='$(1)' \
SYNTH_REPORT='$(2)' \
$(SYNTH_EXE) $(SYNTH_SCRIPT_FILE)
endef

# ================================================================
# Layout
# ================================================================
# The stock flow runs its OpenROAD steps in the layout tool. The tree
# builder's own options replace the flow's cluster settings, so the
# leaf fanout of 8 is given again. The SRAM clock branch is built with
# the same options.
# The tree aims at 180 ps of slew at the register clock pins at the slow
# corner, about 130 ps at the typical one where the limit of 150 ps is
# judged. With its default aim the tree gave 66 ps there and drove
# fanouts of seven or fewer with 16x buffers, which took half the power
# of the free tree.
CTS_ARGS := -sink_clustering_size 8 -repair_clock_nets -max_slew 0.18

LAYOUT_ARGS := OPENROAD_EXE=$(OPENROAD_EXE) CTS_ARGS='$(CTS_ARGS)'
