# ---------------------------------------------------------------
# Makefile  Build of ttr_monitor from RTL to hand-off views
# ---------------------------------------------------------------

# ================================================================
# Level
# ================================================================
# LEVEL=ttr_monitor_t4 builds and checks the four-tone derivative, with
# the settings of t4/level.mk, LEVEL=ttr_monitor_f160 the 160 MHz
# speed grade, with those of f160/level.mk, and LEVEL=ttr_monitor_eco
# revision 2 of the block, with the settings of eco/level.mk, each in
# build folders of its own.
LEVEL ?= ttr_monitor
ifeq ($(LEVEL),ttr_monitor_t4)
include t4/level.mk
else ifeq ($(LEVEL),ttr_monitor_f160)
include f160/level.mk
else ifeq ($(LEVEL),ttr_monitor_eco)
include eco/level.mk
else ifneq ($(LEVEL),ttr_monitor)
$(error LEVEL is ttr_monitor, ttr_monitor_t4, ttr_monitor_f160 or ttr_monitor_eco, not $(LEVEL))
endif

DESIGN         ?= ttr_monitor
FLOW_CONFIG    ?= flow/config.mk
FLOW_DIR       ?= build/flow
RTL_FILES      ?= $(sort $(wildcard rtl/*.v))
# Folder in which the RTL's rtl/ stands, where a fault's patch applies
RTL_PATCH_ROOT ?= .
SIGNOFF_CONFIG ?= signoff/ttr_monitor.toml
BUILD_SUFFIX   ?=
NUM_CORES      ?= 6

SIGNOFF_SDC_DIR ?= /opt/signoff
PYTHON_EXE      ?= python3

include $(FLOW_CONFIG)
export FLOW_DIR FUNC_SDC
include tools/flow.mk

# The flow places spare-cell groups, so the scan, placed-layout and
# gating checks require them.
export EXPECT_SPARES = 1

# ================================================================
# Folders
# ================================================================
FLOW_ABS      := $(abspath $(FLOW_DIR))
STAMP_DIR     := $(FLOW_ABS)/stamps
SYNTH_DIR     := $(FLOW_ABS)/synth
VIEWS_DIR     := $(FLOW_ABS)/views
RESULTS_DIR   := $(FLOW_ABS)/results/$(PLATFORM)/$(DESIGN)/base
LOG_DIR       := $(FLOW_ABS)/logs/$(PLATFORM)/$(DESIGN)/base
PICTURE       ?= runs/$(DESIGN)_layout.png
PICTURE_STAGE ?= 6_final
PICTURE_MARKS ?= $(FLOW_ABS)/reports/$(PLATFORM)/$(DESIGN)/base/spares.csv

LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_ABS) \
         NUM_CORES=$(NUM_CORES) $(LAYOUT_ARGS)

# ================================================================
# Content stamps
# ================================================================
# A stage runs again only when the hash of its inputs differs from the
# one stored after its last good run, or its result is missing. The
# hash covers the previous stage's stamp, the files named and the tool
# versions, so a build folder brought back from elsewhere is reused.
#   $(1) stage  $(2) input files  $(3) result  $(4) commands
#   $(5) stamp of the stage before
define stage
@mkdir -p $(STAMP_DIR)
@hash=$$( { cat $(5) /dev/null; for f in $(2); do sha256sum < $$f; done; $(TOOL_VERSIONS); } 2>&1 | sha256sum | cut -c1-64 ); \
if [ -f "$(strip $(3))" ] && [ "$$hash" = "$$(cat $(STAMP_DIR)/$(1) 2>/dev/null)" ]; then \
  echo "$(1): up to date"; \
else \
  echo "$(1): running"; rm -f $(STAMP_DIR)/$(1); \
  ( $(4) ) && echo $$hash > $(STAMP_DIR)/$(1); \
fi; \
test -f $(STAMP_DIR)/$(1)
endef

FLOW_SETTINGS = flow/config.mk tools/flow.mk $(LEVEL_SETTINGS)

# ================================================================
# Stages
# ================================================================
.PHONY: all synth floorplan place cts route final views view-files handoff handoff-package picture clean power-sources signoff own-checks own-check-faults

all: final views picture

# Revision 2's RTL and own benches are the patched copy.
ifeq ($(LEVEL),ttr_monitor_eco)
synth handoff-sim reset-x reset-x-fault: eco-source
endif

synth:
	$(call stage,synth,$(RTL_FILES) $(FUNC_SDC) $(LAYOUT_SDC) $(SYNTH_SCRIPT_FILE) $(FLOW_SETTINGS),$(RESULTS_DIR)/1_synth.odb,\
	  mkdir -p $(SYNTH_DIR) $(RESULTS_DIR) $(LOG_DIR) && \
	  $(call synth_command,$(SYNTH_DIR)/$(DESIGN).v,$(SYNTH_DIR)/$(DESIGN).rpt) > $(SYNTH_DIR)/synth.log 2>&1 && \
	  cp $(SYNTH_DIR)/$(DESIGN).v $(RESULTS_DIR)/1_2_yosys.v && \
	  grep -v -E 'set_case_analysis.*(scan_en|test_mode)|set_false_path -hold +-from \[get_ports scan_in\*\]' $(FUNC_SDC) \
	    > $(FLOW_ABS)/flow.sdc && \
	  cat $(LAYOUT_SDC) >> $(FLOW_ABS)/flow.sdc && \
	  cp $(FLOW_ABS)/flow.sdc $(RESULTS_DIR)/1_2_yosys.sdc && \
	  $(LAYOUT) do-1_synth,)

floorplan: synth
	$(call stage,floorplan,flow/floorplan.tcl flow/scan_swap.tcl flow/tracks.tcl flow/route_layers.tcl flow/macros.tcl flow/pdn.tcl $(FLOW_SETTINGS),\
	  $(RESULTS_DIR)/2_floorplan.odb,$(LAYOUT) do-floorplan,$(STAMP_DIR)/synth)

place: floorplan
	$(call stage,place,flow/pins.tcl flow/pin_shapes.tcl flow/scan_stitch.tcl flow/spares.tcl eco/spares.tcl eco/place.tcl $(FLOW_SETTINGS),\
	  $(RESULTS_DIR)/3_place.odb,$(LAYOUT) do-place,$(STAMP_DIR)/floorplan)

cts: place
	$(call stage,cts,flow/sram_clock.tcl flow/cts.tcl $(FUNC_SDC) $(FLOW_SETTINGS),\
	  $(RESULTS_DIR)/4_cts.odb,$(LAYOUT) do-cts,$(STAMP_DIR)/place)

route: cts
	$(call stage,route,flow/route_layers.tcl $(FLOW_SETTINGS),\
	  $(RESULTS_DIR)/5_route.odb,$(LAYOUT) do-route,$(STAMP_DIR)/cts)

final: route
	$(call stage,final,$(FLOW_SETTINGS),\
	  $(RESULTS_DIR)/6_final.gds,$(LAYOUT) do-finish && $(LAYOUT) do-gds,$(STAMP_DIR)/route)

# ================================================================
# Hand-off views
# ================================================================
# Each corner's Liberty comes from a session of its own, since with two
# corners loaded the fast view takes the slow clock-to-output. The
# abstract's footprint, without antenna figures, is compared with the
# chip's view (views/ttr_monitor.lef) at sign-off. Each
# mode's constraints are written again for each corner with every value
# resolved, because a port delay counted from the clock pin holds that
# corner's clock arrival.
VIEW_SDC       = $(VIEWS_DIR)/$(DESIGN).views.sdc
VIEW_MODE_SDCS = func:$(FUNC_SDC) shift:$(SHIFT_SDC) test:$(TEST_SDC)
VIEW_CORNERS   = slow fast
HANDOFF_SDCS   = $(foreach mode,func shift test,$(foreach corner,$(VIEW_CORNERS),$(DESIGN).$(mode).$(corner).sdc))

# VIEWS_AFTER is the stamp of the layout that the views are written from.
VIEWS_AFTER ?= $(STAMP_DIR)/final

views: final
	$(MAKE) --no-print-directory view-files

view-files:
	$(call stage,views,flow/views.tcl flow/handoff_sdc.tcl scripts/lef_footprint.py $(FUNC_SDC) $(SHIFT_SDC) $(TEST_SDC) $(FLOW_SETTINGS),$(VIEWS_DIR)/$(DESIGN).footprint.lef,\
	  mkdir -p $(VIEWS_DIR) && \
	  grep -v 'set_driving_cell' $(FUNC_SDC) > $(VIEW_SDC) && \
	  for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner VIEW_SDC=$(VIEW_SDC) VIEWS_DIR=$(VIEWS_DIR) RESULTS_DIR=$(RESULTS_DIR) \
	    DESIGN_NAME=$(DESIGN) \
	    $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) flow/views.tcl \
	      > $(VIEWS_DIR)/views_$$corner.log 2>&1 || exit 1; \
	    for mode_sdc in $(VIEW_MODE_SDCS); do \
	      mode=$${mode_sdc%%:*}; \
	      VIEW_CORNER=$$corner RESULTS_DIR=$(RESULTS_DIR) HANDOFF_SOURCE_SDC=$${mode_sdc#*:} \
	      HANDOFF_SDC=$(VIEWS_DIR)/$(DESIGN).$$mode.$$corner.sdc \
	      $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) flow/handoff_sdc.tcl \
	        > $(VIEWS_DIR)/handoff_sdc_$${mode}_$$corner.log 2>&1 || exit 1; \
	    done; \
	  done && \
	  cp $(RESULTS_DIR)/6_final.gds $(VIEWS_DIR)/$(DESIGN).gds && \
	  python3 scripts/lef_footprint.py $(VIEWS_DIR)/$(DESIGN).lef > $(VIEWS_DIR)/$(DESIGN).footprint.lef,$(VIEWS_AFTER))

# ================================================================
# Hand-off package
# ================================================================
# The views, the hand-off simulation of the netlist view, the record
# and sign-off excerpt of the signing run, the documents and a manifest
# of checksums. The signing run is named here.
HANDOFF_DIR     ?= build/handoff$(BUILD_SUFFIX)
HANDOFF_CASE    ?= handoff
HANDOFF_EXTRA   ?=
HANDOFF_SIM_TARGET ?= handoff-sim
SIGNOFF_RECORD  ?= runs/40_release.rst
SIGNOFF_EXCERPT ?= runs/40_signoff_excerpt.txt
HANDOFF_VIEWS    = $(DESIGN).gds $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN).v $(DESIGN).spef \
                   $(HANDOFF_SDCS)

# The spare groups' places go with the views.
handoff: views
	$(MAKE) --no-print-directory handoff-sim
	$(MAKE) --no-print-directory handoff-package HANDOFF_EXTRA='$(PICTURE_MARKS)'

handoff-package:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/views $(HANDOFF_DIR)/simulation/cases $(HANDOFF_DIR)/signoff
	cp $(addprefix $(VIEWS_DIR)/,$(HANDOFF_VIEWS)) $(HANDOFF_DIR)/views/
	$(if $(HANDOFF_EXTRA),cp $(HANDOFF_EXTRA) $(HANDOFF_DIR)/views/)
	cp $(HANDOFF_SIM_DIR)/handoff.log $(HANDOFF_SIM_DIR)/files.f $(HANDOFF_SIM_DIR)/command.txt $(HANDOFF_DIR)/simulation/
	cp -r tests/cases/$(HANDOFF_CASE) $(HANDOFF_DIR)/simulation/cases/
	grep -q '^BENCH PASS' $(HANDOFF_DIR)/simulation/handoff.log
	{ echo "Hand-off simulation of $(DESIGN), commit $$(git describe --always --dirty)"; \
	  echo; \
	  grep -h -E '^FIGURE cycles|checks passed|^BENCH' $(HANDOFF_DIR)/simulation/handoff.log; \
	  echo "netlist sha256 $$(sha256sum < $(HANDOFF_NETLIST) | cut -c1-64)"; \
	  echo; \
	  echo "The testbench ran its hand-off case on views/$(DESIGN).v with the kit's"; \
	  echo "cell and SRAM models. To run it again, check out the commit and run"; \
	  echo "'make $(HANDOFF_SIM_TARGET)' in the project's root, which writes $(HANDOFF_SIM_DIR)."; \
	  echo "The simulator's command is in command.txt, the files it read in"; \
	  echo "files.f, and cases/$(HANDOFF_CASE) holds the case that the bench reads."; \
	} > $(HANDOFF_DIR)/simulation/README.txt
	cp $(SIGNOFF_RECORD) $(SIGNOFF_EXCERPT) $(HANDOFF_DIR)/signoff/
	cp -r doc $(HANDOFF_DIR)/doc
	cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST.sha256 | LC_ALL=C sort | xargs sha256sum > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF_DIR)/MANIFEST.sha256) files in $(HANDOFF_DIR)"

# ================================================================
# Picture
# ================================================================
# The layout database is written as DEF first, because the open
# viewer can't read it. The viewer draws without a display, and can't
# select cells then, so the groups listed in PICTURE_MARKS (spare
# cells) are marked on the image afterwards.
picture:
	@mkdir -p $(dir $(PICTURE)) $(FLOW_ABS)/picture
	echo 'read_db $(RESULTS_DIR)/$(PICTURE_STAGE).odb' > $(FLOW_ABS)/picture/write_def.tcl
	echo 'write_def $(FLOW_ABS)/picture/$(PICTURE_STAGE).def' >> $(FLOW_ABS)/picture/write_def.tcl
	$(OPENROAD_EXE) -exit -no_init $(FLOW_ABS)/picture/write_def.tcl > $(FLOW_ABS)/picture/write_def.log 2>&1
	PICTURE_DEF=$(FLOW_ABS)/picture/$(PICTURE_STAGE).def PICTURE_PNG=$(abspath $(PICTURE)) \
	PICTURE_LEFS='$(TECH_LEF_FILE) $(STDCELL_LEF_FILE) $(SRAM_LEFS)' QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/picture.tcl > $(FLOW_ABS)/picture/picture.log 2>&1
	$(if $(PICTURE_MARKS),$(PYTHON_EXE) scripts/picture_marks.py --picture $(PICTURE) --spares $(PICTURE_MARKS) \
	  --die $(word 3,$(DIE_AREA)) $(word 4,$(DIE_AREA)) --out $(PICTURE))

# ================================================================
# IR feed points
# ================================================================
# The sign-off configuration feeds the grid only where the chip's
# TopMetal2 straps cross the block's TopMetal1 pins. The block and
# revision 2 share the file and may write it side by side, so it is
# replaced by a rename, and only when it differs.
power-sources: final
	@mkdir -p $(FLOW_ABS)/power
	echo 'read_db $(RESULTS_DIR)/6_final.odb' > $(FLOW_ABS)/power/write_def.tcl
	echo 'write_def $(FLOW_ABS)/power/6_final.def' >> $(FLOW_ABS)/power/write_def.tcl
	$(OPENROAD_EXE) -exit -no_init $(FLOW_ABS)/power/write_def.tcl > $(FLOW_ABS)/power/write_def.log 2>&1
	SOURCE_LEFS='$(TECH_LEF_FILE) $(STDCELL_LEF_FILE) $(SRAM_LEFS)' SOURCE_DEF=$(FLOW_ABS)/power/6_final.def \
	SOURCE_TOML=$(FLOW_ABS)/power/$(DESIGN).power.toml \
	  openroad -exit -no_init scripts/power_sources.tcl > $(FLOW_ABS)/power/power_sources.log 2>&1
	cmp -s $(FLOW_ABS)/power/$(DESIGN).power.toml signoff/$(DESIGN).power.toml || { \
	  cp $(FLOW_ABS)/power/$(DESIGN).power.toml signoff/.$(DESIGN).power.toml.$(LEVEL) && \
	  mv signoff/.$(DESIGN).power.toml.$(LEVEL) signoff/$(DESIGN).power.toml; }

# ================================================================
# Sign-off
# ================================================================
# Each level from a clean build to GDS with its views, the sign-off
# command on it, and the project's own checks. The levels are
# independent, and SIGNOFF_JOBS of them run side by side, each with
# SIGNOFF_THREADS flow threads and its output in
# build/signoff_logs/LEVEL.log. A level in RELEASED_LEVELS must rebuild
# its released final DEF exactly.
SIGNOFF_OUT     ?= build/signoff/$(DESIGN)
SIGNOFF_LEVELS  ?= ttr_monitor ttr_monitor_eco ttr_monitor_t4 ttr_monitor_f160
SIGNOFF_JOBS    ?= 2
SIGNOFF_THREADS ?= 4
SIGNOFF_LOGS    := build/signoff_logs
RELEASED_LEVELS := ttr_monitor ttr_monitor_eco ttr_monitor_t4 ttr_monitor_f160

# Final DEF md5 and release of each level in RELEASED_LEVELS, as run 40
# rebuilt them from a clean checkout
RELEASED_DEF_ttr_monitor      := 5040eb423a0808af65429cd177426c46 1.8
RELEASED_DEF_ttr_monitor_eco  := 52ecb5238da248456a0739264e069fc3 1.8
RELEASED_DEF_ttr_monitor_t4   := 8650a7a732c2633e39dd3aeeea5bc5d6 1.8
RELEASED_DEF_ttr_monitor_f160 := 1f854ad743a9886e1862f1a792ed28fa 1.8
RELEASED_DEF_MD5 = $(word 1,$(RELEASED_DEF_$(LEVEL)))
RELEASED_DEF_AT  = $(word 2,$(RELEASED_DEF_$(LEVEL)))

.PHONY: signoff-one signoff-level released-def

signoff:
	mkdir -p $(SIGNOFF_LOGS)
	printf '%s\n' $(SIGNOFF_LEVELS) | \
	  xargs -P $(SIGNOFF_JOBS) -I LEVEL_NAME sh -c \
	    '$(MAKE) --no-print-directory signoff-one LEVEL=LEVEL_NAME > $(SIGNOFF_LOGS)/LEVEL_NAME.log 2>&1'; \
	status=$$?; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "==== $$level"; \
	  grep -E '^SIGNOFF |^released-def|-fault: |^make.*Error' $(SIGNOFF_LOGS)/$$level.log; \
	done; \
	exit $$status

# One level's sign-off, own checks and released DEF, every part run
signoff-one:
	result=0; \
	$(MAKE) --no-print-directory signoff-level NUM_CORES=$(SIGNOFF_THREADS) || result=1; \
	case " $(RELEASED_LEVELS) " in \
	  *" $(LEVEL) "*) $(MAKE) --no-print-directory released-def || result=1;; \
	esac; \
	exit $$result

signoff-level: final views picture power-sources
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT); \
	status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

released-def:
	@test -n "$(RELEASED_DEF_MD5)" || { echo "released-def: $(LEVEL) has no released final DEF"; exit 1; }
	@md5=$$(md5sum < $(RESULTS_DIR)/6_final.def | cut -c1-32); \
	if [ "$$md5" = "$(RELEASED_DEF_MD5)" ]; then \
	  echo "released-def: final DEF md5 $$md5, release $(RELEASED_DEF_AT)'s"; \
	else \
	  echo "released-def: final DEF md5 $$md5 differs from release $(RELEASED_DEF_AT)'s $(RELEASED_DEF_MD5)"; exit 1; \
	fi

# Checks of one level only: the block's bench at four and five tones,
# and the derivative's copies and outline.
LEVEL_CHECKS       ?= bench-tones
LEVEL_CHECK_FAULTS ?=

# The gating report runs last, so that a free register without a
# reason stops no other check.
own-checks:
	$(MAKE) --no-print-directory insertion-delay
	$(MAKE) --no-print-directory equivalence-routed
	$(MAKE) --no-print-directory reset-structure
	$(MAKE) --no-print-directory reset-structure STRUCTURE_DEF=$(ROUTED_DEF) STRUCTURE_DIR=$(CI_DIR)/structure_routed
	$(MAKE) --no-print-directory reset-decisions
	$(MAKE) --no-print-directory check-placed
	$(MAKE) --no-print-directory scan-shift
	$(MAKE) --no-print-directory reset-x
	$(foreach check,$(LEVEL_CHECKS),$(MAKE) --no-print-directory $(check) &&) true
	$(MAKE) --no-print-directory view-timing
	$(MAKE) --no-print-directory check-abstract
	$(MAKE) --no-print-directory worst-paths
	$(MAKE) --no-print-directory scan-enable-window
	$(MAKE) --no-print-directory overflow-map
	$(MAKE) --no-print-directory power-window-sim
	$(MAKE) --no-print-directory power-windows
	$(MAKE) --no-print-directory own-check-faults
	$(MAKE) --no-print-directory clock-gating

# Each own check rejects its known bad input.
own-check-faults:
	$(MAKE) --no-print-directory script-faults
	$(MAKE) --no-print-directory reset-structure-fault
	$(MAKE) --no-print-directory reset-structure-hold-fault
	$(MAKE) --no-print-directory reset-decisions-fault
	$(MAKE) --no-print-directory scan-shift-fault
	$(MAKE) --no-print-directory reset-x-fault
	$(MAKE) --no-print-directory clock-gating-fault
	$(MAKE) --no-print-directory view-timing-fault
	$(MAKE) --no-print-directory check-abstract-fault
	$(MAKE) --no-print-directory worst-paths-faults
	$(MAKE) --no-print-directory scan-enable-window-fault
	$(MAKE) --no-print-directory overflow-map-faults
	$(MAKE) --no-print-directory power-windows-fault
	$(foreach check,$(LEVEL_CHECK_FAULTS),$(MAKE) --no-print-directory $(check) &&) true

# ================================================================
# Clean
# ================================================================
clean:
	rm -rf $(FLOW_ABS)

# ================================================================
# Landing checks and equivalence
# ================================================================
include ci.mk
include reset.mk
include eco.mk
include power.mk
include derivative.mk
include closure.mk
include cases.mk
include tools/equivalence/equivalence.mk
include tools/equivalence/power.mk
include tools/sim.mk
