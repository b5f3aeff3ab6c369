# ---------------------------------------------------------------
# derivative.mk  Files of ttr_monitor_t4 copied from the block
# ---------------------------------------------------------------

.PHONY: derivative-files derivative-check derivative-check-fault

# ================================================================
# Copies
# ================================================================
# The derivative's top and its copies of the benches are written from
# the block's files by one rule and committed. A copy may differ from
# its source only in the module name of the instance under test; the
# top also in its banner, module name and TONE_COUNT.
derivative-files:
	mkdir -p t4/rtl t4/tb t4/tests
	python3 scripts/derivative_copies.py --write

derivative-check:
	python3 scripts/derivative_copies.py --check

# A copy of the bench with one more line changed must be rejected.
DERIVATIVE_FAULT_DIR := $(CI_DIR)/faults/derivative

derivative-check-fault:
	@mkdir -p $(DERIVATIVE_FAULT_DIR)
	sed 's/^\( *REG_INFO: *return \)tone_count;/\14;/' t4/tb/ttr_monitor_tb.sv > $(DERIVATIVE_FAULT_DIR)/ttr_monitor_tb.sv
	! cmp -s t4/tb/ttr_monitor_tb.sv $(DERIVATIVE_FAULT_DIR)/ttr_monitor_tb.sv
	python3 scripts/derivative_copies.py --copy tb/ttr_monitor_tb.sv $(DERIVATIVE_FAULT_DIR)/ttr_monitor_tb.sv \
	  > $(DERIVATIVE_FAULT_DIR)/check.log 2>&1; \
	status=$$?; cat $(DERIVATIVE_FAULT_DIR)/check.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL .*: line [0-9]* differs: *REG_INFO: *return 4;' $(DERIVATIVE_FAULT_DIR)/check.log; then \
	  echo "derivative-check-fault: the changed copy was rejected, as it must"; \
	else \
	  echo "derivative-check-fault: the changed copy was not rejected"; exit 1; \
	fi
