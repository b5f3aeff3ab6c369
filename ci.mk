# ---------------------------------------------------------------
# ci.mk  Landing checks and the project's own layout checks
# ---------------------------------------------------------------

CI_DIR            := build/ci$(BUILD_SUFFIX)
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage,faults

CHECK_LEFS = $(TECH_LEF_FILE) $(STDCELL_LEF_FILE) $(SRAM_LEFS)
CHECK_LIBS = $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)

# The placed layout that the placed-layout check reads
PLACED_STAGE ?= 3_place
PLACED_DEF   := $(CI_DIR)/$(PLACED_STAGE).def

# The block's pins must keep release 1.2's shapes.
CHECK_PIN_SHAPES ?= flow/pin_shapes.tcl
CHECK_OUTLINE    ?=
SYNTH_NETLIST = $(RESULTS_DIR)/1_2_yosys.v

.PHONY: ci ci-level ci-signoff ci-early ci-early-synth check-placed placed-def routed-def insertion-delay script-faults \
        clock-gating clock-gating-fault view-timing view-timing-fault check-abstract check-abstract-fault \
        worst-paths overflow-map worst-paths-faults overflow-map-faults outline-fault

# ================================================================
# Landing
# ================================================================
# The derived levels' copies and the cases against their generator first,
# then at each level the sources and bench, the flow through placement,
# the checks of the core reset's samplers on the netlist, the placed
# layout's own checks, equivalence with the RTL and the early sign-off
# of the constraints on the placed layout.
# Revision 2 runs the block's flow settings, which the block's level
# places, so only its source checks and early sign-off run, beside the
# other levels, into a log of their own that is shown at the end.
CI_LEVELS       ?= ttr_monitor ttr_monitor_t4 ttr_monitor_f160
CI_SIDE_LEVELS  ?= ttr_monitor_eco
CI_LEVEL_FAULTS ?=

ci:
	$(MAKE) --no-print-directory derivative-check
	$(MAKE) --no-print-directory cases-check
	mkdir -p build
	status=0; jobs=; \
	for level in $(CI_SIDE_LEVELS); do \
	  $(MAKE) --no-print-directory ci-level LEVEL=$$level > build/ci_$$level.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	for level in $(CI_LEVELS); do \
	  $(MAKE) --no-print-directory ci-level LEVEL=$$level || { status=1; break; }; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for level in $(CI_SIDE_LEVELS); do echo "==== $$level"; cat build/ci_$$level.log; done; \
	exit $$status

ifeq ($(LEVEL),ttr_monitor_eco)
ci-level:
	$(MAKE) --no-print-directory eco-source
	$(MAKE) --no-print-directory ci-signoff
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory reset-structure
	$(MAKE) --no-print-directory ci-early-synth
else
ci-level:
	$(MAKE) --no-print-directory ci-signoff
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory reset-structure
	$(MAKE) --no-print-directory reset-decisions
	$(MAKE) --no-print-directory check-placed
	$(foreach check,$(CI_LEVEL_FAULTS),$(MAKE) --no-print-directory $(check) &&) true
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory ci-early
endif

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out $(CI_DIR)/signoff

ci-early: placed-def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(CI_DIR)/early

ci-early-synth:
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/1_2_yosys.v --out $(CI_DIR)/early

# ================================================================
# Placed layout
# ================================================================
# The layout database is written as DEF, which every tool reads.
placed-def:
	@mkdir -p $(CI_DIR)
	printf 'read_db %s\nwrite_def %s\n' $(RESULTS_DIR)/$(PLACED_STAGE).odb $(abspath $(PLACED_DEF)) > $(CI_DIR)/write_def.tcl
	$(OPENROAD_EXE) -exit -no_init $(CI_DIR)/write_def.tcl > $(CI_DIR)/write_def.log 2>&1

# Exit 3 means targets missed without a fault. That passes only while
# signoff/pending lists check_placed. The shift constraints are checked
# on the same layout in a session of their own.
CHECK_ENV = CHECK_LEFS='$(CHECK_LEFS)' CHECK_LIBS='$(CHECK_LIBS)' CHECK_SYNTH_NETLIST=$(SYNTH_NETLIST) \
            $(if $(CHECK_PIN_SHAPES),CHECK_PIN_SHAPES=$(CHECK_PIN_SHAPES)) $(CHECK_OUTLINE) \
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

