# ---------------------------------------------------------------
# reset.mk  Samplers of the core reset's fabric copy
# ---------------------------------------------------------------

STRUCTURE_DIR      = $(CI_DIR)/structure
STRUCTURE_NETLIST ?= $(SYNTH_NETLIST)

.PHONY: reset-structure reset-structure-fault

STRUCTURE_ENV   = STRUCTURE_LEFS='$(CHECK_LEFS)' STRUCTURE_LIBS='$(CHECK_LIBS)' STRUCTURE_TOP=$(DESIGN)
STRUCTURE_LINES = '^(reset net|cleared|gate|note|synchronizer|excused|masked|FAIL|reset structure:)'

# ================================================================
# Check
# ================================================================
# The netlist is synthesized first where it is not up to date, so the
# check also runs in an empty build folder. Given STRUCTURE_DEF (a routed
# layout written as DEF), the layout is read in place of the netlist. A
# run that stopped before its result shows the end of its log.
reset-structure: synth
	@mkdir -p $(STRUCTURE_DIR)
	$(STRUCTURE_ENV) $(if $(STRUCTURE_DEF),STRUCTURE_DEF=$(STRUCTURE_DEF),STRUCTURE_NETLIST=$(STRUCTURE_NETLIST)) \
	  openroad -exit -no_init -threads 2 scripts/reset_structure.tcl > $(STRUCTURE_DIR)/reset_structure.log 2>&1; \
	status=$$?; \
	grep -E $(STRUCTURE_LINES) $(STRUCTURE_DIR)/reset_structure.log; \
	grep -q '^reset structure:' $(STRUCTURE_DIR)/reset_structure.log || tail -5 $(STRUCTURE_DIR)/reset_structure.log; \
	exit $$status

# ================================================================
# Faulty input
# ================================================================
# The RTL with release 1.1's state codes and shared response decode
# (tests/faults/state_codes.patch), synthesized by the flow's own
# script, must fail on state bit 1.
FAULT_RTL_DIR    := $(CI_DIR)/faults/state_codes
SOURCE_RTL_FILES := $(RTL_FILES)
FAULT_RTL_FILES  := $(addprefix $(FAULT_RTL_DIR)/,$(RTL_FILES))
FAULT_NETLIST    := $(FAULT_RTL_DIR)/$(DESIGN).v

reset-structure-fault: RTL_FILES = $(FAULT_RTL_FILES)

reset-structure-fault:
	rm -rf $(FAULT_RTL_DIR)
	mkdir -p $(FAULT_RTL_DIR)
	cp --parents $(SOURCE_RTL_FILES) $(FAULT_RTL_DIR)/
	patch -p1 -s -d $(FAULT_RTL_DIR)/$(RTL_PATCH_ROOT) < tests/faults/state_codes.patch
	$(call synth_command,$(FAULT_NETLIST),$(FAULT_RTL_DIR)/$(DESIGN).rpt) > $(FAULT_RTL_DIR)/synth.log 2>&1
	$(STRUCTURE_ENV) STRUCTURE_NETLIST=$(FAULT_NETLIST) \
	  openroad -exit -no_init -threads 2 scripts/reset_structure.tcl > $(STRUCTURE_DIR)/reset_structure_fault.log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|reset structure:)' $(STRUCTURE_DIR)/reset_structure_fault.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL u_ahb_slave\.state\[1\] ' $(STRUCTURE_DIR)/reset_structure_fault.log; then \
	  echo "reset-structure-fault: release 1.1's state codes rejected on state bit 1, as it must"; \
	else \
	  echo "reset-structure-fault: release 1.1's state codes were not rejected on state bit 1"; exit 1; \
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
