# ---------------------------------------------------------------
# power.mk  Power-recovery RTL against release 1.2's RTL
# ---------------------------------------------------------------

POWER_REFERENCE_COMMIT    ?= fc7a5f9
POWER_EQUIVALENCE_DIR      = $(realpath build)/equivalence_power
POWER_REFERENCE_DIR        = $(POWER_EQUIVALENCE_DIR)/reference
POWER_FAULT_DIR            = $(POWER_EQUIVALENCE_DIR)/fault
POWER_FAULT_PATCH         ?= tools/equivalence/power_fault.patch
POWER_KEPT_PATCH          ?= tools/equivalence/power_kept.patch
POWER_KEPT_DIR             = $(POWER_EQUIVALENCE_DIR)/kept

.PHONY: power-equivalence power-equivalence-fault

POWER_EQUIVALENCE_THREADS ?= 4

# ================================================================
# Steps
# ================================================================
# $(1) reference, $(2) sources, $(3) log
define power_gate_reference
	gatesyn ref --top $(DESIGN) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) \
	  -o $(1) $(2) > $(3) 2>&1
endef

# The checker takes no word-level cells in its candidate, so an RTL side
# becomes one-bit gates as read, before any optimization. Every register
# stays under its own name, equal and constant ones too. The file name
# must end in .gates.v, which selects the generic gates.
# $(1) netlist, $(2) sources, $(3) log
define power_gates
	gatesyn --top $(DESIGN) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) \
	  --registers keep --same-polarity --block --threads $(POWER_EQUIVALENCE_THREADS) \
	  --dump blast=$(1) --stop-after blast $(2) > $(3) 2>&1
endef

# $(1) working folder, $(2) job template
define power_job
	cp $(2) $(1)/job.yaml
	echo "liberty_files: [$(subst $(equivalence_space),$(equivalence_comma)$(equivalence_space),$(strip $(EQUIVALENCE_LIBS)))]" >> $(1)/job.yaml
	echo "threads: $(POWER_EQUIVALENCE_THREADS)" >> $(1)/job.yaml
endef

# Release 1.2's RTL, taken from git
define power_reference
	test -n "$(realpath build)" || { echo "power-equivalence: no build folder"; exit 1; }
	rm -rf $(POWER_REFERENCE_DIR)
	mkdir -p $(POWER_REFERENCE_DIR)
	git archive $(POWER_REFERENCE_COMMIT) rtl | tar -x -C $(POWER_REFERENCE_DIR)
endef

# rtl/ with the three moved loads taken back to release 1.2's form
# (power_kept.patch), so that every register compared keeps its value
# in every cycle. The patch must apply.
# $(1) sources
define power_kept_copy
	rm -rf $(POWER_KEPT_DIR)
	mkdir -p $(POWER_KEPT_DIR)/rtl
	cp $(1) $(POWER_KEPT_DIR)/rtl/
	patch -p1 -s -d $(POWER_KEPT_DIR) < $(POWER_KEPT_PATCH) || { echo "power-equivalence: FAIL, $(POWER_KEPT_PATCH) does not apply"; exit 1; }
endef

# $(1) working folder, $(2) exit status wanted, $(3) target
define power_check
	cd $(1) || exit 1; start=$$(date +%s); \
	eqcheck --config job.yaml > run.log 2>&1; \
	status=$$?; \
	echo "$(notdir $(1)): exit $$status in $$(( $$(date +%s) - start )) s, $(2) wanted"; \
	test $$status -eq $(2) || { tail -1 run.log; echo "$(3): FAIL, $(notdir $(1)) ended with exit $$status"; exit 1; }
endef

# Gates of one RTL, proved against its own reference
# $(1) working folder, $(2) sources
define power_elaboration
	rm -rf $(1)
	mkdir -p $(1)/in
	$(call power_gate_reference,$(1)/in/ref.v,$(2),$(1)/ref.log)
	$(call power_gates,$(1)/in/rtl.gates.v,$(2),$(1)/gates.log)
	$(call power_job,$(1),tools/equivalence/power_elaboration.yaml)
	$(call power_check,$(1),0,power-equivalence)
endef

# Candidate gates against release 1.2's gates
# $(1) working folder, $(2) candidate gates, $(3) release gates, $(4) boxes
define power_function
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(3) $(1)/in/release.v
	cp $(4) $(1)/in/release.v.boxes
	cp $(2) $(1)/in/candidate.v
	$(call power_job,$(1),tools/equivalence/power_function.yaml)
endef

# ================================================================
# Function, rtl/ against release 1.2 with only scan_en held
# ================================================================
# Each RTL is proved against its own gates, then the two sets of gates
# against each other from any power-up of the candidate. Scan shift and
# glitches are not covered. scan_out is tied low in both RTLs and stays.
power-equivalence:
	$(power_reference)
	$(call power_kept_copy,$(RTL_FILES))
	$(call power_elaboration,$(POWER_EQUIVALENCE_DIR)/release,$(POWER_REFERENCE_DIR)/rtl/*.v)
	$(call power_elaboration,$(POWER_EQUIVALENCE_DIR)/candidate,$(POWER_KEPT_DIR)/rtl/*.v)
	$(call power_function,$(POWER_EQUIVALENCE_DIR)/function,$(POWER_EQUIVALENCE_DIR)/candidate/in/rtl.gates.v,\
	  $(POWER_EQUIVALENCE_DIR)/release/in/rtl.gates.v,$(POWER_EQUIVALENCE_DIR)/release/in/ref.v.boxes)
	$(call power_check,$(POWER_EQUIVALENCE_DIR)/function,0,power-equivalence)
	@echo "power-equivalence: PASS, rtl/ with the moved loads taken back equals release 1.2 ($(POWER_REFERENCE_COMMIT)) with only scan_en held"

# The planted change acts in test mode only, so it is found only while
# test_mode stays free.
power-equivalence-fault:
	$(power_reference)
	rm -rf $(POWER_FAULT_DIR)
	mkdir -p $(POWER_FAULT_DIR)
	cp -r rtl $(POWER_FAULT_DIR)/
	patch -p1 --no-backup-if-mismatch -s -d $(POWER_FAULT_DIR) < $(POWER_KEPT_PATCH)
	patch -p1 --no-backup-if-mismatch -s -d $(POWER_FAULT_DIR) < $(POWER_FAULT_PATCH)
	$(call power_gate_reference,$(POWER_FAULT_DIR)/release_ref.v,$(POWER_REFERENCE_DIR)/rtl/*.v,$(POWER_FAULT_DIR)/release_ref.log,)
	$(call power_gates,$(POWER_FAULT_DIR)/release.gates.v,$(POWER_REFERENCE_DIR)/rtl/*.v,$(POWER_FAULT_DIR)/release.log)
	$(call power_gates,$(POWER_FAULT_DIR)/candidate.gates.v,$(addprefix $(POWER_FAULT_DIR)/,$(RTL_FILES)),$(POWER_FAULT_DIR)/candidate.log)
	$(call power_function,$(POWER_FAULT_DIR)/job,$(POWER_FAULT_DIR)/candidate.gates.v,\
	  $(POWER_FAULT_DIR)/release.gates.v,$(POWER_FAULT_DIR)/release_ref.v.boxes)
	$(call power_check,$(POWER_FAULT_DIR)/job,1,power-equivalence-fault)
	@echo "power-equivalence-fault: PASS, the planted change was found not equal"
