# ---------------------------------------------------------------
# eqcheck.mk  Equivalence of the placed netlist with the RTL
# ---------------------------------------------------------------

# The checker refuses paths through a link and inputs in its working
# folder, so it runs in the real build folder with inputs one below.
EQUIVALENCE_DIR     = $(realpath build)/equivalence
EQUIVALENCE_THREADS ?= $(NUM_CORES)
EQUIVALENCE_LIBS     = $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)

equivalence_comma := ,
equivalence_space := $(subst x, ,x)

.PHONY: equivalence

equivalence: placed-def
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	gatesyn ref --top $(DESIGN) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(EQUIVALENCE_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIVALENCE_DIR)/ref.log 2>&1
	EQUIVALENCE_LEFS='$(TECH_LEF_FILE) $(STDCELL_LEF_FILE) $(SRAM_LEFS)' \
	EQUIVALENCE_DEF=$(abspath $(PLACED_DEF)) EQUIVALENCE_NETLIST=$(EQUIVALENCE_DIR)/in/placed.v \
	  openroad -exit -no_init tools/eqcheck/netlist.tcl > $(EQUIVALENCE_DIR)/netlist.log 2>&1
	cp tools/eqcheck/placed.yaml $(EQUIVALENCE_DIR)/job.yaml
	echo "liberty_files: [$(subst $(equivalence_space),$(equivalence_comma)$(equivalence_space),$(strip $(EQUIVALENCE_LIBS)))]" >> $(EQUIVALENCE_DIR)/job.yaml
	echo "threads: $(EQUIVALENCE_THREADS)" >> $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml > run.log 2>&1; \
	status=$$?; tail -5 run.log; exit $$status
