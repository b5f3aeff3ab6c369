# ---------------------------------------------------------------
# sim.mk  Scan shift, reset, tone-count and hand-off simulations
# ---------------------------------------------------------------

SIM_DIR      := build/sim$(BUILD_SUFFIX)
BENCH_FILES  ?= tb/ttr_monitor_tb.sv tb/ttr_ahb_master.sv
SIM_THREADS  ?= 2
SIM_EXE      := poppy
SIM_COMMAND   = $(SIM_EXE) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -DFUNCTIONAL

# Own benches, tone count and case suffix of the level
RESET_X_BENCH ?= tests/reset/ttr_reset_x_tb.sv
SCAN_BENCH    ?= tests/scan/ttr_scan_shift_tb.sv
REPLAY_BENCH  ?= tests/trace/ttr_replay_tb.sv
TONES         ?= 3
CASE_SUFFIX   ?=
CORE_PERIOD   ?= 7.14
PERIOD_OPTION  = +period_ns=$(CORE_PERIOD)

KIT_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_SRAM_MODELS = $(foreach m,$(SRAM_MACROS),$(IHP_SRAM_DIR)/verilog/$(m).v) \
                  $(IHP_SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(IHP_SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: scan-shift scan-shift-fault reset-x reset-x-fault bench-tones handoff-sim
.PHONY: handoff-trace handoff-trace-fault power-loads info-tones-fault info-period-fault log-events log-events-fault
.PHONY: power-window-sim

# Run bench $(1) on file list $(2) with options $(3) into log $(4).
# The log is shown, and the run's exit status kept.
define sim_run
$(SIM_COMMAND) -f $(2) $(3) --top $(1) > $(4) 2>&1; \
status=$$?; cat $(4); exit $$status
endef

# Tone count of the level against the one in log $(1). An own bench
# reads the INFO register and prints "INFO tone count N". The
# testbench names its case's count, case $(2), and its runs fail where
# the design's tone count differs from the case's.
define info_tones
tones=$$(sed -n 's/^INFO tone count \([0-9][0-9]*\)$$/\1/p' $(1) | sort -u | paste -s -d ' '); \
echo "$(notdir $(1)): INFO tone count $${tones:-missing}, level $(TONES)"; \
test "$$tones" = "$(TONES)"
endef

# Core period $(2) of the level against the one in log $(1). An own
# bench prints "INFO core period T ns" with two decimals, and the
# testbench names core_clk's period with three in its run line. Each is
# compared at its bench's precision.
define info_period
period=$$(sed -n 's/^INFO core period \([0-9.][0-9.]*\) ns$$/\1/p' $(1) | sort -u | paste -s -d ' '); \
level=$$(printf '%.2f' '$(2)') || exit 1; \
echo "$(notdir $(1)): INFO core period $${period:-missing} ns, level $$level ns"; \
test "$$period" = "$$level"
endef

define bench_period
period=$$(sed -n 's/.* run [a-z_]*, case [A-Za-z0-9_]*, core_clk \([0-9.][0-9.]*\) ns, .*/\1/p' $(1) \
  | sort -u | paste -s -d ' '); \
level=$$(printf '%.3f' '$(2)') || exit 1; \
echo "$(notdir $(1)): core_clk $${period:-missing} ns, level $$level ns"; \
test "$$period" = "$$level"
endef

define case_tones
line=$$(grep -m1 -o -E 'case $(2): [0-9]+ samples, [0-9]+ tones' $(1)); \
echo "$(notdir $(1)): $${line:-no line of case $(2)}, level $(TONES) tones"; \
test "$${line##* samples, }" = "$(TONES) tones"
endef

# Inverse run for a deliberate bug: it passes only when bench $(1)
# fails with its own verdict $(5) in log $(4).
define sim_run_fault
$(SIM_COMMAND) -f $(2) $(3) --top $(1) > $(4) 2>&1; \
status=$$?; cat $(4); \
if [ $$status -ne 0 ] && grep -q '$(5)' $(4); then \
  echo "$@: the bench failed on the deliberate bug, as it must"; \
else \
  echo "$@: the bench did not fail on the deliberate bug"; exit 1; \
fi
endef

# ================================================================
# Scan shift on the routed netlist
# ================================================================
# Chain lengths are traced in the routed netlist on every run, so they
# always belong to the netlist named. The fault run keeps those lengths
# and shifts through a copy with one chain cut. Before that, the trace
# must reject a copy with an extra flop off the chains and pass over the
# spare beside it.
SCAN_NETLIST ?= $(RESULTS_DIR)/6_final.v
SCAN_SIM_DIR := $(SIM_DIR)/scan
SCAN_CUT     := $(SCAN_SIM_DIR)/fault/6_final_cut.v
SCAN_EXTRA   := $(SCAN_SIM_DIR)/fault/6_final_extra_flop.v
SCAN_OPTIONS  = +incdir+$(SCAN_SIM_DIR) -nospecify

define scan_chains
test -f $(SCAN_NETLIST) || { echo "$(SCAN_NETLIST) is missing: run the layout first"; exit 1; }
mkdir -p $(SCAN_SIM_DIR)/fault
tclsh tests/scan/scan_chains.tcl $(SCAN_NETLIST) $(SCAN_SIM_DIR)/ttr_scan_chains.svh
endef

scan-shift:
	$(scan_chains)
	printf '%s\n' $(SCAN_BENCH) $(SCAN_NETLIST) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) \
	  > $(SCAN_SIM_DIR)/files.f
	$(call sim_run,ttr_scan_shift_tb,$(SCAN_SIM_DIR)/files.f,$(SCAN_OPTIONS),$(SCAN_SIM_DIR)/scan_shift.log)
	@$(call info_tones,$(SCAN_SIM_DIR)/scan_shift.log)

scan-shift-fault:
	$(scan_chains)
	tclsh tests/faults/scan_extra_flop.tcl $(SCAN_NETLIST) $(SCAN_EXTRA)
	tclsh tests/scan/scan_chains.tcl $(SCAN_EXTRA) $(SCAN_SIM_DIR)/fault/extra_flop.svh \
	  > $(SCAN_SIM_DIR)/fault/scan_chains.log 2>&1; \
	test $$? -eq 1 && grep -q '^1 scan flops off the chains: u_extra_flop$$' $(SCAN_SIM_DIR)/fault/scan_chains.log
	@echo "scan chains: flop off the chains rejected, spare passed over"
	tclsh tests/faults/scan_cut.tcl $(SCAN_NETLIST) $(SCAN_CUT)
	printf '%s\n' $(SCAN_BENCH) $(SCAN_CUT) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) \
	  > $(SCAN_SIM_DIR)/fault/files.f
	$(call sim_run_fault,ttr_scan_shift_tb,$(SCAN_SIM_DIR)/fault/files.f,$(SCAN_OPTIONS),$(SCAN_SIM_DIR)/fault/scan_shift.log,SCAN SHIFT FAIL)

