# ---------------------------------------------------------------
# endpoints.mk  Endpoints that the revision 2 patch changes
# ---------------------------------------------------------------

# The two synthesized netlists are compared with registers paired by
# name. The comparison must end not equivalent (exit 1), and each point
# that differs must stand in eco/changed_endpoints.txt, and the reverse.
ENDPOINTS_DIR  = $(realpath build)/eco/endpoints
ENDPOINTS_LIST ?= eco/changed_endpoints.txt

.PHONY: eco-endpoints

# Run at LEVEL=ttr_monitor_eco, against the block's netlist.
eco-endpoints: synth
	rm -rf $(ENDPOINTS_DIR)
	mkdir -p $(ENDPOINTS_DIR)/in
	cp build/flow/results/$(PLATFORM)/$(DESIGN)/base/1_2_yosys.v $(ENDPOINTS_DIR)/in/release.v
	cp $(RESULTS_DIR)/1_2_yosys.v $(ENDPOINTS_DIR)/in/patched.v
	cp tools/equivalence/endpoints.yaml $(ENDPOINTS_DIR)/job.yaml
	echo "liberty_files: [$(subst $(equivalence_space),$(equivalence_comma)$(equivalence_space),$(strip $(EQUIVALENCE_LIBS)))]" >> $(ENDPOINTS_DIR)/job.yaml
	echo "threads: $(EQUIVALENCE_THREADS)" >> $(ENDPOINTS_DIR)/job.yaml
	cd $(ENDPOINTS_DIR) && eqcheck --config job.yaml > run.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "eco-endpoints: comparison ended with exit $$status, not 1"; tail -5 run.log; exit 1; fi
	sed -n 's/.*Found difference for PO: \(.*\):\(data\|input\) (index.*/\1/p' $(ENDPOINTS_DIR)/run.log | sort -u > $(ENDPOINTS_DIR)/found.txt
	grep -v '^#' $(ENDPOINTS_LIST) | awk 'NF {print $$1}' | sort -u > $(ENDPOINTS_DIR)/listed.txt
	@if diff $(ENDPOINTS_DIR)/listed.txt $(ENDPOINTS_DIR)/found.txt; then \
	  echo "eco-endpoints: $$(wc -l < $(ENDPOINTS_DIR)/found.txt) changed endpoints, as listed"; \
	else \
	  echo "eco-endpoints: the listed endpoints differ from the comparison's (< listed, > found)"; exit 1; \
	fi
