# ---------------------------------------------------------------
# cases.mk  Regeneration check of the committed test cases
# ---------------------------------------------------------------

.PHONY: cases-check cases-check-fault

CASES_DIR := build/cases

# ================================================================
# Regeneration
# ================================================================
# Every folder under tests/cases is written again by the committed
# generator, at the tone count of its suffix, and must equal the
# committed folder byte for byte.
cases-check:
	python3 scripts/cases_check.py --committed tests/cases --out $(CASES_DIR)

# ================================================================
# Fault
# ================================================================
# A copy of a committed folder with one byte of one sample changed, and
# a folder that names no case of the generator. The check must name
# both.
CASES_FAULT_DIR := $(CASES_DIR)/fault
CASES_FAULT_FILE := handoff_t4/samples.hex

cases-check-fault:
	rm -rf $(CASES_FAULT_DIR)
	mkdir -p $(CASES_FAULT_DIR)/committed/beacon_t4
	cp -r tests/cases/$(dir $(CASES_FAULT_FILE)) $(CASES_FAULT_DIR)/committed/
	cp tests/cases/$(dir $(CASES_FAULT_FILE))meta.hex $(CASES_FAULT_DIR)/committed/beacon_t4/
	sed -i -E '101s/^0/1/;t;101s/^./0/' $(CASES_FAULT_DIR)/committed/$(CASES_FAULT_FILE)
	test $$(cmp -l tests/cases/$(CASES_FAULT_FILE) $(CASES_FAULT_DIR)/committed/$(CASES_FAULT_FILE) | wc -l) -eq 1
	python3 scripts/cases_check.py --committed $(CASES_FAULT_DIR)/committed --out $(CASES_FAULT_DIR)/generated \
	  > $(CASES_FAULT_DIR)/check.log 2>&1; \
	status=$$?; cat $(CASES_FAULT_DIR)/check.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL $(subst /,: ,$(CASES_FAULT_FILE)) differs, line 101:' $(CASES_FAULT_DIR)/check.log \
	  && grep -q '^FAIL beacon_t4: cannot be regenerated' $(CASES_FAULT_DIR)/check.log; then \
	  echo "$@: the changed byte and the unknown case were named, as they must"; \
	else \
	  echo "$@: the check did not name the changed byte and the unknown case"; exit 1; \
	fi
