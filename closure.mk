# ---------------------------------------------------------------
# closure.mk  Timing closure reports of a level
# ---------------------------------------------------------------

.PHONY: endpoint-classes sram-advance

# ================================================================
# Setup endpoints by unit
# ================================================================
# Every setup endpoint of a stage's database under ENDPOINT_BELOW ns of
# slack at the slow corner, with the placement's wire estimate, sorted
# by unit, start and logic depth. Before the tree the clocks are ideal.
ENDPOINT_STAGE ?= 4_cts
ENDPOINT_BELOW ?= 0.0
ENDPOINT_LOG    = $(CI_DIR)/endpoints_$(ENDPOINT_STAGE)

endpoint-classes:
	@mkdir -p $(CI_DIR)
	ENDPOINT_LIBS='$(CHECK_LIBS)' ENDPOINT_ODB=$(RESULTS_DIR)/$(ENDPOINT_STAGE).odb ENDPOINT_SDC=$(FUNC_SDC) \
	ENDPOINT_RC=$(IHP_PLATFORM_DIR)/setRC.tcl ENDPOINT_SLACK_BELOW=$(ENDPOINT_BELOW) \
	ENDPOINT_PROPAGATED=$(if $(filter 1_% 2_% 3_%,$(ENDPOINT_STAGE)),0,1) ENDPOINT_REPORT=$(ENDPOINT_LOG).rpt \
	  $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) scripts/endpoint_classes.tcl > $(ENDPOINT_LOG).log 2>&1
	grep -E '^(worst slack|tns|FAIL)' $(ENDPOINT_LOG).log
	python3 scripts/endpoint_classes.py $(ENDPOINT_LOG).rpt --below $(ENDPOINT_BELOW) \
	  --title '$(DESIGN) $(ENDPOINT_STAGE)' | tee $(ENDPOINT_LOG).txt