# The limit binds at the slow corner. The fast corner is measured too,
# for the integration notes, in a session of its own.
FAST_CHECK_LIBS = $(STDCELL_FAST_LIB) $(SRAM_FAST_LIBS)

insertion-delay: routed-def
	INSERTION_LEFS='$(CHECK_LEFS)' INSERTION_LIBS='$(CHECK_LIBS)' INSERTION_DEF=$(ROUTED_DEF) \
	INSERTION_SPEF=$(ROUTED_SPEF) INSERTION_SDC=$(FUNC_SDC) \
	  openroad -exit -no_init scripts/insertion_delay.tcl > $(CI_DIR)/insertion_delay.log 2>&1; \
	status=$$?; \
	echo "slow corner:"; \
	grep -E '^(core_clk|fab_clk|FAIL|insertion|spares)' $(CI_DIR)/insertion_delay.log; \
	INSERTION_LEFS='$(CHECK_LEFS)' INSERTION_LIBS='$(FAST_CHECK_LIBS)' INSERTION_DEF=$(ROUTED_DEF) \
	INSERTION_SPEF=$(ROUTED_SPEF) INSERTION_SDC=$(FUNC_SDC) \
	  openroad -exit -no_init scripts/insertion_delay.tcl > $(CI_DIR)/insertion_delay_fast.log 2>&1 || status=1; \
	echo "fast corner:"; \
	grep -E '^(core_clk|fab_clk|FAIL|insertion|spares)' $(CI_DIR)/insertion_delay_fast.log; \
	exit $$status

GATING_ENV = GATING_LEFS='$(CHECK_LEFS)'

# The report is shown from its first gate or failure on, below the
# messages of the LEF and DEF readers. A run that stopped before its
# result shows the end of its log.
clock-gating: routed-def
	$(GATING_ENV) GATING_DEF=$(ROUTED_DEF) \
	  openroad -exit -no_init scripts/clock_gating.tcl > $(CI_DIR)/clock_gating.log 2>&1; \
	status=$$?; \
	sed -n '/^\(gate\|FAIL\) /,$$p' $(CI_DIR)/clock_gating.log; \
	grep -q '^clock gating:' $(CI_DIR)/clock_gating.log || tail -5 $(CI_DIR)/clock_gating.log; \
	exit $$status

# ================================================================
# Hand-off views
# ================================================================
# The Liberty view stands as the one instance of a small top at each
# corner, with the corner's hand-off constraints, and each budgeted
# port's setup and hold slack must lie within VIEW_LIMIT_PS of the
# routed layout's.
VIEW_CHECK_DIR := $(CI_DIR)/views
VIEW_LIMIT_PS  := 20

# Corner $(1) (SLOW or FAST, $(2) in lower case) with Liberty view $(3),
# into folder $(4). view_layout writes the layout's slacks, and
# view_model compares the view's with them and leaves its exit status
# in status.
define view_layout
mkdir -p $(4)
test -f $(3) && test -f $(VIEWS_DIR)/$(DESIGN).func.$(2).sdc && test -f $(VIEWS_DIR)/$(DESIGN).lef
VIEW_LEFS='$(CHECK_LEFS)' VIEW_CELL_LIBS='$($(1)_LIB_FILES)' VIEW_DEF=$(ROUTED_DEF) VIEW_SPEF=$(ROUTED_SPEF) \
VIEW_SDC=$(VIEWS_DIR)/$(DESIGN).func.$(2).sdc VIEW_SLACKS=$(4)/layout_$(2).txt VIEW_LIMIT_PS=$(VIEW_LIMIT_PS) \
  openroad -exit -no_init -threads 4 scripts/view_timing.tcl > $(4)/layout_$(2).log 2>&1
endef

define view_model
VIEW_LEFS='$(TECH_LEF_FILE) $(STDCELL_LEF_FILE) $(VIEWS_DIR)/$(DESIGN).lef' VIEW_CELL_LIBS='$(STDCELL_$(1)_LIB)' \
VIEW_LIB=$(3) VIEW_DESIGN=$(DESIGN) VIEW_SDC=$(VIEWS_DIR)/$(DESIGN).func.$(2).sdc \
VIEW_SLACKS=$(4)/view_$(2).txt VIEW_LAYOUT_SLACKS=$(4)/layout_$(2).txt VIEW_LIMIT_PS=$(VIEW_LIMIT_PS) \
  openroad -exit -no_init -threads 4 scripts/view_timing.tcl > $(4)/view_$(2).log 2>&1; \
