# ---------------------------------------------------------------
# equivalence.mk  Equivalence of the layout netlists with the RTL
# ---------------------------------------------------------------

# The checker refuses paths through a link and inputs in its working
# folder, so it runs in the real build folder with inputs one below.
EQUIVALENCE_DIR     = $(realpath build)/equivalence$(BUILD_SUFFIX)
EQUIVALENCE_THREADS ?= $(NUM_CORES)
EQUIVALENCE_LIBS     = $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)

equivalence_comma := ,
equivalence_space := $(subst x, ,x)

.PHONY: equivalence equivalence-routed

# $(1) working folder, $(2) layout DEF
define run_equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	gatesyn ref --top $(DESIGN) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(1)/in/ref.v $(RTL_FILES) \
	  > $(1)/ref.log 2>&1
	EQUIVALENCE_LEFS='$(TECH_LEF_FILE) $(STDCELL_LEF_FILE) $(SRAM_LEFS)' \
	EQUIVALENCE_DEF=$(abspath $(2)) EQUIVALENCE_NETLIST=$(1)/in/layout.v \
	  openroad -exit -no_init tools/equivalence/netlist.tcl > $(1)/netlist.log 2>&1
	cp tools/equivalence/layout.yaml $(1)/job.yaml
	echo "verilog_design1_top: $(DESIGN)" >> $(1)/job.yaml
	echo "verilog_design2_top: $(DESIGN)" >> $(1)/job.yaml
	echo "liberty_files: [$(subst $(equivalence_space),$(equivalence_comma)$(equivalence_space),$(strip $(EQUIVALENCE_LIBS)))]" >> $(1)/job.yaml
	echo "threads: $(EQUIVALENCE_THREADS)" >> $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > run.log 2>&1; \
	status=$$?; tail -5 run.log; exit $$status
endef

equivalence: placed-def
	$(call run_equivalence,$(EQUIVALENCE_DIR),$(PLACED_DEF))

# The routed netlist adds the clock trees, hold buffers and tie cells.
equivalence-routed: routed-def
	$(call run_equivalence,$(EQUIVALENCE_DIR)_routed,$(ROUTED_DEF))
