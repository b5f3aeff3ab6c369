`verilator_config
// ---------------------------------------------------------------
// ttr_monitor.vlt  Lint waivers of the RTL
// ---------------------------------------------------------------

// Rounding sums keep their high bits, the low bits only feed the carry
lint_off -rule UNUSEDSIGNAL -file "*/ttr_mixer.v" -match "*total_*"
lint_off -rule UNUSEDSIGNAL -file "*/ttr_carrier_pll.v" -match "*rounded_sum*"
lint_off -rule UNUSEDSIGNAL -file "*/ttr_carrier_pll.v" -match "*aid_total*"

// High partial products are used modulo 2^27 after the shift by 6
lint_off -rule UNUSEDSIGNAL -file "*/ttr_mixer.v" -match "*_high'\[21\]*"

// The second-order filter has no rate gain
lint_off -rule UNUSEDSIGNAL -file "*/ttr_loop_filter.v" -match "*gain_3*"

// Scan inputs are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*/ttr_monitor.v" -match "*scan_in*"

// HTRANS[0] tells only SEQ from NONSEQ and BUSY from IDLE
lint_off -rule UNUSEDSIGNAL -file "*/ttr_ahb_slave.v" -match "*ahb_htrans*"

// The fabric reset clears the fabric half and is sampled for the core
lint_off -rule SYNCASYNCNET -file "*/ttr_monitor.v"