status=$$?; \
grep -v -E '^(\[|OpenROAD|Features|This program|Components)' $(4)/view_$(2).log
endef

view-timing: routed-def
	$(call view_layout,SLOW,slow,$(VIEWS_DIR)/$(DESIGN)_slow.lib,$(VIEW_CHECK_DIR))
	$(call view_model,SLOW,slow,$(VIEWS_DIR)/$(DESIGN)_slow.lib,$(VIEW_CHECK_DIR)); exit $$status
	$(call view_layout,FAST,fast,$(VIEWS_DIR)/$(DESIGN)_fast.lib,$(VIEW_CHECK_DIR))
	$(call view_model,FAST,fast,$(VIEWS_DIR)/$(DESIGN)_fast.lib,$(VIEW_CHECK_DIR)); exit $$status

# The abstract LEF: pins on their edges and layers, obstructions over
# Metal1 to Metal5 and nothing on TopMetal2.
check-abstract:
	@mkdir -p $(CI_DIR)
	test -f $(VIEWS_DIR)/$(DESIGN).lef
	CHECK_LEFS=$(TECH_LEF_FILE) CHECK_ABSTRACT=$(VIEWS_DIR)/$(DESIGN).lef \
	MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  openroad -exit -no_init scripts/check_placed.tcl > $(CI_DIR)/check_abstract.log 2>&1; \
	status=$$?; \
	grep -E '^(ok|MISS|FAULT|check_placed|Error)' $(CI_DIR)/check_abstract.log; \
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
#   $(7) input ports whose own worst path is reported, if any
define worst_paths
WORST_LEFS='$(CHECK_LEFS)' WORST_LIBS='$(5)' WORST_DEF=$(ROUTED_DEF) WORST_SPEF=$(6) WORST_SDC=$(4) \
WORST_MODE=$(1) WORST_CORNER=$(2) WORST_CHECK=$(3) WORST_FROM='$(7)' \
  openroad -exit -no_init scripts/worst_paths.tcl > $(CI_DIR)/worst_paths_$(1)_$(2)_$(3).log 2>&1; \
status=$$?; \
grep -E -A5 '^(SUMMARY|FROM|FAIL|Error)' $(CI_DIR)/worst_paths_$(1)_$(2)_$(3).log; \
exit $$status
endef

worst-paths: routed-def
	$(call worst_paths,func,slow,setup,$(FUNC_SDC),$(CHECK_LIBS),$(SLOW_SPEF))
	$(call worst_paths,func,fast,hold,$(FUNC_SDC),$(FAST_LIBS),$(FAST_SPEF))
	$(call worst_paths,shift,fast,hold,$(SHIFT_SDC),$(FAST_LIBS),$(FAST_SPEF),scan_in*)

# Scan enable window
# scan_en is held in every sign-off mode, so the lead of its fall before
# a capture and its delay after the last shift edge are timed on the
# routed layout with test mode's constraints and scan_en free, on the
# sign-off command's extraction of each corner.
#   $(1) corner  $(2) check  $(3) Liberty  $(4) SPEF
define scan_window
WINDOW_LEFS='$(CHECK_LEFS)' WINDOW_LIBS='$(3)' WINDOW_DEF=$(ROUTED_DEF) WINDOW_SPEF=$(4) WINDOW_SDC=$(TEST_SDC) \
WINDOW_CORNER=$(1) WINDOW_CHECK=$(2) \
  openroad -exit -no_init scripts/scan_enable_window.tcl > $(CI_DIR)/scan_window_$(1)_$(2).log 2>&1; \
status=$$?; \
grep -E '^(WINDOW|FAIL|Error)' $(CI_DIR)/scan_window_$(1)_$(2).log; \
test $$status -eq 0 && test $$(grep -c '^WINDOW' $(CI_DIR)/scan_window_$(1)_$(2).log) -eq 2
endef

.PHONY: scan-enable-window scan-enable-window-fault

scan-enable-window: routed-def
	$(call scan_window,slow,setup,$(CHECK_LIBS),$(SLOW_SPEF))
	$(call scan_window,slow,hold,$(CHECK_LIBS),$(SLOW_SPEF))
	$(call scan_window,fast,hold,$(FAST_LIBS),$(FAST_SPEF))

