# ---------------------------------------------------------------
# eco.mk  Release 1.2, an ECO on release 1.1's routed layout
# ---------------------------------------------------------------

# The frozen RTL, bench and flow stay as released. The RTL and test
# changes are patches in eco/, applied here to a copy, and the ECO works
# on the routed database that the frozen flow rebuilds.
ECO_DIR        := build/eco
ECO_SOURCE_DIR := $(ECO_DIR)/src
ECO_SYNTH_DIR  := $(ECO_DIR)/synth
ECO_PATCHES    := eco/rtl.patch $(wildcard eco/test.patch)
ECO_RTL_FILES  := $(addprefix $(ECO_SOURCE_DIR)/,$(RTL_FILES))
ECO_NETLIST    := $(ECO_SYNTH_DIR)/$(DESIGN).v

.PHONY: eco-source eco-synth eco-netlist

# ================================================================
# Patched copy
# ================================================================
# The copy holds the RTL, the bench and a design description whose
# paths point into it. The test cases stay in tests/cases, since the
# bench opens them from the project's root.
# The copy is made beside the old one and replaces it only when it
# differs, so that runs reading the old one are not disturbed.
eco-source:
	rm -rf $(ECO_SOURCE_DIR).new
	mkdir -p $(ECO_SOURCE_DIR).new
	cp -r rtl tb $(ECO_SOURCE_DIR).new/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SOURCE_DIR).new < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py design.json $(ECO_SOURCE_DIR) > $(ECO_SOURCE_DIR).new/design.json
	if diff -r -q $(ECO_SOURCE_DIR) $(ECO_SOURCE_DIR).new > /dev/null 2>&1; then \
	  rm -rf $(ECO_SOURCE_DIR).new; \
	else \
	  rm -rf $(ECO_SOURCE_DIR) && mv $(ECO_SOURCE_DIR).new $(ECO_SOURCE_DIR); \
	fi

# ================================================================
# Synthesis of the patched copy
# ================================================================
# The frozen synthesis script and settings, on the patched RTL
eco-synth: eco-source
	$(MAKE) --no-print-directory eco-netlist

# The copy as it stands, which a planted fault may have changed
eco-netlist:
	$(call stage,eco-synth,$(ECO_RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT_FILE) $(FLOW_SETTINGS),$(ECO_NETLIST),\
	  mkdir -p $(ECO_SYNTH_DIR) && \
	  $(call synth_command,$(ECO_NETLIST),$(ECO_SYNTH_DIR)/$(DESIGN).rpt) > $(ECO_SYNTH_DIR)/synth.log 2>&1,)

eco-netlist: RTL_FILES = $(ECO_RTL_FILES)
include eco/structure.mk
include eco/layout.mk

# The ECO starts from the patched copy's netlist and release 1.1's
# routed layout. The layout is made by a make of its own, because the
# ECO's stages set their own stamp folder for their prerequisites too.
.PHONY: eco-start

eco-cone: eco-synth
eco-route: eco-start

eco-start:
	$(MAKE) --no-print-directory final

# ================================================================
# Views, picture and hand-off package of release 1.2
# ================================================================
ECO_VIEWS_DIR  = $(abspath $(ECO_DIR))/views
ECO_CHECK_DIR  = $(ECO_DIR)/ci
ECO_SIM_DIR    = $(ECO_DIR)/sim
ECO_FINAL_DEF  = $(ECO_RESULTS_DIR)/6_final.def
ECO_SIGNOFF_OUT ?= build/signoff/ttr_monitor_eco

# Every check of the routed ECO takes the ECO's results, views, bench
# and folders in place of the block's.
ECO_LEVEL = RESULTS_DIR=$(ECO_RESULTS_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) CI_DIR=$(ECO_CHECK_DIR) \
            SIM_DIR=$(ECO_SIM_DIR) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) RTL_FILES='$(ECO_RTL_FILES)' \
            BENCH_FILES='$(addprefix $(ECO_SOURCE_DIR)/,$(BENCH_FILES))' \
            REPORT_DIR=$(abspath $(ECO_FLOW_DIR))/reports/$(PLATFORM)/$(DESIGN)/$(ECO_VARIANT) \
            LOG_DIR=$(abspath $(ECO_FLOW_DIR))/logs/$(PLATFORM)/$(DESIGN)/$(ECO_VARIANT)

ECO_HANDOFF_DIR      ?= build/handoff
ECO_SIGNOFF_RECORD   ?= runs/20_release.rst
ECO_SIGNOFF_EXCERPT  ?= runs/20_signoff_excerpt.txt

.PHONY: eco-views eco-picture eco-handoff

eco-views: eco-layout
	$(MAKE) --no-print-directory view-files $(ECO_LEVEL) STAMP_DIR=$(ECO_STAMP_DIR) VIEWS_AFTER=$(ECO_STAMP_DIR)/eco-final

eco-picture: eco-layout
	$(MAKE) --no-print-directory picture RESULTS_DIR=$(ECO_RESULTS_DIR) FLOW_ABS=$(abspath $(ECO_FLOW_DIR)) \
	  PICTURE=runs/ttr_monitor_layout.png PICTURE_MARKS=$(ECO_LAYOUT_DIR)/spares.csv

eco-handoff: eco-views
	$(MAKE) --no-print-directory handoff-sim $(ECO_LEVEL)
	$(MAKE) --no-print-directory handoff-package $(ECO_LEVEL) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	  SIGNOFF_RECORD=$(ECO_SIGNOFF_RECORD) SIGNOFF_EXCERPT=$(ECO_SIGNOFF_EXCERPT) \
	  HANDOFF_EXTRA=$(ECO_LAYOUT_DIR)/spares.csv HANDOFF_SIM_TARGET=handoff

