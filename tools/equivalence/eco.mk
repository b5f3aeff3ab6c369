# ---------------------------------------------------------------
# eco.mk  Equivalence jobs of the release 1.2 ECO
# ---------------------------------------------------------------

ECO_EQUIVALENCE_DIR     = $(realpath build)/equivalence_eco
ECO_EQUIVALENCE_THREADS ?= 4
ECO_FAULT_PATCH         ?= tests/faults/eco_settle_count.patch
ECO_ROUTED_DEF          ?= $(ECO_FINAL_DEF)
RELEASE_ROUTED_DEF      ?= $(RESULTS_DIR)/6_final.def

.PHONY: eco-equivalence-function eco-equivalence-function-fault \
        eco-equivalence-routed eco-equivalence-routed-fault

# ================================================================
# Steps
# ================================================================
# $(1) reference, $(2) sources, $(3) log, $(4) further options
define eco_reference
	gatesyn ref --top $(DESIGN) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) $(4) \
	  -o $(1) $(2) > $(3) 2>&1
endef

# The checker takes no word-level cells in its candidate, so an RTL side
# becomes one-bit gates as read, before any optimization. Every register
# stays under its own name, equal and constant ones too. The file name
# must end in .gates.v, which selects the generic gates.
# $(1) netlist, $(2) sources, $(3) log
define eco_gates
	gatesyn --top $(DESIGN) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) \
	  --registers keep --same-polarity --block --threads $(ECO_EQUIVALENCE_THREADS) \
	  --dump blast=$(1) --stop-after blast $(2) > $(3) 2>&1
endef

# $(1) working folder, $(2) job template
define eco_job
	cp $(2) $(1)/job.yaml
	echo "liberty_files: [$(subst $(equivalence_space),$(equivalence_comma)$(equivalence_space),$(strip $(EQUIVALENCE_LIBS)))]" >> $(1)/job.yaml
	echo "threads: $(ECO_EQUIVALENCE_THREADS)" >> $(1)/job.yaml
endef

# Only the exit status $(2) passes.
# $(1) working folder, $(2) exit status wanted
define eco_check
	cd $(1) || exit 1; start=$$(date +%s); \
	eqcheck --config job.yaml > run.log 2>&1; \
	status=$$?; tail -1 run.log; \
	echo "$(notdir $(1)): exit $$status in $$(( $$(date +%s) - start )) s, $(2) wanted"; \
	test $$status -eq $(2)
endef

# Gates of one RTL, proved against its own reference
# $(1) working folder, $(2) sources
define eco_elaboration
	rm -rf $(1)
	mkdir -p $(1)/in
	$(call eco_reference,$(1)/in/ref.v,$(2),$(1)/ref.log,)
	$(call eco_gates,$(1)/in/rtl.gates.v,$(2),$(1)/gates.log)
	$(call eco_job,$(1),tools/equivalence/eco_elaboration.yaml)
	$(call eco_check,$(1),0)
endef

# Release 1.2 gates against release 1.1 gates
# $(1) working folder, $(2) release 1.2 gates, $(3) release 1.1 gates,
# $(4) boxes of the release 1.1 reference
define eco_function
	rm -rf $(1)
	mkdir -p $(1)/in/hints
	cp $(3) $(1)/in/release.v
	cp $(4) $(1)/in/release.v.boxes
	cp $(2) $(1)/in/eco.v
	cp tools/equivalence/eco_state_map.lec $(1)/in/hints/hints.lec
	$(call eco_job,$(1),tools/equivalence/eco_function.yaml)
endef

# Layout netlist of $(2) against release 1.2 RTL
# $(1) working folder, $(2) DEF, or a Verilog netlist
define eco_routed
	test -n "$(2)" || { echo "No layout DEF or netlist given"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/in
	$(call eco_reference,$(1)/in/ref.v,$(ECO_RTL_FILES),$(1)/ref.log,--remove-port scan_out)
	EQUIVALENCE_LEFS='$(TECH_LEF_FILE) $(STDCELL_LEF_FILE) $(SRAM_LEFS)' \
	EQUIVALENCE_DEF=$(abspath $(2)) EQUIVALENCE_TOP=$(DESIGN) EQUIVALENCE_NETLIST=$(1)/in/layout.v \
	  openroad -exit -no_init tools/equivalence/netlist.tcl > $(1)/netlist.log 2>&1
	$(call eco_job,$(1),tools/equivalence/eco_routed.yaml)
endef

# ================================================================
# Function, release 1.2 RTL against release 1.1 RTL
# ================================================================
# Each RTL is proved against its own gates, then the two sets of gates
# against each other from both resets. A pass means that with test_mode
# and scan_en low every output and macro pin agrees at every edge of
# both clocks after a reset. Test mode, scan shift and glitches are not
# covered, nor the x of the stream output's read past its table end,
# which each side may fill as it likes.
eco-equivalence-function:
	$(call eco_elaboration,$(ECO_EQUIVALENCE_DIR)/release,$(RTL_FILES))
	$(call eco_elaboration,$(ECO_EQUIVALENCE_DIR)/eco,$(ECO_RTL_FILES))
	$(call eco_function,$(ECO_EQUIVALENCE_DIR)/function,$(ECO_EQUIVALENCE_DIR)/eco/in/rtl.gates.v,\
	  $(ECO_EQUIVALENCE_DIR)/release/in/rtl.gates.v,$(ECO_EQUIVALENCE_DIR)/release/in/ref.v.boxes)
	$(call eco_check,$(ECO_EQUIVALENCE_DIR)/function,0)

# A deliberate bug on a copy of the patched RTL must be found.
ECO_FAULT_DIR = $(ECO_EQUIVALENCE_DIR)/function_fault

eco-equivalence-function-fault:
	rm -rf $(ECO_FAULT_DIR)
	mkdir -p $(ECO_FAULT_DIR)
	cp -r $(ECO_SOURCE_DIR)/rtl $(ECO_FAULT_DIR)/
	patch -p1 --no-backup-if-mismatch -s -d $(ECO_FAULT_DIR) < $(ECO_FAULT_PATCH)
	$(call eco_reference,$(ECO_FAULT_DIR)/release_ref.v,$(RTL_FILES),$(ECO_FAULT_DIR)/release_ref.log,)
	$(call eco_gates,$(ECO_FAULT_DIR)/release.gates.v,$(RTL_FILES),$(ECO_FAULT_DIR)/release.log)
	$(call eco_gates,$(ECO_FAULT_DIR)/eco.gates.v,$(addprefix $(ECO_FAULT_DIR)/,$(RTL_FILES)),$(ECO_FAULT_DIR)/eco.log)
	$(call eco_function,$(ECO_FAULT_DIR)/job,$(ECO_FAULT_DIR)/eco.gates.v,\
	  $(ECO_FAULT_DIR)/release.gates.v,$(ECO_FAULT_DIR)/release_ref.v.boxes)
	$(call eco_check,$(ECO_FAULT_DIR)/job,1)

# ================================================================
# Layout, ECO netlist against release 1.2 RTL
# ================================================================
eco-equivalence-routed:
	$(call eco_routed,$(ECO_EQUIVALENCE_DIR)/routed,$(ECO_ROUTED_DEF))
	$(call eco_check,$(ECO_EQUIVALENCE_DIR)/routed,0)

# Release 1.1's layout lacks the change, which differs in test mode only.
eco-equivalence-routed-fault:
	$(call eco_routed,$(ECO_EQUIVALENCE_DIR)/routed_fault,$(RELEASE_ROUTED_DEF))
	$(call eco_check,$(ECO_EQUIVALENCE_DIR)/routed_fault,1)
