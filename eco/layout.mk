# ---------------------------------------------------------------
# layout.mk  Metal-only change on the block's routed layout
# ---------------------------------------------------------------

# Revision 2 starts from the final DEF of 'make final' at the block
# (release 1.3's, md5 8f7dc30b), joins spare cells as
# $(ECO_CHANGE) says, routes the touched nets with all other wiring
# held, and writes the flow's final views from the result. Each step
# runs again only when the content of its inputs changes.
ECO_LAYOUT_DIR  = $(FLOW_ABS)/eco
ECO_START_DIR   = $(abspath build/flow)/results/$(PLATFORM)/$(DESIGN)/base
ECO_START_DEF   = $(ECO_START_DIR)/6_final.def
ECO_START_SDC   = $(ECO_START_DIR)/6_final.sdc
ECO_START_SPARES = $(abspath build/flow)/reports/$(PLATFORM)/$(DESIGN)/base/spares.csv
ECO_CHANGE      = eco/revision2_change.tcl
ECO_SCRIPTS     = eco/metal_only.tcl eco/splice_nets.py eco/spare_list.py

# The touched nets are routed on the lowest layers that reach every
# pin. Every layer above stays as release 1.3 drew it.
ECO_LAYER_LOW   = Metal1
ECO_LAYER_HIGH  = Metal3
ECO_THREADS     = 8

.PHONY: eco-start eco-metal eco-final

# The block's layout is made by a make of its own, at its own level and
# in its own folder, since this level exports FLOW_DIR.
eco-start:
	$(MAKE) --no-print-directory final LEVEL=ttr_monitor FLOW_DIR=build/flow

# ================================================================
# Spares, connections and routing
# ================================================================
eco-metal: eco-start
	$(call stage,eco-metal,$(ECO_START_DEF) $(ECO_START_SPARES) $(ECO_CHANGE) $(ECO_SCRIPTS),$(ECO_LAYOUT_DIR)/eco.def,\
	  rm -rf $(ECO_LAYOUT_DIR) && mkdir -p $(ECO_LAYOUT_DIR) && \
	  ECO_OUT_DIR=$(ECO_LAYOUT_DIR) ECO_START_DEF=$(ECO_START_DEF) ECO_CHANGE=$(abspath $(ECO_CHANGE)) \
	  ECO_LEFS='$(TECH_LEF_FILE) $(STDCELL_LEF_FILE) $(SRAM_LEFS)' \
	  ECO_LAYER_LOW=$(ECO_LAYER_LOW) ECO_LAYER_HIGH=$(ECO_LAYER_HIGH) ECO_THREADS=$(ECO_THREADS) \
	  $(OPENROAD_EXE) -exit -no_init -threads $(ECO_THREADS) eco/metal_only.tcl > $(ECO_LAYOUT_DIR)/metal_only.log 2>&1 && \
	  python3 eco/splice_nets.py --start $(ECO_START_DEF) --open $(ECO_LAYOUT_DIR)/open.def \
	    --scratch $(ECO_LAYOUT_DIR)/scratch.def --touched $(ECO_LAYOUT_DIR)/touched_nets.txt \
	    --out $(ECO_LAYOUT_DIR)/eco.def --report $(ECO_LAYOUT_DIR)/splice.rpt && \
	  python3 eco/spare_list.py --spares $(ECO_START_SPARES) --connections $(ECO_LAYOUT_DIR)/connections.rpt \
	    --out $(ECO_LAYOUT_DIR)/spares.csv --summary $(ECO_LAYOUT_DIR)/spares.rpt,)

# ================================================================
# Final views
# ================================================================
# The patched DEF becomes the flow's last database, with release 1.3's
# constraints, and the flow's report and GDS steps write the final
# database, DEF, netlist, SPEF and GDS from it.
eco-final: eco-metal
	$(call stage,eco-final,$(ECO_LAYOUT_DIR)/eco.def $(ECO_START_SDC) $(FLOW_SETTINGS),$(RESULTS_DIR)/6_final.gds,\
	  mkdir -p $(RESULTS_DIR) $(LOG_DIR) && \
	  { for lef in $(TECH_LEF_FILE) $(STDCELL_LEF_FILE) $(SRAM_LEFS); do echo "read_lef $$lef"; done; \
	    echo "read_def $(ECO_LAYOUT_DIR)/eco.def"; \
	    echo "write_db $(RESULTS_DIR)/6_1_fill.odb"; } > $(ECO_LAYOUT_DIR)/write_db.tcl && \
	  $(OPENROAD_EXE) -exit -no_init $(ECO_LAYOUT_DIR)/write_db.tcl > $(ECO_LAYOUT_DIR)/write_db.log 2>&1 && \
	  cp $(ECO_START_SDC) $(RESULTS_DIR)/6_1_fill.sdc && \
	  $(LAYOUT) do-6_report > $(ECO_LAYOUT_DIR)/final_report.log 2>&1 && \
	  cp $(RESULTS_DIR)/6_1_fill.sdc $(RESULTS_DIR)/6_final.sdc && \
	  $(LAYOUT) do-gds > $(ECO_LAYOUT_DIR)/gds.log 2>&1,\
	  $(STAMP_DIR)/eco-metal)

# ================================================================
# Changed paths
# ================================================================
# Slack through every touched net and to every changed endpoint, on
# release 1.3's layout and on revision 2's, each timed on its own
# sign-off run's extraction of the corner. The eight sessions run side
# by side.
ECO_PATHS_DIR     = $(ECO_LAYOUT_DIR)/paths
ECO_START_SIGNOFF = build/signoff/ttr_monitor
ECO_PATHS_VIEWS   = func.slow func.fast shift.slow shift.fast