# ================================================================
# Reset from X on the RTL
# ================================================================
RESET_SIM_DIR := $(SIM_DIR)/reset
RESET_PATCH   := tests/faults/dec_valid_no_reset.patch

reset-x:
	@mkdir -p $(RESET_SIM_DIR)
	printf '%s\n' $(RESET_X_BENCH) $(RTL_FILES) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) \
	  > $(RESET_SIM_DIR)/files.f
	$(call sim_run,ttr_reset_x_tb,$(RESET_SIM_DIR)/files.f,$(PERIOD_OPTION),$(RESET_SIM_DIR)/reset_x.log)
	@$(call info_tones,$(RESET_SIM_DIR)/reset_x.log)
	@$(call info_period,$(RESET_SIM_DIR)/reset_x.log,$(CORE_PERIOD))

reset-x-fault:
	rm -rf $(RESET_SIM_DIR)/fault
	mkdir -p $(RESET_SIM_DIR)/fault
	cp --parents $(RTL_FILES) $(RESET_SIM_DIR)/fault/
	patch -p1 -d $(RESET_SIM_DIR)/fault/$(RTL_PATCH_ROOT) < $(RESET_PATCH)
	printf '%s\n' $(RESET_X_BENCH) $(addprefix $(RESET_SIM_DIR)/fault/,$(RTL_FILES)) \
	  $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) > $(RESET_SIM_DIR)/fault/files.f
	$(call sim_run_fault,ttr_reset_x_tb,$(RESET_SIM_DIR)/fault/files.f,$(PERIOD_OPTION),$(RESET_SIM_DIR)/fault/reset_x.log,RESET X FAIL)
	@$(call info_period,$(RESET_SIM_DIR)/fault/reset_x.log,$(CORE_PERIOD))

# The block's reset run held to four tones: the run passes, and the
# comparison of its INFO register with the level's count must fail.
TONES_FAULT_DIR := $(SIM_DIR)/faults/tones

