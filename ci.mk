# ---------------------------------------------------------------
# ci.mk  Landing checks and the project's own layout checks
# ---------------------------------------------------------------

CI_DIR            := build/ci
SIGNOFF_CONFIG    := signoff/ttr_monitor.toml
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage,faults

CHECK_LEFS = $(TECH_LEF_FILE) $(STDCELL_LEF_FILE) $(SRAM_LEFS)
CHECK_LIBS = $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)

PLACED_DEF  := $(CI_DIR)/3_place.def
SYNTH_NETLIST = $(RESULTS_DIR)/1_2_yosys.v

.PHONY: ci ci-signoff ci-early check-placed placed-def routed-def insertion-delay worst-paths overflow-map \
        script-faults worst-paths-faults overflow-map-faults

# ================================================================
# Landing
# ================================================================
# Sources and bench first, then the flow through placement, the placed
# layout's own checks, equivalence with the RTL and the early sign-off
# of the constraints on the placed layout.
ci:
	$(MAKE) --no-print-directory ci-signoff
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-placed
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory ci-early

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out $(CI_DIR)/signoff

ci-early: placed-def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(CI_DIR)/early

# ================================================================
# Placed layout
# ================================================================
# The layout database is written as DEF, which every tool reads.
placed-def:
	@mkdir -p $(CI_DIR)
	printf 'read_db %s\nwrite_def %s\n' $(RESULTS_DIR)/3_place.odb $(abspath $(PLACED_DEF)) > $(CI_DIR)/write_def.tcl
	$(OPENROAD_EXE) -exit -no_init $(CI_DIR)/write_def.tcl > $(CI_DIR)/write_def.log 2>&1

# Exit 3 means targets missed without a fault. That passes only while
# signoff/pending lists check_placed. The shift constraints are checked
# on the same layout in a session of their own.
CHECK_ENV = CHECK_LEFS='$(CHECK_LEFS)' CHECK_LIBS='$(CHECK_LIBS)' CHECK_SYNTH_NETLIST=$(SYNTH_NETLIST) \
            MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
            CHECK_DIE_AREA='$(DIE_AREA)' CHECK_CORE_AREA='$(CORE_AREA)'

check-placed: placed-def
	$(CHECK_ENV) CHECK_DEF=$(PLACED_DEF) CHECK_SDC=$(FUNC_SDC) \
	  openroad -exit -no_init scripts/check_placed.tcl > $(CI_DIR)/check_placed.log 2>&1; \
	status=$$?; \
	grep -E '^(ok|MISS|FAULT|check_placed|Error)' $(CI_DIR)/check_placed.log; \
	if [ $$status -eq 3 ] && grep -q '^check_placed[[:space:]]' signoff/pending; then \
	  echo "check_placed: targets missed, listed in signoff/pending"; \
	elif [ $$status -ne 0 ]; then \
	  exit 1; \
	fi
	$(CHECK_ENV) CHECK_DEF=$(PLACED_DEF) CHECK_SDC=$(SHIFT_SDC) CHECK_CONSTRAINTS_ONLY=1 \
	  openroad -exit -no_init scripts/check_placed.tcl > $(CI_DIR)/check_placed_shift.log 2>&1; \
	status=$$?; \
	grep -E '^(ok|MISS|FAULT|check_placed|Error)' $(CI_DIR)/check_placed_shift.log; \
	exit $$status

# ================================================================
# Routed layout
# ================================================================
ROUTED_DEF  ?= $(CI_DIR)/6_final.def
ROUTED_SPEF ?= $(RESULTS_DIR)/6_final.spef

routed-def:
	@mkdir -p $(CI_DIR)
	printf 'read_db %s\nwrite_def %s\n' $(RESULTS_DIR)/6_final.odb $(abspath $(ROUTED_DEF)) > $(CI_DIR)/write_final_def.tcl
	$(OPENROAD_EXE) -exit -no_init $(CI_DIR)/write_final_def.tcl > $(CI_DIR)/write_final_def.log 2>&1

