Release 1.2 test change: a core reset pulse in each cycle of one access in
the core_reset run, in functional and in test mode, and a seed from +seed
for every bench process that draws random values.

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -72,19 +72,21 @@
 ``+seed=N``          1                seed of the random strobe gaps, pin data, ready and
                                       host timing (see the note below)
 ``+period_ns=T``     7.14             ``core_clk`` period
+``+access_modes=M``  ``both``         modes of the ``core_reset`` run's core reset in each
+                                      cycle of an access: ``func``, ``test`` or ``both``
 ``+verbose=1``       0                progress lines every 20,000 cycles, each dump set read
 ===================  ===============  =========================================================
 
-The bench seeds the random generator of its main process only. Verilator
-then draws every random number from that seed, but the four-state
-simulator gives each process a generator of its own, as the random
-stability rules of IEEE 1800 (SystemVerilog), section 18.14, define, so
-there ``+seed`` leaves the strobe bursts, pin data and ready draws
-unchanged (``+seed=1``, ``2`` and ``3`` all end the hand-off run at 35,838
-cycles). The two simulators also draw different sequences, so one case
-runs for different cycle counts in them. This is a known bench fault,
-listed in ``signoff/pending``. The cycle counts below are those of
-Verilator, which the sign-off command uses.
+The four-state simulator gives each process a random generator of its
+own, as the random stability rules of IEEE 1800 (SystemVerilog), section
+18.14, define. Each process that draws random values (the main process and
+the sample and ready driver) therefore seeds its own generator at its start
+from ``+seed`` and a number of its own. In the four-state simulator the
+hand-off run ends at 35,847, 35,849 and 35,847 cycles with seeds 1, 2 and
+3, and its strobes and pin data differ between the three. The two
+simulators draw different sequences, so one case runs for different cycle
+counts in them. The cycle counts below are those of Verilator, which the
+sign-off command uses.
 
 4. Runs
 =======
@@ -101,22 +103,24 @@
                                 samples); ``FIGURE samples_per_cycle`` from outputs;
                                 every byte, log entry and read set against the model, no
                                 stream or log drop
-``handoff``       handoff       strobe one cycle in three, then random bursts, random pin   R1, R2, R5,     35,807
+``handoff``       handoff       strobe one cycle in three, then random bursts, random pin   R1, R2, R5,     35,852
                                 data between strobes; every byte, every Doppler and power   R11, R17
                                 log entry, every dump read coherently, no dump missed,
                                 irq against STATUS, carrier and tone corrections at a
                                 pause; own watchdog of 50,000 cycles
-``core_reset``    short_dumps   reset values; core reset swept over a read or write in      R6, R7, C3      271,342
+``core_reset``    short_dumps   reset values; core reset swept over a read or write in      R6, R7, C3      400,470
                                 steps of 2.3 ns, pulses of 0.8 to 47 ns, ERROR or OKAY
                                 with the written value and never a hang; accesses at the
-                                third and fifth ``fab_clk`` edge after the release; core
+                                third and fifth ``fab_clk`` edge after the release; a
+                                core reset pulse in each cycle of a read and of a write,
+                                in functional and in test mode (section 5); core
                                 reset in traffic with an access in flight; the samples
                                 again from the start; then in test mode eight core reset
                                 pulses that span no ``core_clk`` edge, each after one
                                 more sample than the last, each followed by a read of
                                 every reset value and by the samples again from the
                                 start, every result checked
-``fab_reset``     short_dumps   fabric reset swept over a register write in steps of        R7, C2, C4      95,788
+``fab_reset``     short_dumps   fabric reset swept over a register write in steps of        R7, C2, C4      93,880
                                 1.3 ns, first read in the cycle of the release, each
                                 register old or new value and no other register changed,
                                 the new value once the core has sampled the request and
@@ -133,22 +137,22 @@
                                 must be the model's bytes less one run of exactly
                                 STREAM_DROP_COUNT bytes, after the 16 bytes the FIFO
                                 holds; STREAM_OVERFLOW status and irq
-``freeze``        handoff       FREEZE with strobes of random data: state registers, log     none            16,751
+``freeze``        handoff       FREEZE with strobes of random data: state registers, log     none            16,611
                                 states, STATUS and the dump set unchanged; all results
                                 match the model after the release