# A layout read without its extraction gives no window.
scan-enable-window-fault: routed-def
	WINDOW_LEFS='$(CHECK_LEFS)' WINDOW_LIBS='$(CHECK_LIBS)' WINDOW_DEF=$(ROUTED_DEF) WINDOW_SPEF=$(CI_DIR)/missing.spef \
	WINDOW_SDC=$(TEST_SDC) WINDOW_CORNER=slow WINDOW_CHECK=setup \
	  openroad -exit -no_init scripts/scan_enable_window.tcl > $(CI_DIR)/scan_window_fault.log 2>&1; \
	status=$$?; cat $(CI_DIR)/scan_window_fault.log | grep -E '^(WINDOW|FAIL)'; \
	if [ $$status -ne 0 ] && grep -q '^FAIL WINDOW_SPEF' $(CI_DIR)/scan_window_fault.log; then \
	  echo "scan-enable-window-fault: no window without the extraction, as it must"; \
	else \
	  echo "scan-enable-window-fault: a window came without the extraction"; exit 1; \
	fi

# Overflow map
# The guides hold the last global route, after repair, and give each
# overflowed edge its layer, which the report leaves out.
REPORT_DIR := $(FLOW_ABS)/reports/$(PLATFORM)/$(DESIGN)/base
ROUTE_LOG  ?= $(LOG_DIR)/5_1_grt.log
ROUTE_GUIDES ?= $(RESULTS_DIR)/route.guide

overflow-map: routed-def
	python3 scripts/overflow_map.py --report $(REPORT_DIR)/congestion.rpt --def $(ROUTED_DEF) \
	  --log $(ROUTE_LOG) $(if $(ROUTE_GUIDES),--guides $(ROUTE_GUIDES)) --lef $(CHECK_LEFS) \
	  --core $(CORE_AREA) > $(CI_DIR)/overflow_map.log 2>&1; \
	status=$$?; \
	grep -E '^(overflow_map|layers|PLACE|FAIL)' $(CI_DIR)/overflow_map.log; \
	exit $$status

# ================================================================
# Faulty inputs
# ================================================================
# Each own check must reject a known bad input. This target passes
# only when all do. The damaged layout moves one pin by a track, which
# the block's pin shapes reject; a level without them must reject the
# east pins that the wider die leaves inside its edge.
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
	$(if $(CHECK_PIN_SHAPES),grep -q 'FAULT  pin ahb_haddr\[0\] at Metal2 [0-9.]* 1[0-9.]* .*expected',grep -q 'MISS   dec_data\[0\] on the inside edge, east expected') \
	  $(CI_DIR)/faults/check_placed.log
	@echo "check_placed: damaged layout rejected"
	SPARE_LEFS='$(CHECK_LEFS)' SPARE_BASE_DEF=$(PLACED_DEF) SPARE_EXTRA_FLOP=1 SPARE_DEF=$(CI_DIR)/faults/3_place_spares.def \
	  openroad -exit -no_init tests/cases/spare_cells.tcl > $(CI_DIR)/faults/spare_cells.log 2>&1
	$(CHECK_ENV) EXPECT_SPARES=1 CHECK_DEF=$(CI_DIR)/faults/3_place_spares.def CHECK_SDC=$(FUNC_SDC) \
	  openroad -exit -no_init scripts/check_placed.tcl > $(CI_DIR)/faults/check_placed_spares.log 2>&1; \
	test $$? -eq 1
	grep -q 'FAULT  func has 1 unclocked register pins: u_extra_flop/CLK$$' $(CI_DIR)/faults/check_placed_spares.log
	grep -q 'MISS   1 of .* scan flops off the chains: u_extra_flop$$' $(CI_DIR)/faults/check_placed_spares.log
	grep -q 'ok     spares: [1-9][0-9]* flops excluded from the chains' $(CI_DIR)/faults/check_placed_spares.log
	@echo "check_placed: extra flop rejected beside the spares"

# A derived outline (CHECK_RING given) must reject a die whose pin ring
# is two sites wider than the ring named.
outline-fault: placed-def
	@mkdir -p $(CI_DIR)/faults
	test -n "$(CHECK_OUTLINE)" || { echo "outline-fault: this level has no derived outline"; exit 1; }
	BAD_DEF=$(CI_DIR)/faults/3_place_ring.def PLACED_DEF=$(PLACED_DEF) CHECK_LEFS='$(CHECK_LEFS)' \
	  openroad -exit -no_init tests/faults/wider_ring.tcl > $(CI_DIR)/faults/wider_ring.log 2>&1
	$(CHECK_ENV) CHECK_DEF=$(CI_DIR)/faults/3_place_ring.def CHECK_SDC=$(FUNC_SDC) \
	  openroad -exit -no_init scripts/check_placed.tcl > $(CI_DIR)/faults/check_placed_ring.log 2>&1; \
	status=$$?; \
	grep -E '^MISS +die' $(CI_DIR)/faults/check_placed_ring.log; \
	if [ $$status -ne 0 ] && grep -q '^MISS   die .* is not the core with the pin ring' $(CI_DIR)/faults/check_placed_ring.log; then \
	  echo "outline-fault: the wider ring was rejected, as it must"; \
	else \
	  echo "outline-fault: the wider ring was not rejected"; exit 1; \
	fi

