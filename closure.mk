# ---------------------------------------------------------------
# closure.mk  Timing closure reports of a level
# ---------------------------------------------------------------

.PHONY: endpoint-classes sram-advance sram-advance-fault

# ================================================================
# Setup endpoints by unit
# ================================================================
# Every setup endpoint of a stage's database under ENDPOINT_BELOW ns of
# slack at the slow corner, with the placement's wire estimate, sorted
# by unit, start and logic depth. Before the tree the clocks are ideal.
ENDPOINT_STAGE ?= 4_cts
ENDPOINT_BELOW ?= 0.0
ENDPOINT_SDC   ?= $(FUNC_SDC)
ENDPOINT_LOG   ?= $(CI_DIR)/endpoints_$(ENDPOINT_STAGE)

endpoint-classes:
	@mkdir -p $(CI_DIR)
	ENDPOINT_LIBS='$(CHECK_LIBS)' ENDPOINT_ODB=$(RESULTS_DIR)/$(ENDPOINT_STAGE).odb ENDPOINT_SDC=$(ENDPOINT_SDC) \
	ENDPOINT_RC=$(IHP_PLATFORM_DIR)/setRC.tcl ENDPOINT_SLACK_BELOW=$(ENDPOINT_BELOW) \
	ENDPOINT_PROPAGATED=$(if $(filter 1_% 2_% 3_%,$(ENDPOINT_STAGE)),0,1) ENDPOINT_REPORT=$(ENDPOINT_LOG).rpt \
	  $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) scripts/endpoint_classes.tcl > $(ENDPOINT_LOG).log 2>&1
	grep -E '^(worst slack|tns|FAIL)' $(ENDPOINT_LOG).log
	python3 scripts/endpoint_classes.py $(ENDPOINT_LOG).rpt --below $(ENDPOINT_BELOW) \
	  --title '$(DESIGN) $(ENDPOINT_STAGE)' | tee $(ENDPOINT_LOG).txt

# ================================================================
# SRAM clock advance
# ================================================================
# The lead of each SRAM clock pin on the registers, with the worst read
# and write setup and input hold slacks that bound it, on the routed
# layout with the sign-off command's extraction of each corner.
ADVANCE_ENV = ADVANCE_LEFS='$(CHECK_LEFS)' ADVANCE_DEF=$(ROUTED_DEF) ADVANCE_SDC=$(FUNC_SDC)

sram-advance: routed-def
	$(ADVANCE_ENV) ADVANCE_CORNER=slow ADVANCE_LIBS='$(CHECK_LIBS)' ADVANCE_SPEF=$(SLOW_SPEF) \
	  openroad -exit -no_init scripts/sram_advance.tcl > $(CI_DIR)/sram_advance_slow.log 2>&1; \
	status=$$?; \
	$(ADVANCE_ENV) ADVANCE_CORNER=fast ADVANCE_LIBS='$(FAST_LIBS)' ADVANCE_SPEF=$(FAST_SPEF) \
	  openroad -exit -no_init scripts/sram_advance.tcl > $(CI_DIR)/sram_advance_fast.log 2>&1 || status=1; \
	grep -h -E '^(advance|PIN|SUMMARY|FAIL)' $(CI_DIR)/sram_advance_slow.log $(CI_DIR)/sram_advance_fast.log; \
	exit $$status

# A layout with one SRAM clock pin taken off its net must be rejected,
# since only seven of the eight pins can then be measured.
sram-advance-fault: routed-def
	@mkdir -p $(CI_DIR)/faults
	sed 's/( u_surv1\.u_ram B_CLK )//' $(ROUTED_DEF) > $(CI_DIR)/faults/6_final_open_clock.def
	! cmp -s $(ROUTED_DEF) $(CI_DIR)/faults/6_final_open_clock.def
	$(ADVANCE_ENV) ADVANCE_DEF=$(CI_DIR)/faults/6_final_open_clock.def ADVANCE_CORNER=slow ADVANCE_LIBS='$(CHECK_LIBS)' \
	ADVANCE_SPEF=$(SLOW_SPEF) openroad -exit -no_init scripts/sram_advance.tcl > $(CI_DIR)/faults/sram_advance.log 2>&1; \
	status=$$?; \
	grep -h -E '^(SUMMARY|FAIL)' $(CI_DIR)/faults/sram_advance.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL 7 SRAM clock pins measured' $(CI_DIR)/faults/sram_advance.log; then \
	  echo "sram-advance-fault: the layout with an open SRAM clock pin was rejected, as it must"; \
	else \
	  echo "sram-advance-fault: the layout with an open SRAM clock pin was not rejected"; exit 1; \
	fi
