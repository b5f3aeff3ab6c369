# ---------------------------------------------------------------
# reset.mk  Samplers of the resets copied across domains
# ---------------------------------------------------------------

STRUCTURE_DIR      = $(CI_DIR)/structure
STRUCTURE_NETLIST ?= $(SYNTH_NETLIST)

# The fabric copy of the core reset and the core copy of the fabric
# reset, each checked on its own
STRUCTURE_SYNCS := u_core_reset_fab_sync u_fab_reset_core_sync

.PHONY: reset-structure reset-structure-fault

STRUCTURE_ENV   = STRUCTURE_LEFS='$(CHECK_LEFS)' STRUCTURE_LIBS='$(CHECK_LIBS)' STRUCTURE_TOP=$(DESIGN)
STRUCTURE_LINES = '^(reset net|cleared|gate|note|synchronizer|excused|masked|FAIL|reset structure:)'

# Check $(1) on netlist option $(2) into log $(3)
define structure_run
$(STRUCTURE_ENV) STRUCTURE_SYNC=$(1) $(2) \
  openroad -exit -no_init -threads 2 scripts/reset_structure.tcl > $(3) 2>&1
endef

# ================================================================
# Check
# ================================================================
# The netlist is synthesized first where it is not up to date, so the
# check also runs in an empty build folder. Given STRUCTURE_DEF (a routed
# layout written as DEF), the layout is read in place of the netlist. A
# run that stopped before its result shows the end of its log. Every
# reset is checked, even after one has failed.
reset-structure: synth
	@mkdir -p $(STRUCTURE_DIR)
	status=0; \
	for sync in $(STRUCTURE_SYNCS); do \
	  log=$(STRUCTURE_DIR)/reset_structure_$$sync.log; \
	  echo "reset structure of $$sync"; \
	  $(call structure_run,$$sync,$(if $(STRUCTURE_DEF),STRUCTURE_DEF=$(STRUCTURE_DEF),STRUCTURE_NETLIST=$(STRUCTURE_NETLIST)),$$log) || status=1; \
	  grep -E $(STRUCTURE_LINES) $$log; \
	  grep -q '^reset structure:' $$log || { tail -5 $$log; status=1; }; \
	done; \
	exit $$status

# ================================================================
# Faulty inputs
# ================================================================
# The RTL with release 1.1's state codes and shared response decode
# (tests/faults/state_codes.patch), synthesized by the flow's own
# script, must fail on state bit 1 of the fabric copy of the core reset.
# The RTL with release 1.7's shadow hold, cleared at once by the core
# copy of the fabric reset (tests/faults/hold_fabric_reset_clear.patch),
# must fail on the copy gate that the hold opens.
FAULT_RTL_ROOT   := $(CI_DIR)/faults
SOURCE_RTL_FILES := $(RTL_FILES)

# Fault $(1): patch $(4), synthesis into $(FAULT_RTL_ROOT)/$(1), check
# of synchronizer $(2) into log $(3). The target sets RTL_FILES to the
# patched copy. A derived level's patch of the top is its own copy.
HOLD_FAULT_PATCH ?= tests/faults/hold_fabric_reset_clear.patch

define structure_fault
rm -rf $(FAULT_RTL_ROOT)/$(1)
mkdir -p $(FAULT_RTL_ROOT)/$(1)
cp --parents $(SOURCE_RTL_FILES) $(FAULT_RTL_ROOT)/$(1)/
patch -p1 -s -d $(FAULT_RTL_ROOT)/$(1)/$(RTL_PATCH_ROOT) < $(4)
$(call synth_command,$(FAULT_RTL_ROOT)/$(1)/$(DESIGN).v,$(FAULT_RTL_ROOT)/$(1)/$(DESIGN).rpt) \
  > $(FAULT_RTL_ROOT)/$(1)/synth.log 2>&1
@mkdir -p $(STRUCTURE_DIR)
$(call structure_run,$(2),STRUCTURE_NETLIST=$(FAULT_RTL_ROOT)/$(1)/$(DESIGN).v,$(3)); \
status=$$?; \
grep -E '^(FAIL|reset structure:)' $(3); \
test $$status -eq 1
endef

