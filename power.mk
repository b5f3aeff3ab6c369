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

# ================================================================
# Power windows
# ================================================================
# The workload's windows of 56 core cycles are ranked by the switched
# capacitance of the routed netlist's toggles (make power-window-sim),
# and the sign-off command's power and IR checks compute the spans and
# the first windows of that ranking on copies of the level's
# configuration, at the typical corner and at the fast corner. Every
# window of the ten is computed at both corners, because the SRAMs'
# access energy, which the ranking does not see, can put the highest
# computed window anywhere among them (run 37).
WINDOWS_DIR      := build/power_windows$(BUILD_SUFFIX)
WINDOWS_TOP      ?= 10
WINDOWS_FAST_TOP ?= 10
WINDOWS_JOBS     ?= 4
WINDOWS_SPEF      = $(POWER_SIGNOFF_DIR)/parasitics/typ_1p20V_25C.spef
WINDOWS_RANKING   = python3 scripts/power_windows.py --spef $(WINDOWS_SPEF) \
                    --liberty $(STDCELL_TYP_LIB) $(SRAM_TYP_LIBS) --period-ns $(CORE_PERIOD) \
                    --report $(POWER_SIGNOFF_DIR)/report.json --top 10

.PHONY: power-windows power-windows-fault power-window-runs

power-windows:
	$(WINDOWS_RANKING) --vcd $(WINDOWS_SIM_DIR)/workload.vcd --events $(WINDOWS_SIM_DIR)/events.txt \
	  --out $(WINDOWS_DIR)/ranking

# A copy of the dump cut at a line boundary about half way must be
# rejected, since its windows would be ranked on half the workload.
WINDOWS_FAULT_DIR := $(WINDOWS_DIR)/fault

power-windows-fault:
	rm -rf $(WINDOWS_FAULT_DIR)
	mkdir -p $(WINDOWS_FAULT_DIR)
	size=$$(stat -c %s $(WINDOWS_SIM_DIR)/workload.vcd) && \
	head -c $$((size / 2)) $(WINDOWS_SIM_DIR)/workload.vcd | head -n -1 > $(WINDOWS_FAULT_DIR)/cut.vcd
	$(WINDOWS_RANKING) --vcd $(WINDOWS_FAULT_DIR)/cut.vcd --events $(WINDOWS_SIM_DIR)/events.txt \
	  --out $(WINDOWS_FAULT_DIR)/ranking > $(WINDOWS_FAULT_DIR)/cut.log 2>&1; \
	status=$$?; cat $(WINDOWS_FAULT_DIR)/cut.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL the dump ends at' $(WINDOWS_FAULT_DIR)/cut.log; then \
	  echo "$@: the cut dump was rejected, as it must"; \
	else \
	  echo "$@: the cut dump was not rejected"; exit 1; \
	fi

# Each copy runs in a folder of its own, WINDOWS_JOBS at a time. The
# table fails unless every run gave its power and IR figures.
power-window-runs:
	rm -rf $(WINDOWS_DIR)/runs
	python3 scripts/power_window_runs.py configs --config $(SIGNOFF_CONFIG) \
	  --spans $(WINDOWS_DIR)/ranking/spans.csv --ranking $(WINDOWS_DIR)/ranking/ranking.csv \
	  --top $(WINDOWS_TOP) --fast-top $(WINDOWS_FAST_TOP) --out $(WINDOWS_DIR)/runs
	cut -d' ' -f1,2 $(WINDOWS_DIR)/runs/runs.txt | xargs -P $(WINDOWS_JOBS) -L 1 sh -c \
	  'signoff run $$1 --only power,ir --out $(WINDOWS_DIR)/runs/$$0/signoff > $(WINDOWS_DIR)/runs/$$0/signoff.log 2>&1; \
	   tail -1 $(WINDOWS_DIR)/runs/$$0/signoff.log | sed "s/^/$$0: /"'
	python3 scripts/power_window_runs.py table --out $(WINDOWS_DIR)/runs
