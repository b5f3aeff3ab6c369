# ---------------------------------------------------------------
# cases.mk  Model self-test and regeneration of the test cases
# ---------------------------------------------------------------

.PHONY: cases-check cases-check-fault model-selftest model-selftest-fault

CASES_DIR := build/cases

# ================================================================
# Model self-test
# ================================================================
# The hand-calculated checks run at the block's and the derivative's
# tone counts, and each run's failures and verdict are shown.

# Self-test $(1) at $(2) tones into log $(3), leaving its exit status in
# status. A log without a verdict counts as a failure to run (status 2).
define model_selftest
python3 $(1) --tones $(2) > $(3) 2>&1; \
status=$$?; \
grep -E '^FAIL|checks (passed|failed)|Error' $(3); \
grep -q -E 'checks (passed|failed) at $(2) tones$$' $(3) || { tail -5 $(3); status=2; }
endef

model-selftest:
	@mkdir -p $(CASES_DIR)
	$(call model_selftest,model/selftest.py,3,$(CASES_DIR)/selftest_t3.log); exit $$status
	$(call model_selftest,model/selftest.py,4,$(CASES_DIR)/selftest_t4.log); exit $$status

# ================================================================
# Regeneration
# ================================================================
# Every folder under tests/cases is written again by the committed
# generator, at the tone count of its suffix, and must equal the
# committed folder byte for byte.
cases-check: model-selftest
	python3 scripts/cases_check.py --committed tests/cases --out $(CASES_DIR)

# ================================================================
# Faults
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

# A copy of the model whose tone corrections reuse the aiding word of
# tone j mod 3, as a three-entry table would. The self-test must pass it
# at three tones and name the correction at four.
SELFTEST_FAULT_DIR := $(CASES_DIR)/selftest_fault

model-selftest-fault:
	rm -rf $(SELFTEST_FAULT_DIR)
	mkdir -p $(SELFTEST_FAULT_DIR)
	cp model/*.py $(SELFTEST_FAULT_DIR)/
	sed -i 's/correction \* tone_aid\[j\], 24, 32/correction * tone_aid[j % 3], 24, 32/' $(SELFTEST_FAULT_DIR)/ttr_model.py
	! cmp -s model/ttr_model.py $(SELFTEST_FAULT_DIR)/ttr_model.py
	$(call model_selftest,$(SELFTEST_FAULT_DIR)/selftest.py,3,$(SELFTEST_FAULT_DIR)/selftest_t3.log); exit $$status
	$(call model_selftest,$(SELFTEST_FAULT_DIR)/selftest.py,4,$(SELFTEST_FAULT_DIR)/selftest_t4.log); \
	if [ $$status -eq 1 ] && grep -q '^FAIL loop update 1 correction ' $(SELFTEST_FAULT_DIR)/selftest_t4.log; then \
	  echo "$@: the wrong correction of tone 3 was named, as it must"; \
	else \
	  echo "$@: the self-test did not name the correction of tone 3"; exit 1; \
	fi