# The first clock gate by name is bypassed in a copy of the routed
# layout: its loads go onto the free clock at its input. The report must
# fail on the idle gate and on the registers it used to drive. A second
# copy gains spare groups and one extra flop with a tied clock, and the
# report must fail on that flop alone.
GATING_BAD_DEF    := $(CI_DIR)/faults/6_final_bypass.def
GATING_SPARES_DEF := $(CI_DIR)/faults/6_final_spares.def

clock-gating-fault: routed-def
	@mkdir -p $(CI_DIR)/faults
	$(GATING_ENV) GATING_DEF=$(ROUTED_DEF) BYPASS_DEF=$(GATING_BAD_DEF) \
	  openroad -exit -no_init tests/faults/gate_bypass.tcl > $(CI_DIR)/faults/gate_bypass.log 2>&1
	@gate=$$(sed -n 's/^bypassed //p' $(CI_DIR)/faults/gate_bypass.log); \
	test -n "$$gate" || { echo "clock-gating-fault: no gate bypassed"; exit 1; }; \
	echo "clock-gating-fault: bypassed $$gate"; \
	$(GATING_ENV) GATING_DEF=$(GATING_BAD_DEF) \
	  openroad -exit -no_init scripts/clock_gating.tcl > $(CI_DIR)/faults/clock_gating.log 2>&1; \
	status=$$?; \
	grep -F -e "FAIL gate $$gate " -e "FAIL  $${gate%%.*}." -e "clock gating:" $(CI_DIR)/faults/clock_gating.log; \
	if [ $$status -eq 1 ] && grep -qF "FAIL gate $$gate drives no flop" $(CI_DIR)/faults/clock_gating.log \
	   && grep -qF "FAIL  $${gate%%.*}." $(CI_DIR)/faults/clock_gating.log; then \
	  echo "clock-gating-fault: the bypassed gate was rejected, as it must"; \
	else \
	  echo "clock-gating-fault: the bypassed gate was not rejected"; exit 1; \
	fi
	SPARE_LEFS='$(CHECK_LEFS)' SPARE_BASE_DEF=$(ROUTED_DEF) SPARE_EXTRA_FLOP=1 SPARE_DEF=$(GATING_SPARES_DEF) \
	  openroad -exit -no_init tests/cases/spare_cells.tcl > $(CI_DIR)/faults/spare_cells_routed.log 2>&1
	$(GATING_ENV) EXPECT_SPARES=1 GATING_DEF=$(GATING_SPARES_DEF) \
	  openroad -exit -no_init scripts/clock_gating.tcl > $(CI_DIR)/faults/clock_gating_spares.log 2>&1; \
	status=$$?; \
	grep -e '^spares:' -e '^FAIL' -e '^clock gating:' $(CI_DIR)/faults/clock_gating_spares.log; \
	if [ $$status -eq 1 ] && [ "$$(grep -c '^FAIL' $(CI_DIR)/faults/clock_gating_spares.log)" -eq 1 ] \
	   && grep -q '^FAIL u_extra_flop: 1 flops clocked from u_extra_tie' $(CI_DIR)/faults/clock_gating_spares.log; then \
	  echo "clock-gating-fault: the extra flop was rejected beside the spares, as it must"; \
	else \
	  echo "clock-gating-fault: the extra flop was not rejected alone"; exit 1; \
	fi
	INSERTION_LEFS='$(CHECK_LEFS)' INSERTION_LIBS='$(CHECK_LIBS)' INSERTION_DEF=$(GATING_SPARES_DEF) \
	INSERTION_SPEF=$(ROUTED_SPEF) INSERTION_SDC=$(FUNC_SDC) \
	  openroad -exit -no_init scripts/insertion_delay.tcl > $(CI_DIR)/faults/insertion_spares.log 2>&1; \
	test $$? -eq 1
	grep -q '^FAIL u_extra_flop/CLK has no clock$$' $(CI_DIR)/faults/insertion_spares.log
	grep -q '^spares: [1-9][0-9]* clock pins without a clock excluded' $(CI_DIR)/faults/insertion_spares.log
	@echo "insertion delay: unclocked flop rejected beside the spares"

