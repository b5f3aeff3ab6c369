# ---------------------------------------------------------------
# derivative.mk  Files of the derived levels copied from the block
# ---------------------------------------------------------------

.PHONY: derivative-files derivative-check derivative-check-fault

DERIVED_LEVELS := ttr_monitor_t4 ttr_monitor_f160

# ================================================================
# Copies
# ================================================================
# Each derived level's top and its copies of the benches are written
# from the block's files by one rule and committed. A copy may differ
# from its source only in the module name of the instance under test;
# the top also in its banner, module name and TONE_COUNT. The speed
# grade's constraints differ only in every 7.14 ns value, at 6.25 ns.
derivative-files:
	mkdir -p t4/rtl t4/tb t4/tests f160/rtl f160/tb f160/tests f160/constraints
	$(foreach level,$(DERIVED_LEVELS),python3 scripts/derivative_copies.py --level $(level) --write &&) true

# Every level is checked, even after one has failed.
derivative-check:
	status=0; \
	for level in $(DERIVED_LEVELS); do \
	  python3 scripts/derivative_copies.py --level $$level --check || status=1; \
	done; \
	exit $$status

# ================================================================
# Faulty copies
# ================================================================
# A copy with one more line changed must be rejected. At the speed
# grade that is the functional constraints with the hold uncertainty at
# 0.04 ns, elsewhere the four-tone bench whose REG_INFO returns 4.
DERIVATIVE_FAULT_DIR := $(CI_DIR)/faults/derivative

ifeq ($(LEVEL),ttr_monitor_f160)
DERIVATIVE_FAULT_LEVEL  := ttr_monitor_f160
DERIVATIVE_FAULT_SOURCE := constraints/ttr_monitor.func.sdc
DERIVATIVE_FAULT_EDIT   := s/^\(set_clock_uncertainty -hold  *\)0\.05 /\10.04 /
DERIVATIVE_FAULT_LINE   := set_clock_uncertainty -hold  *0\.04 \[get_clocks
else
DERIVATIVE_FAULT_LEVEL  := ttr_monitor_t4
DERIVATIVE_FAULT_SOURCE := tb/ttr_monitor_tb.sv
DERIVATIVE_FAULT_EDIT   := s/^\( *REG_INFO: *return \)tone_count;/\14;/
DERIVATIVE_FAULT_LINE   := *REG_INFO: *return 4;
endif

DERIVATIVE_FAULT_COPY := $(patsubst ttr_monitor_%,%,$(DERIVATIVE_FAULT_LEVEL))/$(DERIVATIVE_FAULT_SOURCE)
DERIVATIVE_FAULT_FILE := $(DERIVATIVE_FAULT_DIR)/$(notdir $(DERIVATIVE_FAULT_SOURCE))

derivative-check-fault:
	@mkdir -p $(DERIVATIVE_FAULT_DIR)
	sed '$(DERIVATIVE_FAULT_EDIT)' $(DERIVATIVE_FAULT_COPY) > $(DERIVATIVE_FAULT_FILE)
	! cmp -s $(DERIVATIVE_FAULT_COPY) $(DERIVATIVE_FAULT_FILE)
	python3 scripts/derivative_copies.py --level $(DERIVATIVE_FAULT_LEVEL) \
	  --copy $(DERIVATIVE_FAULT_SOURCE) $(DERIVATIVE_FAULT_FILE) > $(DERIVATIVE_FAULT_DIR)/check.log 2>&1; \
	status=$$?; cat $(DERIVATIVE_FAULT_DIR)/check.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL .*: line [0-9]* differs: $(DERIVATIVE_FAULT_LINE)' $(DERIVATIVE_FAULT_DIR)/check.log; then \
	  echo "derivative-check-fault: the changed copy of $(DERIVATIVE_FAULT_COPY) was rejected, as it must"; \
	else \
	  echo "derivative-check-fault: the changed copy of $(DERIVATIVE_FAULT_COPY) was not rejected"; exit 1; \
	fi
