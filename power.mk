# ---------------------------------------------------------------
# power.mk  Power analysis of a sign-off level
# ---------------------------------------------------------------

POWER_SIGNOFF_DIR ?= $(SIGNOFF_OUT)
POWER_DIR         := build/power$(BUILD_SUFFIX)
POWER_LOADS       ?=

.PHONY: power-analysis power-analysis-loads power-analysis-fault

# ================================================================
# Report
# ================================================================
# The report and its tables go to POWER_DIR. POWER_LOADS names the load
# counts of a simulation, which add an exact column to the gated
# registers' bounds.
power-analysis:
	python3 scripts/power_analysis.py --signoff $(POWER_SIGNOFF_DIR) --out $(POWER_DIR) \
	  $(if $(POWER_LOADS),--loads $(POWER_LOADS))

power-analysis-loads:
	$(MAKE) --no-print-directory power-loads
	$(MAKE) --no-print-directory power-analysis POWER_LOADS=$(LOADS_SIM_DIR)/loads.txt

# ================================================================
# Faulty inputs
# ================================================================
# Copies of the level with instances.tsv cut inside line 90001, cut
# after line 90000, and without its activity. Each must be rejected.
POWER_FAULT_DIR := $(POWER_DIR)/fault

#   $(1) case  $(2) message the script must give
define power_fault
python3 scripts/power_analysis.py --signoff $(POWER_FAULT_DIR)/$(1) --out $(POWER_FAULT_DIR)/$(1)_out \
  > $(POWER_FAULT_DIR)/$(1).log 2>&1; \
status=$$?; cat $(POWER_FAULT_DIR)/$(1).log; \
if [ $$status -ne 0 ] && grep -q '$(2)' $(POWER_FAULT_DIR)/$(1).log; then \
  echo "power-analysis-fault: $(1) rejected, as it must be"; \
else \
  echo "power-analysis-fault: $(1) was not rejected"; exit 1; \
fi
endef

power-analysis-fault:
	rm -rf $(POWER_FAULT_DIR)
	set -e; \
	source=$(abspath $(POWER_SIGNOFF_DIR)); \
	for case in cut_line cut_file no_activity; do \
	  mkdir -p $(POWER_FAULT_DIR)/$$case/power; \
	  ln -s $$source/report.json $$source/layout $(POWER_FAULT_DIR)/$$case/; \
	done; \
	ln -s $$source/activity $(POWER_FAULT_DIR)/cut_line/activity; \
	ln -s $$source/activity $(POWER_FAULT_DIR)/cut_file/activity; \
	head -n 90000 $$source/power/instances.tsv > $(POWER_FAULT_DIR)/cut_file/power/instances.tsv; \
	cp $(POWER_FAULT_DIR)/cut_file/power/instances.tsv $(POWER_FAULT_DIR)/cut_line/power/instances.tsv; \
	sed -n 90001p $$source/power/instances.tsv | cut -f1-3 >> $(POWER_FAULT_DIR)/cut_line/power/instances.tsv; \
	cp $$source/power/instances.tsv $(POWER_FAULT_DIR)/no_activity/power/instances.tsv
	$(call power_fault,cut_line,^FAIL .*instances.tsv line 90001: 3 fields)
	$(call power_fault,cut_file,^FAIL instances sum to)
	$(call power_fault,no_activity,^FAIL missing input .*activity.tcl)
