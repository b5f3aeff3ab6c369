# ---------------------------------------------------------------
# layout.mk  ECO on the block's routed layout
# ---------------------------------------------------------------

# The ECO starts from the routed database of 'make final' and the new
# netlist of 'make eco-synth', and rebuilds neither. Each step runs
# again only when the content of its inputs changes; its stamps are
# kept in the ECO's own build folder.
ECO_LAYOUT_DIR  = $(ECO_DIR)/layout
ECO_FLOW_DIR    = $(ECO_DIR)/flow
ECO_VARIANT     = eco
ECO_STAMP_DIR   = $(abspath $(ECO_LAYOUT_DIR))/stamps
ECO_RESULTS_DIR = $(abspath $(ECO_FLOW_DIR))/results/$(PLATFORM)/$(DESIGN)/$(ECO_VARIANT)
ECO_TIMING_DIR  = $(ECO_LAYOUT_DIR)/timing

ECO_ENDPOINTS   = eco/changed_endpoints.txt
ECO_EDITS       = $(ECO_LAYOUT_DIR)/cone_edits.tcl
ECO_SCRIPTS     = eco/eco.tcl eco/cone.tcl eco/place.tcl eco/spares.tcl flow/route_layers.tcl
ECO_START_FILES = $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.sdc

# The router runs on 8 threads and every other step on 4; eco.tcl
# sets both, so the session starts with 4.
ECO_THREADS     = 4

# Slow and fast parasitics, as factors on the nominal extraction
ECO_RC_SLOW     = 1.11
ECO_RC_FAST     = 0.89

.PHONY: eco-layout eco-cone eco-route eco-final eco-timing

eco-layout: eco-timing

# ================================================================
# Cone edits
# ================================================================
eco-cone: STAMP_DIR = $(ECO_STAMP_DIR)
eco-cone:
	$(call stage,eco-cone,$(ECO_NETLIST) $(ECO_ENDPOINTS) eco/cone_copy.py $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS),$(ECO_EDITS),\
	  mkdir -p $(ECO_LAYOUT_DIR) && \
	  python3 eco/cone_copy.py $(ECO_NETLIST) $(ECO_ENDPOINTS) $(ECO_EDITS) $(ECO_LAYOUT_DIR)/cone.rpt \
	    $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS) > $(ECO_LAYOUT_DIR)/cone_copy.log 2>&1,)

# ================================================================
# Edits, placement, spares and routing
# ================================================================
eco-route: STAMP_DIR = $(ECO_STAMP_DIR)
eco-route: eco-cone
	$(call stage,eco-route,$(ECO_EDITS) $(ECO_SCRIPTS) $(ECO_START_FILES) $(FLOW_SETTINGS),$(ECO_RESULTS_DIR)/6_1_fill.odb,\
	  mkdir -p $(ECO_LAYOUT_DIR) $(ECO_RESULTS_DIR) && \
	  ECO_OUT_DIR=$(abspath $(ECO_LAYOUT_DIR)) ECO_RESULTS_DIR=$(ECO_RESULTS_DIR) \
	  ECO_START_ODB=$(RESULTS_DIR)/6_final.odb ECO_START_SDC=$(RESULTS_DIR)/6_final.sdc \
	  ECO_EDITS=$(abspath $(ECO_EDITS)) ECO_RC_TCL=$(IHP_PLATFORM_DIR)/setRC.tcl \
	  ECO_ROUTE_LAYERS_TCL=$(CURDIR)/flow/route_layers.tcl \
	  $(OPENROAD_EXE) -exit -no_init -threads $(ECO_THREADS) eco/eco.tcl > $(ECO_LAYOUT_DIR)/eco.log 2>&1,\
	  $(ECO_STAMP_DIR)/eco-cone)

