# ---------------------------------------------------------------
# eco.mk  Logic change on the block's routed layout
# ---------------------------------------------------------------

# A change after hand-off is made as an ECO on the routed database that
# 'make final' builds (release 1.3's). The RTL and test changes are
# patches in eco/, applied here to a copy, and the scripts of eco/ copy
# the changed cones into the routed database. eco/README.rst gives the
# steps. No change is pending, so eco/ holds no patch.
ECO_DIR        := build/eco
ECO_SOURCE_DIR := $(ECO_DIR)/src
ECO_SYNTH_DIR  := $(ECO_DIR)/synth
ECO_PATCHES    := $(sort $(wildcard eco/*.patch))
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
	test -n "$(ECO_PATCHES)" || { echo "eco-source: no patch in eco/, so no change is pending"; exit 1; }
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
include eco/layout.mk

# The ECO starts from the patched copy's netlist and the block's
# routed layout. The layout is made by a make of its own, because the
# ECO's stages set their own stamp folder for their prerequisites too.
.PHONY: eco-start

eco-cone: eco-synth
eco-route: eco-start

eco-start:
	$(MAKE) --no-print-directory final