info-tones-fault:
	rm -rf $(TONES_FAULT_DIR)
	mkdir -p $(TONES_FAULT_DIR)
	$(MAKE) --no-print-directory reset-x LEVEL=ttr_monitor TONES=4 SIM_DIR=$(TONES_FAULT_DIR) \
	  > $(TONES_FAULT_DIR)/make.log 2>&1; \
	status=$$?; \
	grep -E '^(RESET X|reset_x.log:)' $(TONES_FAULT_DIR)/make.log; \
	if [ $$status -ne 0 ] && grep -q '^RESET X PASS' $(TONES_FAULT_DIR)/make.log \
	   && grep -q '^reset_x.log: INFO tone count 3, level 4$$' $(TONES_FAULT_DIR)/make.log; then \
	  echo "$@: the block's three tones were rejected at a level of four, as they must"; \
	else \
	  echo "$@: the block's three tones were not rejected at a level of four"; exit 1; \
	fi

# The speed grade's reset run with core_clk at the block's 7.14 ns: the
# run passes, and the comparison of its period with the level's 6.25 ns
# must fail. So must the same log without its period line, and the
# testbench's hand-off run on the RTL at 7.14 ns.
PERIOD_FAULT_DIR := $(SIM_DIR)/faults/period

info-period-fault:
	rm -rf $(PERIOD_FAULT_DIR)
	mkdir -p $(PERIOD_FAULT_DIR)/handoff
	$(MAKE) --no-print-directory reset-x LEVEL=ttr_monitor_f160 PERIOD_OPTION=+period_ns=7.14 \
	  SIM_DIR=$(PERIOD_FAULT_DIR) > $(PERIOD_FAULT_DIR)/make.log 2>&1; \
	status=$$?; \
	grep -E '^(INFO core period|RESET X|reset_x.log:)' $(PERIOD_FAULT_DIR)/make.log; \
	if [ $$status -ne 0 ] && grep -q '^RESET X PASS' $(PERIOD_FAULT_DIR)/make.log \
	   && grep -q '^reset_x.log: INFO core period 7.14 ns, level 6.25 ns$$' $(PERIOD_FAULT_DIR)/make.log; then \
	  echo "$@: the reset run at 7.14 ns was rejected at a level of 6.25 ns, as it must"; \
	else \
	  echo "$@: the reset run at 7.14 ns was not rejected at a level of 6.25 ns"; exit 1; \
	fi
	grep -v '^INFO core period' $(PERIOD_FAULT_DIR)/reset/reset_x.log > $(PERIOD_FAULT_DIR)/no_period.log
	( $(call info_period,$(PERIOD_FAULT_DIR)/no_period.log,6.25) ) > $(PERIOD_FAULT_DIR)/no_period.out 2>&1; \
	status=$$?; cat $(PERIOD_FAULT_DIR)/no_period.out; \
	if [ $$status -ne 0 ] && grep -q '^no_period.log: INFO core period missing ns, level 6.25 ns$$' $(PERIOD_FAULT_DIR)/no_period.out; then \
	  echo "$@: the log without a period line was rejected, as it must"; \
	else \
	  echo "$@: the log without a period line was not rejected"; exit 1; \
	fi
	{ printf '%s\n' f160/tb/ttr_monitor_tb.sv tb/ttr_ahb_master.sv; tail -n +2 $(PERIOD_FAULT_DIR)/reset/files.f; } \
	  > $(PERIOD_FAULT_DIR)/handoff/files.f
	$(SIM_COMMAND) -f $(PERIOD_FAULT_DIR)/handoff/files.f --top ttr_monitor_tb +test=handoff +case=handoff \
	  +period_ns=7.14 > $(PERIOD_FAULT_DIR)/handoff/handoff.log 2>&1 \
	  || { tail -20 $(PERIOD_FAULT_DIR)/handoff/handoff.log; exit 1; }
	grep -q '^BENCH PASS' $(PERIOD_FAULT_DIR)/handoff/handoff.log || { tail -20 $(PERIOD_FAULT_DIR)/handoff/handoff.log; exit 1; }
	( $(call bench_period,$(PERIOD_FAULT_DIR)/handoff/handoff.log,6.25) ) > $(PERIOD_FAULT_DIR)/handoff/check.out 2>&1; \
	status=$$?; cat $(PERIOD_FAULT_DIR)/handoff/check.out; \
	if [ $$status -ne 0 ] && grep -q '^handoff.log: core_clk 7.140 ns, level 6.250 ns$$' $(PERIOD_FAULT_DIR)/handoff/check.out; then \
	  echo "$@: the testbench's run at 7.14 ns was rejected at a level of 6.25 ns, as it must"; \
	else \
	  echo "$@: the testbench's run at 7.14 ns was not rejected at a level of 6.25 ns"; exit 1; \
	fi

