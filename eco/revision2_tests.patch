Tests of revision 2 of ttr_monitor: ID reads 0x54545202 in both benches, and
the testbench's backpressure run adds a transfer from the full stream FIFO in
the cycle of a byte's arrival, which must store that byte.

--- a/tb/ttr_monitor_tb.sv
+++ b/tb/ttr_monitor_tb.sv
@@ -63,7 +63,7 @@
     localparam logic [13:0] PLOG_BASE             = 14'h2000;
     localparam logic [13:0] BANK_STRIDE           = 14'h0800;
 
-    localparam logic [31:0] ID_VALUE = 32'h5454_5201;
+    localparam logic [31:0] ID_VALUE = 32'h5454_5202;
 
     localparam int BIT_DUMP_READY      = 0;
     localparam int BIT_DLOG_FULL       = 1;
@@ -533,6 +533,7 @@
     localparam int READY_HIGH   = 0;
     localparam int READY_RANDOM = 1;
     localparam int READY_LOW    = 2;
+    localparam int READY_TAKE   = 3;
 
     int  strobe_mode    = STROBE_STOP;
     int  strobe_percent = 50;
@@ -547,6 +548,7 @@
     int  bytes_total      = 0;
     int  ready_mode     = READY_HIGH;
     int  ready_percent  = 80;
+    longint take_cycle  = -1;
     int  junk_sent      = 0;
     int  sample_cycle   [MAX_SAMPLES];
 
@@ -619,6 +621,7 @@
                         received_at_hold = bytes_total;
                     dec_ready = 1'b0;
                 end
+                READY_TAKE:   dec_ready = (core_cycle + 1 == take_cycle);
                 default:      dec_ready = ($urandom_range(99) < ready_percent);
             endcase
             ready_mode_before = ready_mode;
@@ -2324,6 +2327,171 @@
     // Run: backpressure
     // ---------------------------------------------------------------
 