# ================================================================
# Own checks of release 1.2
# ================================================================
# The block's own checks on the ECO's layout, with the spares required
# where a check counts them, and the ECO's own proofs. The placed-layout
# check reads the final layout, since the ECO has no placed stage, and
# takes the starting utilization from release 1.1's netlist, which the
# outline was derived from.
.PHONY: eco-own-checks eco-check-placed eco-own-check-faults

eco-check-placed:
	$(MAKE) --no-print-directory routed-def $(ECO_LEVEL)
	$(CHECK_ENV) EXPECT_SPARES=1 CHECK_DEF=$(ECO_CHECK_DIR)/6_final.def CHECK_SDC=$(FUNC_SDC) \
	  openroad -exit -no_init scripts/check_placed.tcl > $(ECO_CHECK_DIR)/check_placed.log 2>&1; \
	status=$$?; \
	grep -E '^(ok|MISS|FAULT|check_placed|Error)' $(ECO_CHECK_DIR)/check_placed.log; \
	exit $$status

eco-own-checks:
	$(MAKE) --no-print-directory eco-endpoints
	$(MAKE) --no-print-directory insertion-delay $(ECO_LEVEL)
	$(MAKE) --no-print-directory eco-equivalence-routed
	$(MAKE) --no-print-directory eco-equivalence-function
	$(MAKE) --no-print-directory reset-structure
	$(MAKE) --no-print-directory reset-structure STRUCTURE_DEF=$(ECO_FINAL_DEF) STRUCTURE_DIR=$(ECO_CHECK_DIR)/structure
	$(MAKE) --no-print-directory reset-decisions
	$(MAKE) --no-print-directory eco-check-placed
	$(MAKE) --no-print-directory scan-shift $(ECO_LEVEL) EXPECT_SPARES=1 SCAN_NETLIST=$(ECO_RESULTS_DIR)/6_final.v
	$(MAKE) --no-print-directory reset-x $(ECO_LEVEL)
	$(MAKE) --no-print-directory bench-tones $(ECO_LEVEL)
	$(MAKE) --no-print-directory view-timing $(ECO_LEVEL)
	$(MAKE) --no-print-directory check-abstract $(ECO_LEVEL)
	$(MAKE) --no-print-directory worst-paths $(ECO_LEVEL)
	$(MAKE) --no-print-directory eco-paths
	$(MAKE) --no-print-directory eco-own-check-faults
	$(MAKE) --no-print-directory clock-gating $(ECO_LEVEL) EXPECT_SPARES=1

# Every timed path into the changed endpoints and out of the registers
# and ports whose nets took new loads, per mode and corner, on the
# sign-off command's own extraction of the ECO's layout
ECO_PATHS_DIR = $(ECO_CHECK_DIR)/paths
ECO_PATH_CORNERS = slow:$(ECO_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
                   fast:$(ECO_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef

.PHONY: eco-paths

eco-paths:
	@mkdir -p $(ECO_PATHS_DIR)
	for corner_spef in $(ECO_PATH_CORNERS); do \
	  corner=$${corner_spef%%:*}; spef=$${corner_spef#*:}; \
	  test -f $$spef || { echo "eco-paths: $$spef is missing: run the sign-off command first"; exit 1; }; \
	  libs=$$( [ $$corner = slow ] && echo '$(SLOW_LIB_FILES)' || echo '$(FAST_LIB_FILES)' ); \
	  for mode_sdc in func:$(FUNC_SDC) shift:$(SHIFT_SDC); do \
	    mode=$${mode_sdc%%:*}; \
	    TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_LIBS="$$libs" \
	    TIMING_ODB=$(ECO_RESULTS_DIR)/6_final.odb TIMING_SPEF=$$spef TIMING_SDC=$${mode_sdc#*:} \
	    TIMING_ENDPOINTS=$(ECO_ENDPOINTS) TIMING_LAUNCHES=$(ECO_LAYOUT_DIR)/launches.txt \
	    TIMING_REPORT=$(ECO_PATHS_DIR)/$$mode.$$corner.rpt \
	      $(OPENROAD_EXE) -exit -no_init -threads 4 eco/timing.tcl > $(ECO_PATHS_DIR)/$$mode.$$corner.log 2>&1 || exit 1; \
	  done; \
	done
	grep -H '^worst' $(ECO_PATHS_DIR)/*.rpt | tee $(ECO_PATHS_DIR)/summary.txt
	test $$(wc -l < $(ECO_PATHS_DIR)/summary.txt) -eq 8
	! grep -q -E ' untimed$$| -[0-9.]+$$' $(ECO_PATHS_DIR)/*.rpt

# Each of the ECO's own proofs and checks rejects its known bad input.
eco-own-check-faults:
	$(MAKE) --no-print-directory reset-structure-fault
	$(MAKE) --no-print-directory reset-decisions-fault
	$(MAKE) --no-print-directory eco-equivalence-routed-fault
	$(MAKE) --no-print-directory eco-equivalence-function-fault
	$(MAKE) --no-print-directory scan-shift-fault $(ECO_LEVEL) SCAN_NETLIST=$(ECO_RESULTS_DIR)/6_final.v
	$(MAKE) --no-print-directory worst-paths-faults $(ECO_LEVEL)