-``short_dumps``   short_dumps   dumps shorter than a read set: every set against one        R3, C4          12,676
+``short_dumps``   short_dumps   dumps shorter than a read set: every set against one        R3, C4          12,656
                                 model dump, the newest not held, the missed count within
                                 the bounds of each hold; a set held for four dump
                                 periods; fabric reset inside a set read; the logs are
                                 not read here, so that samples flow during every hold
-``slip``          slip          stream starting on the second symbol of a pair, and one     C1              36,922
+``slip``          slip          stream starting on the second symbol of a pair, and one     C1              36,886
                                 more symbol lost in mid-stream, so the decoder slips
                                 twice; bytes, SLIP_COUNT and SYMBOL_SLIP against the
                                 model
-``sync_margin``   sync_margin   stream paired from its first symbol, SYNC_THRESHOLD 8       none            16,664
+``sync_margin``   sync_margin   stream paired from its first symbol, SYNC_THRESHOLD 8       none            16,617
                                 above the largest window sum; no slip, every byte, log
                                 entry and set against the model
-``host``          handoff       register map, reset values, write limits, read-only and     none            37,625
+``host``          handoff       register map, reset values, write limits, read-only and     none            37,642
                                 write-only registers, every ERROR case, IDLE and BUSY
                                 transfers, a pipeline with ERROR inside; then test mode
                                 (``test_mode`` 1, ``scan_en`` 0): register rules again,
@@ -161,8 +165,9 @@
                                 each clearing write; every byte against the model
 ================  ============  ==========================================================  ==============  =======
 
-The twelve runs take about 8 seconds together under Verilator on one
-thread. The case of a run can be changed with ``+case``.
+The twelve runs take about 17 seconds together under Verilator on one
+thread, about 8 of them in ``core_reset``. The case of a run can be
+changed with ``+case``.
 
 The ``sync_margin`` case is written by the model's case generator, which
 sets ``SYNC_THRESHOLD`` 8 above the largest sum over a window of 128 steps
@@ -173,9 +178,8 @@
 In test mode the reset synchronizers are bypassed, so the core reset and
 the fabric reset act on the other domain without delay. The test-mode core
 reset pulses last a quarter of a ``core_clk`` period in its high phase.
-They are applied with the bus idle. A pulse between two ``fab_clk`` edges
-clears the bridge request, but the AHB slave never sees it, so an access in
-flight would wait without end.
+They are applied with the bus idle. Pulses with an access in flight are
+described in section 5.
 
 Every register is read against its reset value after each test-mode pulse,
 while the case's configuration is still written. A register behind a clock
@@ -215,6 +219,29 @@
 in those three cycles, and requires ERROR for a reset before them. With the
 present RTL the latest such OKAY ends 59.6 ns after the reset.
 
+The ``core_reset`` run also places one core reset pulse of a quarter
+``core_clk`` period in each data-phase cycle of a read and of a write of
+``LOOP_LEN``, first in functional mode and then in test mode. The cycles
+are those of a reference access made one common period of the two clocks
+earlier (7,140 ns at the default periods), so that both accesses meet the
+same phase. The pulse is centred in its ``fab_clk`` cycle. A pulse before
+the last three cycles must give ERROR and a pulse in them OKAY, with the
+written value for a read, and the access must end by the sixth ``fab_clk``
+edge after the pulse. An access still waiting 20 edges after the pulse is
+reported as a hang, and a fabric reset ends it so that the run goes on.
+After each pulse, a read that starts at the fourth edge after the release
+must give the reset value of ``LOOP_LEN``, and every register is read
+against its reset value. Each pulse prints a line that begins with
+``access reset:`` and gives the mode, the kind of access, the slave state,
+the offset from the address edge and the outcome.
+
+At the default clocks the acknowledge of an access falls during its
+settling cycles, so a back-to-back access never waits in REQUEST. The pulse
+in REQUEST is therefore placed in the cycle after ADDRESS of the second of
+two back-to-back accesses, with ``core_clk`` slowed to 60 ns for that pair.
+The acknowledge then falls at least two ``core_clk`` cycles after the
+request does, which is after the second access has left ADDRESS.
+
 The hand-off run's watchdog was seen to fire. Given the 20,000-sample
 overflow case (``+test=handoff +case=log_overflow``), the run stopped with
 ``FAIL watchdog: run not finished after 50001 cycles`` and ``BENCH FAIL``.
diff -ruN a/tb/ttr_monitor_tb.sv b/tb/ttr_monitor_tb.sv
--- a/tb/ttr_monitor_tb.sv
+++ b/tb/ttr_monitor_tb.sv
@@ -179,6 +179,16 @@
         $display("[%0.2f ns] %s", $realtime, text);
     endfunction
 