insertion-delay: routed-def
	INSERTION_LEFS='$(CHECK_LEFS)' INSERTION_LIBS='$(CHECK_LIBS)' INSERTION_DEF=$(ROUTED_DEF) \
	INSERTION_SPEF=$(ROUTED_SPEF) INSERTION_SDC=$(FUNC_SDC) \
	  openroad -exit -no_init scripts/insertion_delay.tcl > $(CI_DIR)/insertion_delay.log 2>&1; \
	status=$$?; \
	grep -E '^(core_clk|fab_clk|FAIL|insertion)' $(CI_DIR)/insertion_delay.log; \
	exit $$status

# Worst paths
# Each corner is timed on the sign-off command's own extraction of it,
# whose capacitance is scaled by corner, so the slacks are those of
# the sign-off report. The flow's SPEF is a nominal extraction, which
# can be given as SLOW_SPEF or FAST_SPEF to compare.
SLOW_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
FAST_SPEF ?= $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
FAST_LIBS  = $(STDCELL_FAST_LIB) $(SRAM_FAST_LIBS)

#   $(1) mode  $(2) corner  $(3) check  $(4) constraints  $(5) Liberty  $(6) SPEF
define worst_paths
WORST_LEFS='$(CHECK_LEFS)' WORST_LIBS='$(5)' WORST_DEF=$(ROUTED_DEF) WORST_SPEF=$(6) WORST_SDC=$(4) \
WORST_MODE=$(1) WORST_CORNER=$(2) WORST_CHECK=$(3) \
  openroad -exit -no_init scripts/worst_paths.tcl > $(CI_DIR)/worst_paths_$(1)_$(2)_$(3).log 2>&1; \
status=$$?; \
grep -E -A5 '^(SUMMARY|FAIL|Error)' $(CI_DIR)/worst_paths_$(1)_$(2)_$(3).log; \
exit $$status
endef

worst-paths: routed-def
	$(call worst_paths,func,slow,setup,$(FUNC_SDC),$(CHECK_LIBS),$(SLOW_SPEF))
	$(call worst_paths,func,fast,hold,$(FUNC_SDC),$(FAST_LIBS),$(FAST_SPEF))
	$(call worst_paths,shift,fast,hold,$(SHIFT_SDC),$(FAST_LIBS),$(FAST_SPEF))

# Overflow map
# The guides hold the last global route, after repair, and give each
# overflowed edge its layer, which the report leaves out.
REPORT_DIR := $(FLOW_ABS)/reports/$(PLATFORM)/$(DESIGN)/base

overflow-map: routed-def
	python3 scripts/overflow_map.py --report $(REPORT_DIR)/congestion.rpt --def $(ROUTED_DEF) \
	  --log $(LOG_DIR)/5_1_grt.log --guides $(RESULTS_DIR)/route.guide --lef $(CHECK_LEFS) \
	  --core $(CORE_AREA) > $(CI_DIR)/overflow_map.log 2>&1; \
	status=$$?; \
	grep -E '^(overflow_map|layers|PLACE|FAIL)' $(CI_DIR)/overflow_map.log; \
	exit $$status