# ================================================================
# Final views
# ================================================================
# The stock flow's report and GDS steps, in a variant of their own,
# write the database, DEF, netlist, SPEF and GDS.
ECO_LAYOUT = $(LAYOUT) NUM_CORES=$(ECO_THREADS) WORK_HOME=$(abspath $(ECO_FLOW_DIR)) FLOW_VARIANT=$(ECO_VARIANT)

eco-final: STAMP_DIR = $(ECO_STAMP_DIR)
eco-final: eco-route
	$(call stage,eco-final,$(ECO_RESULTS_DIR)/6_1_fill.odb $(ECO_RESULTS_DIR)/6_1_fill.sdc $(FLOW_SETTINGS),$(ECO_RESULTS_DIR)/6_final.gds,\
	  $(ECO_LAYOUT) do-6_report > $(ECO_LAYOUT_DIR)/final_report.log 2>&1 && \
	  cp $(ECO_RESULTS_DIR)/6_1_fill.sdc $(ECO_RESULTS_DIR)/6_final.sdc && \
	  $(ECO_LAYOUT) do-gds > $(ECO_LAYOUT_DIR)/gds.log 2>&1,\
	  $(ECO_STAMP_DIR)/eco-route)

# ================================================================
# Timing of the changed paths
# ================================================================
# Each mode and corner in a session of its own, on the ECO's layout
# and, for comparison, on the start layout.
ECO_TIMING_LAYOUTS = eco:$(ECO_RESULTS_DIR) start:$(RESULTS_DIR)

eco-timing: STAMP_DIR = $(ECO_STAMP_DIR)
eco-timing: eco-final
	$(call stage,eco-timing,eco/timing.tcl eco/spef_corner.py $(FUNC_SDC) $(SHIFT_SDC) $(ECO_ENDPOINTS),$(ECO_TIMING_DIR)/summary.txt,\
	  mkdir -p $(ECO_TIMING_DIR) && \
	  for layout in $(ECO_TIMING_LAYOUTS); do \
	    name=$${layout%%:*}; results=$${layout#*:}; \
	    for corner in slow fast; do \
	      factor=$$( [ $$corner = slow ] && echo $(ECO_RC_SLOW) || echo $(ECO_RC_FAST) ); \
	      python3 eco/spef_corner.py $$factor $$results/6_final.spef $(ECO_TIMING_DIR)/$$name.$$corner.spef \
	        > $(ECO_TIMING_DIR)/$$name.$$corner.spef.log || exit 1; \
	      for mode_sdc in func:$(FUNC_SDC) shift:$(SHIFT_SDC); do \
	        mode=$${mode_sdc%%:*}; \
	        libs=$$( [ $$corner = slow ] && echo '$(SLOW_LIB_FILES)' || echo '$(FAST_LIB_FILES)' ); \
	        TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_LIBS="$$libs" \
	        TIMING_ODB=$$results/6_final.odb TIMING_SPEF=$(ECO_TIMING_DIR)/$$name.$$corner.spef \
	        TIMING_SDC=$${mode_sdc#*:} TIMING_ENDPOINTS=$(ECO_ENDPOINTS) \
	        TIMING_LAUNCHES=$(ECO_LAYOUT_DIR)/launches.txt \
	        TIMING_REPORT=$(ECO_TIMING_DIR)/$$name.$$mode.$$corner.rpt \
	          $(OPENROAD_EXE) -exit -no_init -threads $(ECO_THREADS) eco/timing.tcl \
	          > $(ECO_TIMING_DIR)/$$name.$$mode.$$corner.log 2>&1 || exit 1; \
	      done; \
	    done; \
	  done && \
	  grep -H '^worst' $(ECO_TIMING_DIR)/eco.*.rpt > $(ECO_TIMING_DIR)/summary.txt && \
	  test $$(wc -l < $(ECO_TIMING_DIR)/summary.txt) -eq 8 && \
	  ! grep -q -E ' untimed$$| -[0-9.]+$$' $(ECO_TIMING_DIR)/eco.*.rpt,\
	  $(ECO_STAMP_DIR)/eco-final)
