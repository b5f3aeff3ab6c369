# ---------------------------------------------------------------
# eco.mk  Logic change on the block's routed layout
# ---------------------------------------------------------------

# Revision 2's RTL and test changes are patches in eco/, applied here
# to a copy, and the level ttr_monitor_eco (eco/level.mk) runs the
# block's flow on the copy. eco/README.rst says which scripts of the
# earlier metal-only change stand outside the build.
ECO_DIR        := build/eco
ECO_SOURCE_DIR := $(ECO_DIR)/src
ECO_PATCHES    := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source

# ================================================================
# Patched copy
# ================================================================
# The copy holds the RTL, the benches that read the ID register and a
# design description whose paths point into it. The test cases stay in
# tests/cases, since the bench opens them from the project's root.
# The copy is made beside the old one and replaces it only when it
# differs, so that runs reading the old one are not disturbed.
eco-source:
	test -n "$(ECO_PATCHES)" || { echo "eco-source: no patch in eco/, so no change is pending"; exit 1; }
	rm -rf $(ECO_SOURCE_DIR).new
	mkdir -p $(ECO_SOURCE_DIR).new
	cp -r rtl tb $(ECO_SOURCE_DIR).new/
	mkdir -p $(ECO_SOURCE_DIR).new/tests
	cp -r tests/reset $(ECO_SOURCE_DIR).new/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SOURCE_DIR).new < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py design.json $(ECO_SOURCE_DIR) > $(ECO_SOURCE_DIR).new/design.json
	if diff -r -q $(ECO_SOURCE_DIR) $(ECO_SOURCE_DIR).new > /dev/null 2>&1; then \
	  rm -rf $(ECO_SOURCE_DIR).new; \
	else \
	  rm -rf $(ECO_SOURCE_DIR) && mv $(ECO_SOURCE_DIR).new $(ECO_SOURCE_DIR); \
	fi