+    // Seed of a process's own generator, from +seed and the process's
+    // number. Each process that draws random values seeds itself, because
+    // the four-state simulator gives every process a generator of its own.
+    function automatic int process_seed(input int process_number);
+        int value;
+        value = 1;
+        void'($value$plusargs("seed=%d", value));
+        return value * 7919 + process_number;
+    endfunction
+
     task automatic finish_run();
         errors += u_host.failures;
         $display("FIGURE cycles %0d", core_cycle);
@@ -578,6 +588,7 @@
     // in the loop period, where every event of the samples sent so far
     // has happened and none of the next period has.
     initial begin
+        void'($urandom(process_seed(1)));
         forever begin
             @(posedge core_clk);
             #(TICK_DELAY);
@@ -1723,6 +1734,264 @@
         check(sweep_error > 0 && sweep_okay > 0 && sweep_first > 0, "core reset sweep missed an outcome");
     endtask
 
+    // ---------------------------------------------------------------
+    // Core reset in each cycle of an access
+    // ---------------------------------------------------------------
+
+    // The acknowledge of an access falls during the settling cycles at
+    // the run's clocks, so a back-to-back access meets REQUEST only with
+    // a slower core_clk. At 60 ns the acknowledge stays high for at least
+    // two core_clk cycles after the request falls, past the next ADDRESS.
+    localparam real REQUEST_PERIOD = 60.0;
+    localparam int  HANG_EDGES     = 20;
+
+    string   access_modes   = "both";
+    realtime access_width   = 0.0;
+    int      access_offsets = 0;
+    int      access_passed  = 0;
+    int      access_error   = 0;
+    int      access_okay    = 0;
+    int      access_hangs   = 0;
+
+    // Shortest time after which both clocks return to the same phase
+    function automatic realtime phase_repeat();
+        realtime span;
+        realtime rest;
+        for (int k = 1; k <= 5000; k++) begin
+            span = 2.0 * FAB_HALF * k;
+            rest = span - core_period * $floor(span / core_period);
+            if (rest < 0.001 || core_period - rest < 0.001)
+                return span;
+        end
+        return -1.0;
+    endfunction
+
+    task automatic set_core_period(input real period);
+        @(posedge core_clk);
+        core_period = period;
+        wait_core(4);
+    endtask
+
+    // Slave state in data-phase cycle "cycle" of an access of "length"
+    // cycles, counted from the edge that samples its address phase
+    function automatic string access_state(input int cycle, input int length, input bit paired);
+        if (cycle == 0)
+            return "transfer";
+        if (cycle == 1)
+            return "ADDRESS";
+        if (paired && cycle == 2)
+            return "REQUEST";
+        if (cycle >= length - 1)
+            return "final";
+        if (cycle >= length - 5)
+            return $sformatf("SETTLE %0d", cycle - length + 6);
+        return $sformatf("WAIT %0d of %0d", cycle - 1, length - 7);
+    endfunction
+
+    // One access with a core reset pulse in one of its data-phase cycles,
+    // counted from the address edge or back from the end. A reference
+    // access at the same phase of the clocks gives the cycles. With
+    // "paired" set the access is the second of a back-to-back pair.
+    task automatic access_reset(input bit write, input bit paired, input bit from_end, input int index,
+                                output int length);
+        int          count;
+        int          last;
+        int          cycle;
+        int          edges;
+        logic [31:0] value;
+        realtime     repeat_time;
+        realtime     reference;
+        realtime     start;
+        realtime     address_edge;
+        realtime     pulse;
+        realtime     deadline;
+        bit          hung;
+        bit          okay_due;
+        bit          passed;
+        string       mode;
+        string       kind;
+        string       state;
+        string       due;
+        string       outcome;
+
+        count = paired ? 2 : 1;
+        last  = count - 1;
+        mode  = test_mode ? "test" : "func";
+        kind  = write ? "write" : "read";
+        value = 32 + $urandom_range(60000);
+        if (value == reg_reset(REG_LOOP_LEN))
+            value++;
+        bus_write(REG_LOOP_LEN, value);
+
+        // reference
+        repeat_time = phase_repeat();
+        u_host.align();
+        for (int i = 0; i < count; i++)
+            u_host.set_entry(i, write, REG_LOOP_LEN, value);
+        u_host.run(count);
+        reference    = u_host.list_start[0];
+        address_edge = paired ? u_host.list_end[0] : fab_edge_after(reference, 1);
+        length       = int'((u_host.list_end[last] - address_edge) / (2.0 * FAB_HALF));
+        for (int i = 0; i < count; i++)
+            check(u_host.list_done[i] && !u_host.list_error[i] && (write || u_host.list_rdata[i] == value),
+                  $sformatf("%s-mode reference %s %0d: done %0b, error %0b, data 0x%08h", mode, kind, i,
+                            u_host.list_done[i], u_host.list_error[i], u_host.list_rdata[i]));
+        check(repeat_time > 0.0, $sformatf("no common period of core_clk (%0.3f ns) and fab_clk", core_period));
+        check(length >= 8, $sformatf("%s-mode reference %s of only %0d cycles", mode, kind, length));
+        if (repeat_time <= 0.0 || length < 8)
+            return;
+        cycle = from_end ? length - index : index;
+        if (cycle < 0)
+            cycle = 0;
+
+        // The same access at the same phase, with the pulse centred in
+        // its cycle
+        start = reference + repeat_time * ($floor(($realtime - reference) / repeat_time) + 1.0);
+        wait_until(start);
+        address_edge += start - reference;
+        pulse         = address_edge + 2.0 * FAB_HALF * cycle + FAB_HALF - access_width / 2.0;
+        deadline      = fab_edge_after(pulse, 6);
+        for (int i = 0; i < count; i++)
+            u_host.set_entry(i, write, REG_LOOP_LEN, (write && i == last) ? value ^ 32'h0000_5A5A : value);
+        hung = 1'b0;
+        fork
+            u_host.run(count);
+            begin
+                wait_until(pulse);
+                core_rst_n = 1'b0;
+                forget_core_state();
+                #(access_width);
+                release_core_reset();
+            end
+            begin
+                // A hang is ended by a fabric reset, so that the run goes on.
+                wait_until(pulse);
+                edges = 0;
+                while (u_host.run_request && edges < HANG_EDGES) begin
+                    @(posedge fab_clk);
+                    edges++;
+                end
+                #(FAB_HALF / 2.0);
+                if (u_host.run_request) begin
+                    hung      = 1'b1;
+                    fab_rst_n = 1'b0;
+                    wait_fab(2);
+                    fab_rst_n = 1'b1;
+                end
+            end
+        join
+
+        // outcome
+        state    = access_state(cycle, length, paired);
+        okay_due = (cycle >= length - 3);
+        due      = okay_due ? "OKAY" : "ERROR";
+        if (hung || !u_host.list_done[last]) begin
+            outcome = $sformatf("hang, no response %0d fab_clk edges after the reset, ended by a fabric reset",
+                                HANG_EDGES);
+            access_hangs++;
+        end else begin
+            edges = int'($floor((u_host.list_end[last] - pulse) / (2.0 * FAB_HALF))) + 1;
+            if (u_host.list_error[last]) begin
+                outcome = $sformatf("ERROR at edge %0d", edges);
+                access_error++;
+            end else begin
+                outcome = $sformatf("OKAY at edge %0d", edges);
+                access_okay++;
+                if (!write)
+                    outcome = {outcome, $sformatf(" with 0x%08h", u_host.list_rdata[last])};
+            end
+        end
+        passed = !hung && u_host.list_done[last] && u_host.list_error[last] == !okay_due
+                 && (write || u_host.list_error[last] || u_host.list_rdata[last] == value)
+                 && u_host.list_end[last] <= deadline + 0.001 && u_host.list_start[0] == start;
+        if (paired)
+            passed = passed && u_host.list_done[0] && !u_host.list_error[0]
+                     && (write || u_host.list_rdata[0] == value);
+        access_offsets++;
+        if (passed)
+            access_passed++;
+        note($sformatf("access reset: %s mode, %s, %s, +%0.1f ns (cycle %0d of %0d), %s due, %s: %s",
+                       mode, kind, state, pulse - address_edge, cycle, length, due, outcome,
+                       passed ? "pass" : "FAIL"));
+        check(u_host.list_start[0] == start,
+              $sformatf("%s-mode %s with a core reset in %s not started at its reference phase", mode, kind, state));
+        check(!paired || (u_host.list_done[0] && !u_host.list_error[0] && (write || u_host.list_rdata[0] == value)),
+              $sformatf("%s-mode %s ahead of a core reset in REQUEST: done %0b, error %0b, data 0x%08h",
+                        mode, kind, u_host.list_done[0], u_host.list_error[0], u_host.list_rdata[0]));
+        if (hung || !u_host.list_done[last])
+            check(1'b0, $sformatf("%s-mode %s with a core reset in %s: %s", mode, kind, state, outcome));
+        else begin
+            check(u_host.list_error[last] || okay_due,
+                  $sformatf("%s-mode %s with a core reset in %s: OKAY where ERROR is due", mode, kind, state));
+            check(!u_host.list_error[last] || !okay_due,
+                  $sformatf("%s-mode %s with a core reset in %s: ERROR where OKAY is due", mode, kind, state));
+            check(write || u_host.list_error[last] || u_host.list_rdata[last] == value,
+                  $sformatf("%s-mode read with a core reset in %s: OKAY with 0x%08h, 0x%08h due", mode, state,
+                            u_host.list_rdata[last], value));
+            check(u_host.list_end[last] <= deadline + 0.001,
+                  $sformatf("%s-mode %s with a core reset in %s ended at edge %0d after the reset, not by the sixth",
+                            mode, kind, state, edges));
+        end
+
+        // The fabric sees the core from the fourth edge after the release.
+        wait_until(fab_edge_after(core_release_time, 4) + TICK_DELAY);
+        expect_reg(REG_LOOP_LEN, reg_reset(REG_LOOP_LEN),
+                   $sformatf("first access after a %s-mode core reset in a %s in %s", mode, kind, state));
+        check_reset_values($sformatf("after a %s-mode core reset in a %s in %s", mode, kind, state));
+    endtask
+
+    task automatic access_reset_sweep();
+        bit  modes [2];
+        bit  write;
+        int  length;
+        real period;
+
+        case (access_modes)
+            "both":  modes = '{1'b1, 1'b1};
+            "func":  modes = '{1'b1, 1'b0};
+            "test":  modes = '{1'b0, 1'b1};
+            default: begin
+                check(1'b0, $sformatf("unknown +access_modes=%s, expected func, test or both", access_modes));
+                return;
+            end
+        endcase
+        period       = core_period;
+        access_width = 0.25 * core_period;
+
+        for (int mode = 0; mode < 2; mode++) begin
+            if (!modes[mode])
+                continue;
+            wait_fab(2);
+            test_mode = (mode == 1);
+            scan_en   = 1'b0;
+            wait_fab(2);
+            for (int kind = 0; kind < 2; kind++) begin
+                write = (kind == 1);
+
+                // from the address edge to the last WAIT cycle
+                access_reset(write, 1'b0, 1'b0, 0, length);
+                access_reset(write, 1'b0, 1'b0, 1, length);
+                for (int cycle = 2; cycle <= length - 6; cycle++)
+                    access_reset(write, 1'b0, 1'b0, cycle, length);
+
+                // settling cycles and the final cycle, back from the end
+                for (int back = 5; back >= 1; back--)
+                    access_reset(write, 1'b0, 1'b1, back, length);
+
+                // REQUEST, in the second of two back-to-back accesses
+                set_core_period(REQUEST_PERIOD);
+                access_reset(write, 1'b1, 1'b0, 2, length);
+                set_core_period(period);
+            end
+            wait_fab(2);
+            test_mode = 1'b0;
+            wait_fab(2);
+        end
+        note($sformatf("access reset: %0d offsets, %0d passed, %0d ERROR, %0d OKAY, %0d hangs",
+                       access_offsets, access_passed, access_error, access_okay, access_hangs));
+        check(access_offsets > 0, "access reset sweep ran no offset");
+    endtask
+
     task automatic test_core_reset();
         int          prefix;
         logic [31:0] data;
@@ -1730,10 +1999,12 @@
         realtime     delay;
 
         start_run();
-        time_limit = 3.0e6;
+        time_limit  = 5.0e6;
+        cycle_limit = 800000;
         check_reset_values("after the first reset");
         core_reset_sweep();
         check_reset_values("after the core reset sweep");
+        access_reset_sweep();
 
         // core reset in traffic, with an access in flight
         prefix = (sample_count < 3000) ? sample_count : 3000;
@@ -2716,7 +2987,8 @@
         void'($value$plusargs("case=%s", case_name));
         void'($value$plusargs("cases=%s", case_root));
         void'($value$plusargs("seed=%d", seed));
-        void'($urandom(seed));
+        void'($value$plusargs("access_modes=%s", access_modes));
+        void'($urandom(process_seed(0)));
         for (int log = 0; log < 2; log++)
             auto_release[log] = 1'b1;
 