# The slow Liberty view without the setup arc of dc_valid
view-timing-fault: routed-def
	@mkdir -p $(CI_DIR)/faults/views
	tclsh tests/faults/liberty_drop_arc.tcl $(VIEWS_DIR)/$(DESIGN)_slow.lib $(CI_DIR)/faults/views/$(DESIGN)_slow.lib dc_valid
	$(call view_layout,SLOW,slow,$(CI_DIR)/faults/views/$(DESIGN)_slow.lib,$(CI_DIR)/faults/views)
	$(call view_model,SLOW,slow,$(CI_DIR)/faults/views/$(DESIGN)_slow.lib,$(CI_DIR)/faults/views); test $$status -eq 1
	grep -q '^FAIL dc_valid setup: .* ps on the layout, - ps on the view' $(CI_DIR)/faults/views/view_slow.log
	@echo "view timing: Liberty view without an arc rejected"

# An abstract with core_clk on the east edge, irq on TopMetal2 and no
# Metal4 obstruction
check-abstract-fault:
	@mkdir -p $(CI_DIR)/faults
	tclsh tests/faults/abstract_bad.tcl $(VIEWS_DIR)/$(DESIGN).lef $(CI_DIR)/faults/abstract_bad.lef
	CHECK_LEFS=$(TECH_LEF_FILE) CHECK_ABSTRACT=$(CI_DIR)/faults/abstract_bad.lef \
	MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  openroad -exit -no_init scripts/check_placed.tcl > $(CI_DIR)/faults/check_abstract.log 2>&1; \
	test $$? -eq 1
	grep -q 'FAULT  pin core_clk on the east edge, west expected' $(CI_DIR)/faults/check_abstract.log
	grep -q 'FAULT  pin irq on TopMetal2' $(CI_DIR)/faults/check_abstract.log
	grep -q 'FAULT  abstract: Metal4 obstruction leaves' $(CI_DIR)/faults/check_abstract.log
	grep -q 'FAULT  abstract: 1 shapes on TopMetal2' $(CI_DIR)/faults/check_abstract.log
	@echo "check_placed: damaged abstract rejected"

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
	WORST_LEFS='$(CHECK_LEFS)' WORST_LIBS='$(FAST_LIBS)' WORST_DEF=$(ROUTED_DEF) \
	WORST_SPEF=$(FAST_SPEF) WORST_SDC=$(SHIFT_SDC) WORST_FROM='scan_input*' \
	WORST_MODE=shift WORST_CORNER=fast WORST_CHECK=hold \
	  openroad -exit -no_init scripts/worst_paths.tcl > $(CI_DIR)/faults/worst_paths_from.log 2>&1; \
	test $$? -eq 1 && grep -q '^FAIL no port matches scan_input\*' $(CI_DIR)/faults/worst_paths_from.log
	@echo "worst paths: ports that match nothing rejected"

# The overflow map rejects a damaged congestion report, and the final
# report with one more edge than the log counts.
overflow-map-faults: routed-def
	@mkdir -p $(CI_DIR)/faults
	python3 scripts/overflow_map.py --report tests/cases/overflow_bad.rpt --def $(ROUTED_DEF) \
	  --log $(ROUTE_LOG) --lef $(CHECK_LEFS) > $(CI_DIR)/faults/overflow_box.log 2>&1; \
	test $$? -eq 1 && grep -q '^FAIL unreadable bbox' $(CI_DIR)/faults/overflow_box.log
	@echo "overflow map: damaged report rejected"
	cat $(wildcard $(REPORT_DIR)/congestion.rpt) tests/cases/overflow_extra.rpt > $(CI_DIR)/faults/congestion_extra.rpt
	python3 scripts/overflow_map.py --report $(CI_DIR)/faults/congestion_extra.rpt --def $(ROUTED_DEF) \
	  --log $(ROUTE_LOG) --lef $(CHECK_LEFS) > $(CI_DIR)/faults/overflow_count.log 2>&1; \
	test $$? -eq 1 && grep -q '^FAIL .* overflowed edges and' $(CI_DIR)/faults/overflow_count.log
	@echo "overflow map: report with an edge the log does not count rejected"