# ================================================================
# Testbench at four and five tones
# ================================================================
# The bench takes the tone count from its case, and the block stands in
# it with its default parameters. A copy of the bench sets TONE_COUNT;
# the grep stops the run if the copy missed the instance. The check is
# the block's at every level, so it reads the block's bench and RTL.
TONES_SIM_DIR := $(SIM_DIR)/tones
TONES_COUNTS  := 4 5
TONES_RUNS    := handoff log_overflow short_dumps
TONES_BENCH   := tb/ttr_monitor_tb.sv tb/ttr_ahb_master.sv
TONES_RTL     := $(sort $(wildcard rtl/*.v))

bench-tones:
	rm -rf $(TONES_SIM_DIR)
	mkdir -p $(TONES_SIM_DIR)
	set -e; \
	for tones in $(TONES_COUNTS); do \
	  bench=$(TONES_SIM_DIR)/ttr_monitor_tb_t$$tones.sv; \
	  sed "s/^\( *\)ttr_monitor dut (/\1ttr_monitor #(.TONE_COUNT($$tones)) dut (/" $(word 1,$(TONES_BENCH)) > $$bench; \
	  grep -q "ttr_monitor #(.TONE_COUNT($$tones)) dut (" $$bench; \
	  printf '%s\n' $$bench $(word 2,$(TONES_BENCH)) $(TONES_RTL) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) \
	    > $(TONES_SIM_DIR)/files_t$$tones.f; \
	  for run in $(TONES_RUNS); do \
	    log=$(TONES_SIM_DIR)/$${run}_t$$tones.log; \
	    $(SIM_COMMAND) -f $(TONES_SIM_DIR)/files_t$$tones.f --top ttr_monitor_tb \
	      +test=$$run +case=$${run}_t$$tones > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep -q '^BENCH PASS' $$log || { tail -20 $$log; exit 1; }; \
	    grep -q -E "case $${run}_t$$tones: [0-9]+ samples, $$tones tones" $$log || { tail -20 $$log; exit 1; }; \
	    echo "$$run at $$tones tones: $$(grep -h 'checks passed' $$log)"; \
	  done; \
	done

# ================================================================
# Hand-off run on the routed netlist
# ================================================================
# The bench's hand-off run on the netlist view, with the kit's cell and
# SRAM models and without their specify blocks. The command is kept
# beside the log, so that the package can say how to run it again.
HANDOFF_NETLIST ?= $(VIEWS_DIR)/$(DESIGN).v
HANDOFF_SIM_DIR := $(SIM_DIR)/handoff
HANDOFF_OPTIONS  = -nospecify +test=handoff +case=$(HANDOFF_CASE) $(PERIOD_OPTION)

handoff-sim:
	test -f $(HANDOFF_NETLIST) || { echo "$(HANDOFF_NETLIST) is missing: run the layout first"; exit 1; }
	rm -rf $(HANDOFF_SIM_DIR)
	mkdir -p $(HANDOFF_SIM_DIR)
	printf '%s\n' $(BENCH_FILES) $(HANDOFF_NETLIST) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) \
	  > $(HANDOFF_SIM_DIR)/files.f
	echo '$(SIM_COMMAND) -f files.f $(HANDOFF_OPTIONS) --top ttr_monitor_tb' > $(HANDOFF_SIM_DIR)/command.txt
	$(SIM_COMMAND) -f $(HANDOFF_SIM_DIR)/files.f $(HANDOFF_OPTIONS) --top ttr_monitor_tb \
	  > $(HANDOFF_SIM_DIR)/handoff.log 2>&1 || { tail -20 $(HANDOFF_SIM_DIR)/handoff.log; exit 1; }
	grep -q '^BENCH PASS' $(HANDOFF_SIM_DIR)/handoff.log || { tail -20 $(HANDOFF_SIM_DIR)/handoff.log; exit 1; }
	grep -h -E '^FIGURE cycles|checks passed' $(HANDOFF_SIM_DIR)/handoff.log
	@$(call case_tones,$(HANDOFF_SIM_DIR)/handoff.log,$(HANDOFF_CASE))
	@$(call bench_period,$(HANDOFF_SIM_DIR)/handoff.log,$(CORE_PERIOD))

# ================================================================
# Hand-off run traced in poppy and Verilator
# ================================================================
# Both simulators run the hand-off case with the probe bound into the
# bench, and each one's pin record is replayed into a bare ttr_monitor
# in the other. A replay must give the recording run's outputs at every
# clock edge, and so must poppy's netlist run. The RTL ties scan_out
# low while the netlist drives it from the chain ends, so scan_out is
# left out against the netlist. The two RTL cycle traces part where
# the simulators draw different $urandom values, so that comparison
# fails the target only when it can't run.
TRACE_SIM_DIR   := $(SIM_DIR)/trace
TRACE_PROBE     := tests/trace/ttr_trace_probe.sv
TRACE_REPLAY     = $(REPLAY_BENCH)
TRACE_BENCH      = $(BENCH_FILES)
TRACE_OPTIONS    = +test=handoff +case=$(HANDOFF_CASE) $(PERIOD_OPTION)
REPLAY_TOP      := --top ttr_replay_tb
TRACE_COMPARE   := python3 tests/trace/compare_responses.py
VERILATOR_COMMAND = verilator --binary --timing -DFUNCTIONAL --threads 1 -j $(SIM_THREADS) \
                    -Wno-fatal -Wno-lint -Wno-style

# Records of run $(1) in the trace folder $(2), as plusargs
trace_records = +cycle_trace=$(2)/$(1).cycles +stimulus=$(2)/$(1).stimulus +response=$(2)/$(1).responses

# Bench command $(1) traced as run $(2) in folder $(3). The run must
# end BENCH PASS at the level's tone count and core period; its figures
# are printed.
define trace_run
$(1) $(TRACE_OPTIONS) $(call trace_records,$(2),$(3)) > $(3)/$(2).log 2>&1 || { tail -20 $(3)/$(2).log; exit 1; }
grep -q '^BENCH PASS' $(3)/$(2).log || { tail -20 $(3)/$(2).log; exit 1; }
@echo "$(2): $$(grep -h -E '^FIGURE cycles|checks passed' $(3)/$(2).log | tr '\n' ' ')"
@$(call case_tones,$(3)/$(2).log,$(HANDOFF_CASE))
@$(call bench_period,$(3)/$(2).log,$(CORE_PERIOD))
endef

# Replay command $(1) of run $(2)'s pins as run $(3) in folder $(4). The
# replayed block's INFO register must give the level's tone count, and
# the bench must name the level's core period.
define trace_replay
$(1) $(PERIOD_OPTION) +stimulus=$(4)/$(2).stimulus +response=$(4)/$(3).responses > $(4)/$(3).log 2>&1 \
  || { tail -20 $(4)/$(3).log; exit 1; }
@echo "$(3): $$(grep -h '^replay:' $(4)/$(3).log)"
@$(call info_tones,$(4)/$(3).log)
@$(call info_period,$(4)/$(3).log,$(CORE_PERIOD))
endef

handoff-trace:
	test -f $(HANDOFF_NETLIST) || { echo "$(HANDOFF_NETLIST) is missing: run the layout first"; exit 1; }
	rm -rf $(TRACE_SIM_DIR)
	mkdir -p $(TRACE_SIM_DIR)
	printf '%s\n' $(TRACE_BENCH) $(RTL_FILES) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) $(TRACE_PROBE) \
	  > $(TRACE_SIM_DIR)/rtl.f
	printf '%s\n' $(TRACE_BENCH) $(HANDOFF_NETLIST) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) $(TRACE_PROBE) \
	  > $(TRACE_SIM_DIR)/netlist.f
	printf '%s\n' $(TRACE_REPLAY) $(RTL_FILES) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) > $(TRACE_SIM_DIR)/replay_rtl.f
	printf '%s\n' $(TRACE_REPLAY) $(HANDOFF_NETLIST) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) \
	  > $(TRACE_SIM_DIR)/replay_netlist.f

	$(call trace_run,$(SIM_COMMAND) -f $(TRACE_SIM_DIR)/rtl.f --top ttr_monitor_tb,poppy_rtl,$(TRACE_SIM_DIR))
	$(call trace_run,$(SIM_COMMAND) -f $(TRACE_SIM_DIR)/netlist.f -nospecify --top ttr_monitor_tb,poppy_netlist,$(TRACE_SIM_DIR))
	$(VERILATOR_COMMAND) --top-module ttr_monitor_tb --Mdir $(TRACE_SIM_DIR)/verilator_rtl \
	  -f $(TRACE_SIM_DIR)/rtl.f rtl/ttr_monitor.vlt > $(TRACE_SIM_DIR)/verilator_rtl_build.log 2>&1 \
	  || { tail -20 $(TRACE_SIM_DIR)/verilator_rtl_build.log; exit 1; }
	$(call trace_run,$(TRACE_SIM_DIR)/verilator_rtl/Vttr_monitor_tb,verilator_rtl,$(TRACE_SIM_DIR))

	$(call trace_replay,$(SIM_COMMAND) -f $(TRACE_SIM_DIR)/replay_rtl.f $(REPLAY_TOP),verilator_rtl,replay_poppy_rtl,$(TRACE_SIM_DIR))
	$(call trace_replay,$(SIM_COMMAND) -f $(TRACE_SIM_DIR)/replay_netlist.f -nospecify $(REPLAY_TOP),verilator_rtl,replay_poppy_netlist,$(TRACE_SIM_DIR))
	$(VERILATOR_COMMAND) --top-module ttr_replay_tb --Mdir $(TRACE_SIM_DIR)/verilator_replay \
	  -f $(TRACE_SIM_DIR)/replay_rtl.f rtl/ttr_monitor.vlt > $(TRACE_SIM_DIR)/verilator_replay_build.log 2>&1 \
	  || { tail -20 $(TRACE_SIM_DIR)/verilator_replay_build.log; exit 1; }
	$(call trace_replay,$(TRACE_SIM_DIR)/verilator_replay/Vttr_replay_tb,poppy_rtl,replay_verilator_rtl,$(TRACE_SIM_DIR))

	@echo "Verilator (A) against poppy (B), RTL cycle traces:"
	python3 tests/trace/compare_traces.py $(TRACE_SIM_DIR)/verilator_rtl.cycles $(TRACE_SIM_DIR)/poppy_rtl.cycles; \
	  test $$? -le 1
	status=0; \
	$(TRACE_COMPARE) $(TRACE_SIM_DIR)/verilator_rtl.responses $(TRACE_SIM_DIR)/replay_poppy_rtl.responses || status=1; \
	$(TRACE_COMPARE) $(TRACE_SIM_DIR)/verilator_rtl.responses $(TRACE_SIM_DIR)/replay_poppy_netlist.responses \
	  --ignore scan_out || status=1; \
	$(TRACE_COMPARE) $(TRACE_SIM_DIR)/poppy_rtl.responses $(TRACE_SIM_DIR)/replay_verilator_rtl.responses || status=1; \
	$(TRACE_COMPARE) $(TRACE_SIM_DIR)/poppy_rtl.responses $(TRACE_SIM_DIR)/poppy_netlist.responses \
	  --ignore scan_out || status=1; \
	exit $$status

# A pin record of the RTL played into a copy with one decoded bit
# inverted. The target passes only when the comparison reports it.
TRACE_FAULT_DIR := $(TRACE_SIM_DIR)/fault
TRACE_PATCH     := tests/faults/dec_data_low_bit.patch

handoff-trace-fault:
	rm -rf $(TRACE_FAULT_DIR)
	mkdir -p $(TRACE_FAULT_DIR)
	cp --parents $(RTL_FILES) $(TRACE_FAULT_DIR)/
	patch -p1 -d $(TRACE_FAULT_DIR)/$(RTL_PATCH_ROOT) < $(TRACE_PATCH)
	printf '%s\n' $(TRACE_BENCH) $(RTL_FILES) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) $(TRACE_PROBE) \
	  > $(TRACE_FAULT_DIR)/rtl.f
	printf '%s\n' $(TRACE_REPLAY) $(addprefix $(TRACE_FAULT_DIR)/,$(RTL_FILES)) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) \
	  > $(TRACE_FAULT_DIR)/replay_fault.f

	$(call trace_run,$(SIM_COMMAND) -f $(TRACE_FAULT_DIR)/rtl.f --top ttr_monitor_tb,poppy_rtl,$(TRACE_FAULT_DIR))
	$(call trace_replay,$(SIM_COMMAND) -f $(TRACE_FAULT_DIR)/replay_fault.f $(REPLAY_TOP),poppy_rtl,replay_poppy_fault,$(TRACE_FAULT_DIR))

	$(TRACE_COMPARE) $(TRACE_FAULT_DIR)/poppy_rtl.responses $(TRACE_FAULT_DIR)/replay_poppy_fault.responses \
	  > $(TRACE_FAULT_DIR)/compare.log 2>&1; \
	status=$$?; cat $(TRACE_FAULT_DIR)/compare.log; \
	if [ $$status -eq 1 ] && grep -q ': outputs differ at C edge .*dec_data' $(TRACE_FAULT_DIR)/compare.log; then \
	  echo "$@: the comparison failed on the deliberate bug, as it must"; \
	else \
	  echo "$@: the comparison did not fail on the deliberate bug"; exit 1; \
	fi

# ================================================================
# Register loads in the workload run
# ================================================================
# The power analysis writes a probe of the gated registers that it
# finds in the level's routed netlist, and the bench's workload run on
# the RTL counts their loads. The period is the one the sign-off's
# activity run used.
LOADS_SIM_DIR := $(SIM_DIR)/loads
LOADS_OPTIONS  = +test=workload +case=workload$(CASE_SUFFIX) $(PERIOD_OPTION)

power-loads:
	rm -rf $(LOADS_SIM_DIR)
	mkdir -p $(LOADS_SIM_DIR)
	python3 scripts/power_analysis.py --signoff $(POWER_SIGNOFF_DIR) --out $(LOADS_SIM_DIR) \
	  --write-probe $(LOADS_SIM_DIR)/ttr_load_probe.sv
	printf '%s\n' $(BENCH_FILES) $(RTL_FILES) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) $(LOADS_SIM_DIR)/ttr_load_probe.sv \
	  > $(LOADS_SIM_DIR)/files.f
	$(SIM_COMMAND) -f $(LOADS_SIM_DIR)/files.f --top ttr_monitor_tb $(LOADS_OPTIONS) \
	  +load_counts=$(LOADS_SIM_DIR)/loads.txt > $(LOADS_SIM_DIR)/workload.log 2>&1 \
	  || { tail -20 $(LOADS_SIM_DIR)/workload.log; exit 1; }
	grep -q '^BENCH PASS' $(LOADS_SIM_DIR)/workload.log || { tail -20 $(LOADS_SIM_DIR)/workload.log; exit 1; }
	grep -h -E '^FIGURE cycles|checks passed' $(LOADS_SIM_DIR)/workload.log
	@$(call case_tones,$(LOADS_SIM_DIR)/workload.log,workload$(CASE_SUFFIX))
	@$(call bench_period,$(LOADS_SIM_DIR)/workload.log,$(CORE_PERIOD))

# ================================================================
# Power logger events of the workload and collisions runs
# ================================================================
# The bench's workload and collisions runs on the RTL with a module that
# counts the power logger's events by hierarchical name. From four tones
# a bank holds 64 dumps, so the workload's 70 dumps fill a bank, and the
# last entry written is 255, which the collisions run reads in the cycle
# that writes it. Each run must pass, and the target fails where a count
# that it names is zero.
EVENTS_SIM_DIR := $(SIM_DIR)/events
EVENTS_MODULE  := tests/events/ttr_log_events.sv

# Run $(1) on case $(1)$(CASE_SUFFIX)
define log_events_run
$(SIM_COMMAND) -f $(EVENTS_SIM_DIR)/files.f --top ttr_monitor_tb +test=$(1) +case=$(1)$(CASE_SUFFIX) \
  > $(EVENTS_SIM_DIR)/$(1).log 2>&1 || { tail -20 $(EVENTS_SIM_DIR)/$(1).log; exit 1; }
grep -q '^BENCH PASS' $(EVENTS_SIM_DIR)/$(1).log || { tail -20 $(EVENTS_SIM_DIR)/$(1).log; exit 1; }
@echo "$(1): $$(grep -h -E '^FIGURE cycles|checks passed' $(EVENTS_SIM_DIR)/$(1).log | tr '\n' ' ')"
@$(call case_tones,$(EVENTS_SIM_DIR)/$(1).log,$(1)$(CASE_SUFFIX))
@grep -h '^LOG EVENTS' $(EVENTS_SIM_DIR)/$(1).log || { echo "$(1): no LOG EVENTS line"; exit 1; }
endef

# Count $(2) of run $(1), which sets status to 1 where it is zero
define log_events_count
count=$$(grep -h '^LOG EVENTS' $(EVENTS_SIM_DIR)/$(1).log | sed -n 's/.*$(2) \([0-9][0-9]*\).*/\1/p'); \
echo "$(1): $(2) $${count:-missing}"; \
[ -n "$$count" ] && [ "$$count" -gt 0 ] || status=1
endef

log-events:
	rm -rf $(EVENTS_SIM_DIR)
	mkdir -p $(EVENTS_SIM_DIR)
	printf '%s\n' $(BENCH_FILES) $(RTL_FILES) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) $(EVENTS_MODULE) \
	  > $(EVENTS_SIM_DIR)/files.f
	$(call log_events_run,workload)
	$(call log_events_run,collisions)
	@status=0; \
	$(call log_events_count,workload,power bank fills); \
	$(call log_events_count,collisions,read in its write cycle); \
	exit $$status

# At the block's three tones neither event can happen, so the target
# must fail there and name both counts.
EVENTS_FAULT_DIR := $(SIM_DIR)/faults/events

log-events-fault:
	rm -rf $(EVENTS_FAULT_DIR)
	mkdir -p $(EVENTS_FAULT_DIR)
	$(MAKE) --no-print-directory log-events LEVEL=ttr_monitor SIM_DIR=$(EVENTS_FAULT_DIR) \
	  > $(EVENTS_FAULT_DIR)/make.log 2>&1; \
	status=$$?; \
	grep -E '^(workload|collisions):' $(EVENTS_FAULT_DIR)/make.log; \
	if [ $$status -ne 0 ] && grep -q '^workload: power bank fills 0$$' $(EVENTS_FAULT_DIR)/make.log \
	   && grep -q '^collisions: read in its write cycle 0$$' $(EVENTS_FAULT_DIR)/make.log; then \
	  echo "$@: the block's runs were rejected on both counts, as they must"; \
	else \
	  echo "$@: the block's runs were not rejected on both counts"; exit 1; \
	fi

# ================================================================
# Workload runs for the power windows
# ================================================================
# The bench's workload run on the RTL with the event probe, and on the
# netlist view with a dump of its top-level nets. The probe reads the
# RTL by hierarchical name; the bench's seed is the sign-off's, so both
# runs must end in the cycle of the sign-off's activity run.
WINDOWS_SIM_DIR := $(SIM_DIR)/windows
WINDOWS_OPTIONS  = +test=workload +case=workload$(CASE_SUFFIX) $(PERIOD_OPTION)

# Run of file list $(1) as $(2) with options $(3). It must pass at the
# level's tone count and period.
define window_run
$(SIM_COMMAND) -f $(WINDOWS_SIM_DIR)/$(1).f --top ttr_monitor_tb $(WINDOWS_OPTIONS) $(3) \
  > $(WINDOWS_SIM_DIR)/$(2).log 2>&1 || { tail -20 $(WINDOWS_SIM_DIR)/$(2).log; exit 1; }
grep -q '^BENCH PASS' $(WINDOWS_SIM_DIR)/$(2).log || { tail -20 $(WINDOWS_SIM_DIR)/$(2).log; exit 1; }
@echo "$(2): $$(grep -h -E '^FIGURE cycles|checks passed' $(WINDOWS_SIM_DIR)/$(2).log | tr '\n' ' ')"
@$(call case_tones,$(WINDOWS_SIM_DIR)/$(2).log,workload$(CASE_SUFFIX))
@$(call bench_period,$(WINDOWS_SIM_DIR)/$(2).log,$(CORE_PERIOD))
endef

power-window-sim:
	test -f $(HANDOFF_NETLIST) || { echo "$(HANDOFF_NETLIST) is missing: run the layout first"; exit 1; }
	rm -rf $(WINDOWS_SIM_DIR)
	mkdir -p $(WINDOWS_SIM_DIR)
	printf '%s\n' $(BENCH_FILES) $(RTL_FILES) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) tests/power/ttr_window_events.sv \
	  > $(WINDOWS_SIM_DIR)/rtl.f
	printf '%s\n' $(BENCH_FILES) $(HANDOFF_NETLIST) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) tests/power/ttr_window_dump.sv \
	  > $(WINDOWS_SIM_DIR)/netlist.f
	$(call window_run,rtl,events,+window_events=$(abspath $(WINDOWS_SIM_DIR))/events.txt)
	$(call window_run,netlist,dump,-nospecify +window_vcd=$(abspath $(WINDOWS_SIM_DIR))/workload.vcd)
	@cycles=$$(grep -h '^FIGURE cycles' $(WINDOWS_SIM_DIR)/events.log $(WINDOWS_SIM_DIR)/dump.log | sort -u | wc -l); \
	test "$$cycles" = 1 || { echo "power-window-sim: the two runs end in different cycles"; exit 1; }
