# ---------------------------------------------------------------
# level.mk  Settings of the four-tone derivative ttr_monitor_t4
# ---------------------------------------------------------------

DESIGN         := ttr_monitor_t4
FLOW_CONFIG    := t4/flow/config.mk
FLOW_DIR       := build/flow_t4
BUILD_SUFFIX   := _t4
SIGNOFF_CONFIG := signoff/ttr_monitor_t4.toml

# The block's units with the derivative's own top, written from the
# block's top by make derivative-files
RTL_FILES := $(filter-out rtl/ttr_monitor.v,$(sort $(wildcard rtl/*.v))) t4/rtl/ttr_monitor_t4.v

# The flow settings and hooks of the derivative's own
LEVEL_SETTINGS := t4/flow/config.mk $(sort $(wildcard t4/flow/*.tcl))

# Benches and cases at four tones
TONES          := 4
CASE_SUFFIX    := _t4
HANDOFF_CASE   := handoff_t4
BENCH_FILES    := t4/tb/ttr_monitor_tb.sv tb/ttr_ahb_master.sv
RESET_X_BENCH  := t4/tests/ttr_reset_x_tb.sv
SCAN_BENCH     := t4/tests/ttr_scan_shift_tb.sv
REPLAY_BENCH   := t4/tests/ttr_replay_tb.sv
HOLD_FAULT_PATCH := t4/tests/hold_fabric_reset_clear.patch

# The hand-off package says how to run its simulation again
HANDOFF_SIM_TARGET := handoff-sim LEVEL=ttr_monitor_t4

# Layout picture and sign-off record of the derivative
PICTURE         := runs/ttr_monitor_t4_layout.png

# The placed-layout check holds the derived outline, and every pin at
# its first release's place.
CHECK_PIN_SHAPES := t4/flow/pin_shapes.tcl
CHECK_OUTLINE    := CHECK_RING='12.000 11.340' CHECK_UTILIZATION='51.5 52.0'

# Own checks of this level only
LEVEL_CHECKS       := derivative-check cases-check log-events
LEVEL_CHECK_FAULTS := outline-fault derivative-check-fault cases-check-fault model-selftest-fault \
                      log-events-fault info-tones-fault

# Landing checks of this level: the bench, its mutants and coverage
# without the planted faults, which the full sign-off runs, and the
# outline's fault
CI_SIGNOFF_CHECKS := lock,design,bench,mutants,coverage
CI_LEVEL_FAULTS   := outline-fault

# Sign-off excerpt of the signing run in the hand-off package
SIGNOFF_EXCERPT := runs/40_t4_signoff_excerpt.txt