.PHONY: eco-paths

eco-paths:
	rm -rf $(ECO_PATHS_DIR)
	mkdir -p $(ECO_PATHS_DIR)
	status=0; jobs=; \
	for layout in start:$(ECO_START_DEF):$(ECO_START_SIGNOFF) eco:$(RESULTS_DIR)/6_final.def:$(SIGNOFF_OUT); do \
	  name=$${layout%%:*}; rest=$${layout#*:}; def=$${rest%%:*}; signoff_dir=$${rest#*:}; \
	  for view in $(ECO_PATHS_VIEWS); do \
	    mode=$${view%.*}; corner=$${view#*.}; \
	    sdc=$$( [ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC) ); \
	    libs=$$( [ $$corner = slow ] && echo '$(CHECK_LIBS)' || echo '$(FAST_LIBS)' ); \
	    spef=$$( [ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C ); \
	    PATHS_LEFS='$(CHECK_LEFS)' PATHS_LIBS="$$libs" PATHS_DEF=$$def \
	    PATHS_SPEF=$$signoff_dir/parasitics/$$spef.spef PATHS_SDC=$$sdc PATHS_MODE=$$mode PATHS_CORNER=$$corner \
	    PATHS_NETS=$(ECO_LAYOUT_DIR)/touched_nets.txt PATHS_ENDPOINTS=eco/changed_endpoints.txt \
	    PATHS_REPORT=$(ECO_PATHS_DIR)/$$name.$$view.txt \
	      openroad -exit -no_init eco/changed_paths.tcl > $(ECO_PATHS_DIR)/$$name.$$view.log 2>&1 & \
	    jobs="$$jobs $$!"; \
	  done; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	test $$status -eq 0 || { echo "eco-paths: a timing session failed"; grep -h FAIL $(ECO_PATHS_DIR)/*.log; exit 1; }
	python3 eco/changed_paths.py --dir $(ECO_PATHS_DIR) --views $(ECO_PATHS_VIEWS) --out $(ECO_PATHS_DIR)/changed_paths.rpt

# ================================================================
# Masks
# ================================================================
# The layers that differ between release 1.3's GDS and revision 2's,
# with their shape counts, for the mask order. A report, not a check.
.PHONY: eco-masks

eco-masks:
	@mkdir -p $(ECO_LAYOUT_DIR)
	$(PYTHON_EXE) scripts/gds_layers.py --before $(ECO_START_DIR)/6_final.gds --after $(RESULTS_DIR)/6_final.gds \
	  --top $(DESIGN) --map $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map > $(ECO_LAYOUT_DIR)/masks.rpt
	cat $(ECO_LAYOUT_DIR)/masks.rpt

# ================================================================
# Faulty inputs
# ================================================================
# The splice must reject an open design in which a net that was not
# touched differs from release 1.3's, and the changed-path table a
# negative slack and a path timed before but not after.
ECO_FAULT_DIR = $(ECO_LAYOUT_DIR)/faults

.PHONY: eco-faults

eco-faults:
	rm -rf $(ECO_FAULT_DIR)
	mkdir -p $(ECO_FAULT_DIR)/paths
	awk '/^NETS /{nets=1} nets && /^    - / && !/eco_|spare_/ && !done {sub(/ \+ USE SIGNAL/, " + USE CLOCK"); done=1} {print}' \
	  $(ECO_LAYOUT_DIR)/open.def > $(ECO_FAULT_DIR)/open.def
	! cmp -s $(ECO_LAYOUT_DIR)/open.def $(ECO_FAULT_DIR)/open.def
	python3 eco/splice_nets.py --start $(ECO_START_DEF) --open $(ECO_FAULT_DIR)/open.def \
	  --scratch $(ECO_LAYOUT_DIR)/scratch.def --touched $(ECO_LAYOUT_DIR)/touched_nets.txt \
	  --out $(ECO_FAULT_DIR)/eco.def --report $(ECO_FAULT_DIR)/splice.rpt > $(ECO_FAULT_DIR)/splice.log 2>&1; \
	test $$? -eq 1 && grep -q '^FAIL net .* was not touched but differs from the start' $(ECO_FAULT_DIR)/splice.log
	test ! -f $(ECO_FAULT_DIR)/eco.def
	@echo "eco faults: a changed net that was not touched rejected by the splice"
	cp $(ECO_PATHS_DIR)/*.txt $(ECO_FAULT_DIR)/paths/
	sed -i 's/^\(end u_stream_out.stored\[0\]\S* \)[0-9.]*/\1-0.010/' $(ECO_FAULT_DIR)/paths/eco.func.slow.txt
	sed -i 's/^\(net _00796_ \)[0-9.]* [0-9.]*/\1untimed untimed/' $(ECO_FAULT_DIR)/paths/eco.func.fast.txt
	python3 eco/changed_paths.py --dir $(ECO_FAULT_DIR)/paths --views $(ECO_PATHS_VIEWS) \
	  --out $(ECO_FAULT_DIR)/paths/changed_paths.rpt > $(ECO_FAULT_DIR)/paths.log 2>&1; \
	test $$? -eq 1 && grep -q '^FAIL end u_stream_out.stored\[0\].* func.slow setup slack -0.010' $(ECO_FAULT_DIR)/paths.log && \
	  grep -q '^FAIL net _00796_ func.fast hold timed before (0.278) but untimed after' $(ECO_FAULT_DIR)/paths.log
	@echo "eco faults: a negative slack and a path untimed after the change rejected by the changed-path table"