# ================================================================
# Faulty inputs
# ================================================================
# Each own check must reject a known bad input. This target passes
# only when both do.
script-faults: placed-def
	@mkdir -p $(CI_DIR)/faults
	INSERTION_LEFS='$(CHECK_LEFS)' INSERTION_LIBS='$(CHECK_LIBS)' \
	INSERTION_NETLIST=tests/cases/deep_clock_tree.v INSERTION_TOP=deep_clock_tree \
	INSERTION_SDC=tests/cases/deep_clock_tree.sdc \
	  openroad -exit -no_init scripts/insertion_delay.tcl > $(CI_DIR)/faults/insertion_delay.log 2>&1; \
	test $$? -eq 1 && grep -q '^FAIL core_clk .* at u_ram/A_CLK' $(CI_DIR)/faults/insertion_delay.log
	@echo "insertion delay: deep tree rejected"
	BAD_DEF=$(CI_DIR)/faults/3_place_bad.def PLACED_DEF=$(PLACED_DEF) CHECK_LEFS='$(CHECK_LEFS)' \
	  openroad -exit -no_init tests/cases/placed_bad.tcl > $(CI_DIR)/faults/placed_bad.log 2>&1
	$(CHECK_ENV) MAX_ROUTING_LAYER=TopMetal2 CHECK_DEF=$(CI_DIR)/faults/3_place_bad.def \
	CHECK_SDC=tests/cases/placed_bad.func.sdc \
	  openroad -exit -no_init scripts/check_placed.tcl > $(CI_DIR)/faults/check_placed.log 2>&1; \
	test $$? -eq 1
	grep -q 'FAULT  func constraints match nothing' $(CI_DIR)/faults/check_placed.log
	grep -q 'FAULT  func has .* unconstrained endpoints' $(CI_DIR)/faults/check_placed.log
	grep -q 'FAULT  .* lies outside the core' $(CI_DIR)/faults/check_placed.log
	grep -q 'FAULT  .* is on no power net' $(CI_DIR)/faults/check_placed.log
	grep -q 'MISS   MAX_ROUTING_LAYER is TopMetal2' $(CI_DIR)/faults/check_placed.log
	grep -q 'MISS   die .* against the frozen' $(CI_DIR)/faults/check_placed.log
	@echo "check_placed: damaged layout rejected"

# The worst-path script rejects parasitics of another layout and
# constraints that leave no path. Each case loads the routed layout.
worst-paths-faults: routed-def
	@mkdir -p $(CI_DIR)/faults
	WORST_LEFS='$(CHECK_LEFS)' WORST_LIBS='$(CHECK_LIBS)' WORST_DEF=$(ROUTED_DEF) \
	WORST_SPEF=tests/cases/worst_paths_other.spef WORST_SDC=$(FUNC_SDC) \
	WORST_MODE=func WORST_CORNER=slow WORST_CHECK=setup \
	  openroad -exit -no_init scripts/worst_paths.tcl > $(CI_DIR)/faults/worst_paths_spef.log 2>&1; \
	test $$? -eq 1 && grep -q '^FAIL .* nets have no parasitics' $(CI_DIR)/faults/worst_paths_spef.log
	@echo "worst paths: parasitics of another layout rejected"
	WORST_LEFS='$(CHECK_LEFS)' WORST_LIBS='$(CHECK_LIBS)' WORST_DEF=$(ROUTED_DEF) \
	WORST_SPEF=$(SLOW_SPEF) WORST_SDC=tests/cases/worst_paths_unclocked.sdc \
	WORST_MODE=func WORST_CORNER=slow WORST_CHECK=setup \
	  openroad -exit -no_init scripts/worst_paths.tcl > $(CI_DIR)/faults/worst_paths_sdc.log 2>&1; \
	test $$? -eq 1 && grep -q '^FAIL .* no path found' $(CI_DIR)/faults/worst_paths_sdc.log
	@echo "worst paths: constraints without a path rejected"

# The overflow map rejects a damaged congestion report and one whose
# count differs from the log's.
overflow-map-faults: routed-def
	@mkdir -p $(CI_DIR)/faults
	python3 scripts/overflow_map.py --report tests/cases/overflow_bad.rpt --def $(ROUTED_DEF) \
	  --log $(LOG_DIR)/5_1_grt.log --lef $(CHECK_LEFS) > $(CI_DIR)/faults/overflow_box.log 2>&1; \
	test $$? -eq 1 && grep -q '^FAIL unreadable bbox' $(CI_DIR)/faults/overflow_box.log
	@echo "overflow map: damaged report rejected"
	python3 scripts/overflow_map.py --report $(REPORT_DIR)/congestion_post_recover_power.rpt --def $(ROUTED_DEF) \
	  --log $(LOG_DIR)/5_1_grt.log --lef $(CHECK_LEFS) > $(CI_DIR)/faults/overflow_count.log 2>&1; \
	test $$? -eq 1 && grep -q '^FAIL .* overflowed edges and' $(CI_DIR)/faults/overflow_count.log
	@echo "overflow map: report of another route rejected"