.PHONY: reset-structure-hold-fault

reset-structure-fault: RTL_FILES = $(addprefix $(FAULT_RTL_ROOT)/state_codes/,$(SOURCE_RTL_FILES))
reset-structure-hold-fault: RTL_FILES = $(addprefix $(FAULT_RTL_ROOT)/hold_fabric_reset_clear/,$(SOURCE_RTL_FILES))

reset-structure-fault:
	$(call structure_fault,state_codes,u_core_reset_fab_sync,$(STRUCTURE_DIR)/reset_structure_fault.log,tests/faults/state_codes.patch)
	@if grep -q '^FAIL u_ahb_slave\.state\[1\] ' $(STRUCTURE_DIR)/reset_structure_fault.log; then \
	  echo "reset-structure-fault: release 1.1's state codes rejected on state bit 1, as it must"; \
	else \
	  echo "reset-structure-fault: release 1.1's state codes were not rejected on state bit 1"; exit 1; \
	fi

reset-structure-hold-fault:
	$(call structure_fault,hold_fabric_reset_clear,u_fab_reset_core_sync,$(STRUCTURE_DIR)/reset_structure_hold_fault.log,$(HOLD_FAULT_PATCH))
	@if grep -q '^FAIL u_regs\.u_copy_gate' $(STRUCTURE_DIR)/reset_structure_hold_fault.log; then \
	  echo "reset-structure-hold-fault: release 1.7's shadow hold rejected on the copy gate, as it must"; \
	else \
	  echo "reset-structure-hold-fault: release 1.7's shadow hold was not rejected on the copy gate"; exit 1; \
	fi

# ================================================================
# Decisions of the slave's state machine
# ================================================================
# The slave's flops are turned into inputs and outputs, and a SAT proof
# shows that the bridge inputs, which a core reset clears at once,
# change at most one bit of the next state, between legal codes, and
# never the next HREADYOUT or HRESP. The slave with release 1.1's state
# codes must fail.
DECISIONS_ENV = DECISIONS_GATE=rtl/ttr_clock_gate.v DECISIONS_CELL=tests/reset/ttr_clock_gate_cell.v \
                DECISIONS_MITER=tests/reset/ttr_slave_decisions.v

.PHONY: reset-decisions reset-decisions-fault

reset-decisions:
	@mkdir -p $(STRUCTURE_DIR)
	$(DECISIONS_ENV) DECISIONS_SLAVE=rtl/ttr_ahb_slave.v \
	  yosys -c scripts/reset_decisions.tcl > $(STRUCTURE_DIR)/reset_decisions.log 2>&1; \
	status=$$?; \
	grep -E 'SAT proof finished|proof did fail|ERROR' $(STRUCTURE_DIR)/reset_decisions.log; \
	test $$status -eq 0 && grep -q 'SAT proof finished - no model found: SUCCESS' $(STRUCTURE_DIR)/reset_decisions.log

DECISIONS_FAULT_SLAVE = $(STRUCTURE_DIR)/ttr_ahb_slave_state_codes.v

reset-decisions-fault:
	@mkdir -p $(STRUCTURE_DIR)
	patch -s -o - rtl/ttr_ahb_slave.v < tests/faults/state_codes.patch > $(DECISIONS_FAULT_SLAVE)
	$(DECISIONS_ENV) DECISIONS_SLAVE=$(DECISIONS_FAULT_SLAVE) \
	  yosys -c scripts/reset_decisions.tcl > $(STRUCTURE_DIR)/reset_decisions_fault.log 2>&1; \
	status=$$?; \
	grep -E '^ +\\(state|idle_a|idle_b|done_a|done_b) ' $(STRUCTURE_DIR)/reset_decisions_fault.log; \
	if [ $$status -ne 0 ] && grep -q 'proof did fail' $(STRUCTURE_DIR)/reset_decisions_fault.log; then \
	  echo "reset-decisions-fault: the slave with release 1.1's state codes rejected, as it must"; \
	else \
	  echo "reset-decisions-fault: the slave with release 1.1's state codes was not rejected"; exit 1; \
	fi