+    // Transfer from the full FIFO in a byte's arrival cycle
+    // With the stream held the FIFO stays at 16 bytes and drops every byte
+    // that arrives, so the first drop after a clear of STREAM_OVERFLOW,
+    // read at irq, is the first byte of a traceback's burst. Two burst
+    // starts plan the next, and dec_ready is high in its first cycle only.
+    // A drop in the next cycle shows that the FIFO was full again, so the
+    // byte of the transfer cycle was stored. A drop in the transfer cycle
+    // itself is that byte lost.
+    localparam int FULL_TAKE_GOAL  = 4;
+    localparam int FULL_TAKE_TRIES = 10;
+
+    int     full_take_reached = 0;
+    bit     full_take_full    = 1'b0;
+    int     anchor_count      = 0;
+    int     anchor_position   [FULL_TAKE_TRIES];
+    int     anchor_drops      [FULL_TAKE_TRIES];
+    longint anchor_cycle      [FULL_TAKE_TRIES];
+
+    task automatic clear_stream_overflow(output longint cycle);
+        access_cycle = -1;
+        bus_write(REG_STATUS, 1 << BIT_STREAM_OVERFLOW);
+        cycle = access_cycle;
+        wait_core(2);
+    endtask
+
+    // First drop after the clear that took effect in cycle "cleared", or
+    // -1. A drop in the clear's own cycle leaves irq high, which gives -1.
+    function automatic longint drop_after(input longint cleared);
+        longint rise;
+        if (cleared < 0 || irq_at(cleared + 1) !== 1'b0)
+            return -1;
+        rise = irq_rise(cleared + 1, core_cycle - 1);
+        return (rise < 0) ? -1 : rise - 1;
+    endfunction
+
+    task automatic wait_drop(input longint cleared, input int cycles, output longint drop);
+        longint limit;
+        limit = core_cycle + cycles;
+        drop  = drop_after(cleared);
+        while (drop < 0 && core_cycle < limit && cleared >= 0 && irq_at(cleared + 1) === 1'b0) begin
+            wait_core(1);
+            drop = drop_after(cleared);
+        end
+    endtask
+
+    task automatic full_take_try(input int burst);
+        longint      cleared;
+        longint      first;
+        longint      second;
+        longint      take;
+        longint      drop;
+        int          position;
+        logic [31:0] count;
+        string       outcome;
+
+        // Cadence
+        clear_stream_overflow(cleared);
+        wait_drop(cleared, 2 * burst, first);
+        clear_stream_overflow(cleared);
+        wait_drop(cleared, 2 * burst, second);
+        clear_stream_overflow(cleared);
+        bus_read(REG_STREAM_DROP_COUNT, count);
+        take = 2 * second - first;
+        if (first < 0 || second < 0 || take < core_cycle + 2) begin
+            note($sformatf("stream full-and-take: no burst start to plan on (drops in cycles %0d and %0d)",
+                           first, second));
+            return;
+        end
+
+        // One transfer, then the stream held again
+        position   = bytes_total + 16;
+        take_cycle = take;
+        ready_mode = READY_TAKE;
+        while (core_cycle < take + 8)
+            wait_core(1);
+        ready_mode     = READY_LOW;
+        take_cycle     = -1;
+        drop           = drop_after(cleared);
+        full_take_full = (drop > take);
+
+        if (drop == take || drop == take + 1) begin
+            full_take_reached++;
+            anchor_position[anchor_count] = position;
+            anchor_drops[anchor_count]    = count;
+            anchor_cycle[anchor_count]    = take;
+            anchor_count++;
+        end
+        if (drop == take + 1)
+            outcome = "byte stored";
+        else if (drop == take)
+            outcome = "byte dropped";
+        else if (drop >= 0 && drop < take)
+            outcome = "burst began before the transfer cycle";
+        else
+            outcome = "no byte arrived in the transfer cycle";
+        note($sformatf("stream full-and-take: bursts from cycles %0d and %0d, transfer in cycle %0d, first drop in cycle %0d, %s",
+                       first, second, take, drop, outcome));
+        check(drop != take,
+              $sformatf("stream full-and-take: byte arriving in core cycle %0d, in which the full FIFO gave a byte, was dropped and set STREAM_OVERFLOW",
+                        take));
+    endtask
+
+    // The bytes stored in the transfer cycles and the first byte after
+    // the release must stand in the stream where the drops counted before
+    // them put them.
+    task automatic check_full_take();
+        int     burst;
+        int     tries;
+        int     release_position;
+        int     index;
+        longint cleared;
+        longint drop;
+
+        burst = 64 * symbol_period;
+        set_irq_enable(1 << BIT_STREAM_OVERFLOW);
+        samples_free = 1'b1;
+        ready_mode   = READY_LOW;
+        start_samples(STROBE_EVERY, pause_point(sample_count + FLUSH_SAMPLES));
+
+        // Stream held until the FIFO drops
+        clear_stream_overflow(cleared);
+        wait_drop(cleared, 8 * burst, drop);
+        check(drop >= 0, "stream full-and-take: no drop with the stream held");
+        full_take_full = (drop >= 0);
+
+        tries = 0;
+        while (drop >= 0 && full_take_reached < FULL_TAKE_GOAL && tries < FULL_TAKE_TRIES
+               && next_sample + 4 * burst < sample_count) begin
+            full_take_try(burst);
+            tries++;
+        end
+        if (!full_take_full) begin
+            clear_stream_overflow(cleared);
+            wait_drop(cleared, 2 * burst, drop);
+            full_take_full = (drop >= 0);
+        end
+
+        // Release
+        release_position = full_take_full ? bytes_total + 16 : -1;
+        samples_free     = 1'b0;
+        ready_mode       = READY_RANDOM;
+        finish_traffic(1'b0);
+
+        $display("stream full-and-take: reached %0d times", full_take_reached);
+        note($sformatf("stream full-and-take: %0d tries, %0d bytes received, %0d dropped in all",
+                       tries, bytes_total, stream_drops));
+        check(full_take_reached > 0,
+              "stream full-and-take: never reached, no byte arrived in a transfer cycle of the full FIFO");
+        for (int a = 0; a < anchor_count; a++) begin
+            index = anchor_position[a] + anchor_drops[a];
+            check(anchor_position[a] < bytes_total && index < byte_count
+                  && received[anchor_position[a]] === bytes[index],
+                  $sformatf("stream full-and-take: byte of core cycle %0d missing, stream byte %0d is 0x%02h, model byte %0d after %0d drops is 0x%02h",
+                            anchor_cycle[a], anchor_position[a], received[anchor_position[a]], index,
+                            anchor_drops[a], bytes[index]));
+        end
+        index = release_position + stream_drops;
+        if (release_position >= 0 && release_position < bytes_total && index < byte_count)
+            check(received[release_position] === bytes[index],
+                  $sformatf("stream full-and-take: STREAM_DROP_COUNT %0d is not the bytes missing before stream byte %0d (0x%02h, model byte %0d is 0x%02h)",
+                            stream_drops, release_position, received[release_position], index, bytes[index]));
+        else
+            note("stream full-and-take: no byte after the release to check the drop count on");
+    endtask
+
     task automatic test_backpressure();
         int          prefix;
         logic [31:0] data;
@@ -2348,6 +2516,7 @@
         finish_traffic(1'b0);
         check_stream_gap();
         check_status_history(1'b0, 1'b1);
+        check_full_take();
     endtask
 
     // ---------------------------------------------------------------
--- a/tests/reset/ttr_reset_x_tb.sv
+++ b/tests/reset/ttr_reset_x_tb.sv
@@ -231,13 +231,13 @@
     // The fabric side sees the core out of reset four fabric edges later
     repeat (SETTLE_CYCLES) @(posedge fab_clk);
 
-    expect_read(14'h000, 32'h5454_5201,  "ID");
+    expect_read(14'h000, 32'h5454_5202,  "ID");
     expect_read(14'h004, dut.TONE_COUNT, "INFO");
     $display("INFO tone count %0d", last_read);
     expect_read(14'h00C, 32'd0,          "STATUS");
     expect_read(14'h014, 32'd1024,       "LOOP_LEN");
     expect_read(14'h018, 32'd16,         "DUMP_LOOPS");
-    expect_read(14'h000, 32'h5454_5201,  "ID");
+    expect_read(14'h000, 32'h5454_5202,  "ID");
 
     repeat (TAIL_CYCLES) @(posedge fab_clk);
 
