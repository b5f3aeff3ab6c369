# ---------------------------------------------------------------
# level.mk  Settings of the 160 MHz speed grade ttr_monitor_f160
# ---------------------------------------------------------------

DESIGN         := ttr_monitor_f160
FLOW_CONFIG    := f160/flow/config.mk
FLOW_DIR       := build/flow_f160
BUILD_SUFFIX   := _f160
SIGNOFF_CONFIG := signoff/ttr_monitor_f160.toml

# Constraints at 6.25 ns, written from the block's by make
# derivative-files
FUNC_SDC  := f160/constraints/ttr_monitor.func.sdc
SHIFT_SDC := f160/constraints/ttr_monitor.shift.sdc
CORE_PERIOD := 6.25

# The block's units with the speed grade's own top
RTL_FILES := $(filter-out rtl/ttr_monitor.v,$(sort $(wildcard rtl/*.v))) f160/rtl/ttr_monitor_f160.v

# The flow settings and hooks of the speed grade's own
LEVEL_SETTINGS := f160/flow/config.mk $(sort $(wildcard f160/flow/*.tcl)) f160/constraints/ttr_monitor.layout.sdc

# Benches and cases at three tones, with the core clock at 6.25 ns
TONES          := 3
BENCH_FILES    := f160/tb/ttr_monitor_tb.sv tb/ttr_ahb_master.sv
RESET_X_BENCH  := f160/tests/ttr_reset_x_tb.sv
SCAN_BENCH     := f160/tests/ttr_scan_shift_tb.sv
REPLAY_BENCH   := f160/tests/ttr_replay_tb.sv
HOLD_FAULT_PATCH := f160/tests/hold_fabric_reset_clear.patch

HANDOFF_SIM_TARGET := handoff-sim LEVEL=ttr_monitor_f160

PICTURE := runs/ttr_monitor_f160_layout.png

# The placed-layout check holds the derived outline, and every pin at
# its first release's place.
CHECK_PIN_SHAPES := f160/flow/pin_shapes.tcl
CHECK_OUTLINE    := CHECK_RING='12.000 11.340' CHECK_UTILIZATION='51.5 52.0'

# Own checks of this level only, with the SRAM clock advance of each
# pin at this period
LEVEL_CHECKS       := derivative-check sram-advance
LEVEL_CHECK_FAULTS := outline-fault derivative-check-fault info-period-fault sram-advance-fault

CI_SIGNOFF_CHECKS := lock,design,bench,mutants,coverage
CI_LEVEL_FAULTS   := outline-fault

# Sign-off excerpt of the signing run in the hand-off package
SIGNOFF_EXCERPT := runs/40_f160_signoff_excerpt.txt
