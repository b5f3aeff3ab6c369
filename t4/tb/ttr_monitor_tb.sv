// ---------------------------------------------------------------
// ttr_monitor_tb.sv  Self-checking top-level testbench of ttr_monitor
// ---------------------------------------------------------------

`timescale 1ns/1ps

module ttr_monitor_tb;

    // ---------------------------------------------------------------
    // Limits
    // ---------------------------------------------------------------

    localparam int MAX_SAMPLES = 1 << 16;
    localparam int MAX_WORDS   = 1 << 15;
    localparam int MAX_BYTES   = 1 << 13;
    localparam int MAX_CONFIG  = 256;
    localparam int MAX_DUMPS   = 4096;
    localparam int QUEUE_SIZE  = 1024;

    // A period's event (loop update, dump) follows its last sample by a
    // few samples of pipeline, which the bounds below enclose.
    localparam int LATENCY_LOW    = 4;
    localparam int LATENCY_HIGH   = 14;
    localparam int LATENCY_CYCLES = 8;

    // Results are taken as certain once this many further samples have
    // been accepted and this many cycles have passed.
    localparam int SETTLE_SAMPLES = 24;
    localparam int SETTLE_CYCLES  = 64;

    localparam int FLUSH_SAMPLES  = 64;

    localparam realtime FAB_HALF   = 10.0;
    localparam realtime FAB_PHASE  = 3.173;
    localparam realtime TICK_DELAY = 1.0;

    // ---------------------------------------------------------------
    // Register map
    // ---------------------------------------------------------------

    localparam logic [13:0] REG_ID                = 14'h000;
    localparam logic [13:0] REG_INFO              = 14'h004;
    localparam logic [13:0] REG_CONTROL           = 14'h008;
    localparam logic [13:0] REG_STATUS            = 14'h00C;
    localparam logic [13:0] REG_IRQ_ENABLE        = 14'h010;
    localparam logic [13:0] REG_LOOP_LEN          = 14'h014;
    localparam logic [13:0] REG_DUMP_LOOPS        = 14'h018;
    localparam logic [13:0] REG_CARRIER_K1        = 14'h020;
    localparam logic [13:0] REG_CARRIER_K2        = 14'h024;
    localparam logic [13:0] REG_CARRIER_K3        = 14'h028;
    localparam logic [13:0] REG_CARRIER_SHIFT     = 14'h02C;
    localparam logic [13:0] REG_SYM_FREQ          = 14'h040;
    localparam logic [13:0] REG_SYNC_WINDOW       = 14'h054;
    localparam logic [13:0] REG_SYNC_THRESHOLD    = 14'h058;
    localparam logic [13:0] REG_POWER_SHIFT       = 14'h05C;
    localparam logic [13:0] REG_CARRIER_STATE_F   = 14'h060;
    localparam logic [13:0] REG_CARRIER_STATE_R   = 14'h064;
    localparam logic [13:0] REG_SLIP_COUNT        = 14'h068;
    localparam logic [13:0] REG_STREAM_DROP_COUNT = 14'h06C;
    localparam logic [13:0] REG_DLOG_STATE        = 14'h070;
    localparam logic [13:0] REG_PLOG_STATE        = 14'h074;
    localparam logic [13:0] REG_LOG_ENTRIES       = 14'h078;
    localparam logic [13:0] REG_LOG_RELEASE       = 14'h07C;
    localparam logic [13:0] REG_TONE_BASE         = 14'h100;
    localparam logic [13:0] REG_DUMP_COUNT        = 14'h200;
    localparam logic [13:0] DLOG_BASE             = 14'h1000;
    localparam logic [13:0] PLOG_BASE             = 14'h2000;
    localparam logic [13:0] BANK_STRIDE           = 14'h0800;

    localparam logic [31:0] ID_VALUE = 32'h5454_5201;

    localparam int BIT_DUMP_READY      = 0;
    localparam int BIT_DLOG_FULL       = 1;
    localparam int BIT_PLOG_FULL       = 2;
    localparam int BIT_DLOG_OVERFLOW   = 3;
    localparam int BIT_PLOG_OVERFLOW   = 4;
    localparam int BIT_STREAM_OVERFLOW = 5;
    localparam int BIT_SYMBOL_SLIP     = 6;

    localparam int DOPPLER = 0;
    localparam int POWER   = 1;

    // ---------------------------------------------------------------
    // Design under test
    // ---------------------------------------------------------------

    logic        core_clk   = 1'b0;
    logic        fab_clk    = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        fab_rst_n  = 1'b0;
    logic [15:0] dc_i       = '0;
    logic [15:0] dc_q       = '0;
    logic        dc_valid   = 1'b0;
    logic [7:0]  dec_data;
    logic        dec_valid;
    logic        dec_ready  = 1'b1;
    logic        irq;
    logic        scan_en    = 1'b0;
    logic        test_mode  = 1'b0;
    logic [7:0]  scan_in    = '0;
    logic [7:0]  scan_out;

    logic        ahb_hsel;
    logic [13:0] ahb_haddr;
    logic [1:0]  ahb_htrans;
    logic        ahb_hwrite;
    logic [2:0]  ahb_hsize;
    logic [31:0] ahb_hwdata;
    logic        ahb_hready;
    logic [31:0] ahb_hrdata;
    logic        ahb_hreadyout;
    logic        ahb_hresp;

    // The block is the only slave, so its HREADYOUT is the bus HREADY.
    assign ahb_hready = ahb_hreadyout;

    ttr_monitor_t4 dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .dc_i          (dc_i),
        .dc_q          (dc_q),
        .dc_valid      (dc_valid),
        .dec_data      (dec_data),
        .dec_valid     (dec_valid),
        .dec_ready     (dec_ready),
        .irq           (irq),
        .fab_clk       (fab_clk),
        .fab_rst_n     (fab_rst_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    ttr_ahb_master u_host (
        .fab_clk   (fab_clk),
        .fab_rst_n (fab_rst_n),
        .hsel      (ahb_hsel),
        .haddr     (ahb_haddr),
        .htrans    (ahb_htrans),
        .hwrite    (ahb_hwrite),
        .hsize     (ahb_hsize),
        .hwdata    (ahb_hwdata),
        .hrdata    (ahb_hrdata),
        .hreadyout (ahb_hreadyout),
        .hresp     (ahb_hresp)
    );

    // ---------------------------------------------------------------
    // Run control
    // ---------------------------------------------------------------

    string   test_name   = "";
    string   case_name   = "";
    string   case_root   = "tests/cases";
    int      seed        = 1;
    real     core_period = 7.14;
    int      errors      = 0;
    int      checks      = 0;
    longint  core_cycle  = 0;
    longint  cycle_limit = 0;
    realtime time_limit  = 0.0;

    function automatic void check(input bit ok, input string text);
        checks++;
        if (!ok) begin
            errors++;
            $display("[%0.2f ns] FAIL %s", $realtime, text);
        end
    endfunction

    function automatic void note(input string text);
        $display("[%0.2f ns] %s", $realtime, text);
    endfunction

    // Seed of a process's own generator, from +seed and the process's
    // number. Each process that draws random values seeds itself, because
    // the four-state simulator gives every process a generator of its own.
    function automatic int process_seed(input int process_number);
        int value;
        value = 1;
        void'($value$plusargs("seed=%d", value));
        return value * 7919 + process_number;
    endfunction

    task automatic finish_run();
        errors += u_host.failures;
        $display("FIGURE cycles %0d", core_cycle);
        if (errors == 0) begin
            $display("%s: %0d checks passed", test_name, checks);
            $display("BENCH PASS");
        end else begin
            $display("%s: %0d of %0d checks failed", test_name, errors, checks);
            $display("BENCH FAIL");
            $error("%0d checks failed", errors);
        end
        $finish;
    endtask

    always @(posedge core_clk)
        core_cycle <= core_cycle + 1;

    // Bridge request of the last write
    // The request rises at the second fab_clk edge after the edge that
    // samples the write's address phase, and the core samples it at the
    // next core_clk edge.
    realtime write_address_edge = -1.0;
    realtime write_request_edge = -1.0;
    realtime write_sample_edge  = -1.0;
    int      write_edge_count   = 0;

    always @(posedge fab_clk) begin
        if (write_edge_count > 0) begin
            write_edge_count = write_edge_count - 1;
            if (write_edge_count == 0)
                write_request_edge = $realtime;
        end
        if (fab_rst_n && ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hwrite) begin
            write_address_edge = $realtime;
            write_edge_count   = 2;
        end
    end

    always @(posedge core_clk)
        if (write_request_edge > 0.0 && write_sample_edge < write_request_edge)
            write_sample_edge = $realtime;

    // Core cycle of the last access
    // The core performs an access in the cycle that ends at the third
    // core_clk edge after the one that samples its request. Cycle k ends
    // at the edge after which core_cycle is k.
    int     access_edge_count = 0;
    bit     access_requested  = 1'b0;
    longint access_cycle      = -1;

    always @(posedge fab_clk) begin
        if (access_edge_count > 0) begin
            access_edge_count = access_edge_count - 1;
            if (access_edge_count == 0)
                access_requested = 1'b1;
        end
        if (fab_rst_n && ahb_hsel && ahb_htrans[1] && ahb_hready)
            access_edge_count = 2;
    end

    always @(posedge core_clk)
        if (access_requested) begin
            access_cycle     = core_cycle + 1 + 3;
            access_requested = 1'b0;
        end

    // irq after each core_clk edge, by cycle
    // The entry of cycle k is written at the edge that ends cycle k + 1,
    // so the last valid one is that of core_cycle - 1.
    localparam int HISTORY = 8192;

    logic irq_after [HISTORY];

    always @(posedge core_clk)
        irq_after[int'(core_cycle % HISTORY)] <= irq;

    function automatic logic irq_at(input longint cycle);
        return irq_after[int'(cycle % HISTORY)];
    endfunction

    // First cycle in (from, to] after which irq is high, having been low
    function automatic longint irq_rise(input longint from, input longint to);
        for (longint k = from + 1; k <= to; k++)
            if (irq_at(k) === 1'b1 && irq_at(k - 1) === 1'b0)
                return k;
        return -1;
    endfunction

    // Each run sets its own limit, in cycles and in time.
    initial begin
        wait (cycle_limit != 0);
        fork
            wait (core_cycle > cycle_limit);
            wait (time_limit != 0.0 && $realtime > time_limit);
        join_any
        check(1'b0, $sformatf("watchdog: run not finished after %0d cycles", core_cycle));
        finish_run();
    end

    bit verbose = 1'b0;

    task automatic wait_core(input int count);
        repeat (count) @(posedge core_clk);
        #(TICK_DELAY);
    endtask

    task automatic wait_fab(input int count);
        repeat (count) @(posedge fab_clk);
        #(TICK_DELAY);
    endtask

    // ---------------------------------------------------------------
    // Clocks
    // ---------------------------------------------------------------

    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        fork
            forever begin
                #(core_period / 2.0);
                core_clk = ~core_clk;
            end
            begin
                #(FAB_PHASE);
                forever begin
                    fab_clk = ~fab_clk;
                    #(FAB_HALF);
                end
            end
        join_none
    end

    // ---------------------------------------------------------------
    // Case data
    // ---------------------------------------------------------------

    logic [31:0] meta       [16];
    logic [31:0] config_mem [MAX_CONFIG];
    logic [31:0] samples    [MAX_SAMPLES];
    logic [31:0] doppler    [MAX_WORDS];
    logic [31:0] power      [MAX_WORDS];
    logic [31:0] dumps      [MAX_WORDS];
    logic [31:0] state_mem  [MAX_WORDS];
    logic [7:0]  bytes      [MAX_BYTES];

    int sample_count;
    int tone_count;
    int loop_len;
    int dump_loops;
    int dump_period;
    int doppler_units;
    int dump_units;
    int byte_count;
    int slip_count;
    int config_count;
    int symbol_period;
    int power_bank_units;

    task automatic load_case();
        string folder;

        folder = {case_root, "/", case_name, "/"};
        for (int i = 0; i < 16; i++)
            meta[i] = 'x;
        $readmemh({folder, "meta.hex"}, meta);
        $readmemh({folder, "config.hex"}, config_mem);
        $readmemh({folder, "samples.hex"}, samples);
        $readmemh({folder, "doppler.hex"}, doppler);
        $readmemh({folder, "power.hex"}, power);
        $readmemh({folder, "dumps.hex"}, dumps);
        $readmemh({folder, "state.hex"}, state_mem);
        $readmemh({folder, "bytes.hex"}, bytes);

        if ($isunknown(meta[0]) || $isunknown(meta[10])) begin
            check(1'b0, $sformatf("case files missing or incomplete in %s", folder));
            finish_run();
        end

        sample_count  = meta[0];
        tone_count    = meta[1];
        loop_len      = meta[2];
        dump_loops    = meta[3];
        doppler_units = meta[4];
        dump_units    = meta[5];
        byte_count    = meta[6];
        slip_count    = meta[8];
        config_count  = meta[9];
        symbol_period = meta[10];
        dump_period   = loop_len * dump_loops;
        power_bank_units = 256 / tone_count;

        check(sample_count + 4 * loop_len < MAX_SAMPLES, "case has more samples than the bench holds");
        check(2 * doppler_units < MAX_WORDS && 2 * dump_units * tone_count < MAX_WORDS
              && dump_units * (1 + 4 * tone_count) < MAX_WORDS && byte_count < MAX_BYTES
              && 2 * config_count <= MAX_CONFIG && dump_units < MAX_DUMPS,
              "case is larger than the bench holds");
        check(loop_len >= 32 && dump_loops >= 1, "case has a loop or dump period out of range");
        note($sformatf("case %s: %0d samples, %0d tones, LOOP_LEN %0d, DUMP_LOOPS %0d, %0d updates, %0d dumps, %0d bytes, %0d slips",
                       case_name, sample_count, tone_count, loop_len, dump_loops, doppler_units,
                       dump_units, byte_count, slip_count));
    endtask

    function automatic logic [31:0] sample_word(input int index);
        if (index < sample_count)
            return samples[index];
        return '0;
    endfunction

    function automatic logic [31:0] dump_word(input int dump, input int word);
        return dumps[(dump - 1) * (1 + 4 * tone_count) + word];
    endfunction

    // Words of log entry "entry" of a unit (a loop update, or a dump)
    function automatic logic [31:0] log_model_word(input int log, input int unit, input int entry,
                                                   input int half);
        if (log == DOPPLER)
            return doppler[2 * unit + half];
        return power[2 * (unit * tone_count + entry) + half];
    endfunction

    function automatic int log_model_units(input int log);
        return (log == DOPPLER) ? doppler_units : dump_units;
    endfunction

    // ---------------------------------------------------------------
    // Register model
    // ---------------------------------------------------------------

    localparam int KIND_ABSENT = 0;
    localparam int KIND_RW     = 1;
    localparam int KIND_RO     = 2;
    localparam int KIND_W1C    = 3;
    localparam int KIND_WO     = 4;

    function automatic int reg_kind(input logic [13:0] addr);
        int j;
        if (addr >= 14'h1000)
            return KIND_ABSENT;
        if (addr[1:0] != 2'b00)
            return KIND_ABSENT;
        if (addr >= REG_TONE_BASE && addr < REG_TONE_BASE + 14'h100) begin
            j = int'(addr - REG_TONE_BASE) >> 4;
            if (j >= tone_count)
                return KIND_ABSENT;
            case (addr[3:0])
                4'h0:    return KIND_RW;
                4'h4:    return KIND_RW;
                4'h8:    return KIND_RO;
                default: return KIND_ABSENT;
            endcase
        end
        if (addr >= REG_DUMP_COUNT && addr < REG_DUMP_COUNT + 14'h100) begin
            if (addr == REG_DUMP_COUNT)
                return KIND_RO;
            j = int'(addr - REG_DUMP_COUNT - 14'd4) >> 4;
            return (j < tone_count) ? KIND_RO : KIND_ABSENT;
        end
        case (addr)
            14'h000, 14'h004:                                     return KIND_RO;
            14'h008, 14'h010:                                     return KIND_RW;
            14'h00C:                                              return KIND_W1C;
            14'h07C:                                              return KIND_WO;
            14'h060, 14'h064, 14'h068, 14'h06C, 14'h070, 14'h074,
            14'h078:                                              return KIND_RO;
            default:                                              ;
        endcase
        if (addr >= 14'h014 && addr <= 14'h05C)
            return KIND_RW;
        return KIND_ABSENT;
    endfunction

    function automatic logic [31:0] reg_mask(input logic [13:0] addr);
        if (addr >= REG_TONE_BASE && addr < REG_TONE_BASE + 14'h100)
            return (addr[3:0] == 4'h0) ? 32'hFFFF_FFFF : 32'h0000_FFFF;
        case (addr)
            14'h008:                   return 32'h0000_0001;
            14'h010:                   return 32'h0000_007F;
            14'h014:                   return 32'h0000_FFFF;
            14'h018:                   return 32'h0000_00FF;
            14'h01C, 14'h030, 14'h040: return 32'hFFFF_FFFF;
            14'h020, 14'h024, 14'h028,
            14'h034, 14'h038, 14'h044,
            14'h048, 14'h058:          return 32'h0000_FFFF;
            14'h02C, 14'h03C, 14'h04C,
            14'h050:                   return 32'h0000_001F;
            14'h054:                   return 32'h0000_03FF;
            14'h05C:                   return 32'h0000_1F1F;
            default:                   return 32'h0000_0000;
        endcase
    endfunction

    // Value that a RW register holds after a write of data
    function automatic logic [31:0] reg_stored(input logic [13:0] addr, input logic [31:0] data);
        logic [31:0] value;
        value = data & reg_mask(addr);
        if (addr == REG_LOOP_LEN && value < 32)
            value = 32;
        if (addr == REG_DUMP_LOOPS && value == 0)
            value = 1;
        if (addr == REG_SYM_FREQ && data > 32'h4000_0000)
            value = 32'h4000_0000;
        return value;
    endfunction

    function automatic logic [31:0] reg_reset(input logic [13:0] addr);
        case (addr)
            REG_ID:             return ID_VALUE;
            REG_INFO:           return tone_count;
            REG_LOOP_LEN:       return 1024;
            REG_DUMP_LOOPS:     return 16;
            REG_SYNC_THRESHOLD: return 32'h0000_FFFF;
            REG_LOG_ENTRIES:    return 256 | ((power_bank_units * tone_count) << 16);
            default:            return 0;
        endcase
    endfunction

    logic [31:0] reg_shadow [logic [13:0]];

    // Every RW register, in address order
    logic [13:0] rw_list [64];
    int          rw_count;

    task automatic build_rw_list();
        rw_count = 0;
        for (logic [13:0] a = 0; a < 14'h300; a += 4)
            if (reg_kind(a) == KIND_RW) begin
                rw_list[rw_count] = a;
                rw_count++;
            end
    endtask

    // ---------------------------------------------------------------
    // Sample and ready driver
    // ---------------------------------------------------------------

    localparam int STROBE_STOP   = 0;
    localparam int STROBE_EVERY  = 1;
    localparam int STROBE_THIRD  = 2;
    localparam int STROBE_BURSTS = 3;
    localparam int STROBE_RANDOM = 4;

    localparam int READY_HIGH   = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_LOW    = 2;

    int  strobe_mode    = STROBE_STOP;
    int  strobe_percent = 50;
    bit  junk_strobes   = 1'b0;
    int  next_sample    = 0;
    int  sample_limit   = 0;
    int  pause_phase    = -1;
    bit  paused         = 1'b0;
    bit  samples_free   = 1'b0;
    int  received_at_hold = 0;
    int  ready_mode_before = READY_HIGH;
    int  bytes_total      = 0;
    int  ready_mode     = READY_HIGH;
    int  ready_percent  = 80;
    int  junk_sent      = 0;
    int  sample_cycle   [MAX_SAMPLES];

    int  third_phase = 0;
    int  burst_left  = 0;
    int  gap_left    = 0;

    // Sample gate_sample waits for core cycle gate_cycle.
    int     gate_sample = -1;
    longint gate_cycle  = 0;

    function automatic bit strobe_pattern();
        bit strobe;
        strobe = 1'b0;
        case (strobe_mode)
            STROBE_EVERY:  strobe = 1'b1;
            STROBE_THIRD: begin
                strobe      = (third_phase == 0);
                third_phase = (third_phase + 1) % 3;
            end
            STROBE_BURSTS: begin
                if (burst_left == 0 && gap_left == 0) begin
                    burst_left = 1 + $urandom_range(62);
                    gap_left   = $urandom_range(15);
                end
                if (burst_left > 0) begin
                    strobe = 1'b1;
                    burst_left--;
                end else
                    gap_left--;
            end
            STROBE_RANDOM: strobe = ($urandom_range(99) < strobe_percent);
            default:       strobe = 1'b0;
        endcase
        return strobe;
    endfunction

    // A pause stops the strobes at a sample index with phase pause_phase
    // in the loop period, where every event of the samples sent so far
    // has happened and none of the next period has.
    initial begin
        void'($urandom(process_seed(1)));
        forever begin
            @(posedge core_clk);
            #(TICK_DELAY);

            if (pause_phase >= 0 && !junk_strobes && next_sample % loop_len == pause_phase)
                paused = 1'b1;

            dc_valid = 1'b0;
            dc_i     = 16'($urandom);
            dc_q     = 16'($urandom);
            if (strobe_pattern()) begin
                if (junk_strobes) begin
                    dc_valid = 1'b1;
                    junk_sent++;
                end else if (!paused && !held_by_logs() && next_sample < sample_limit
                             && !(next_sample == gate_sample && core_cycle < gate_cycle)) begin
                    dc_valid                  = 1'b1;
                    {dc_i, dc_q}              = sample_word(next_sample);
                    sample_cycle[next_sample] = int'(core_cycle);
                    next_sample++;
                end
            end

            case (ready_mode)
                READY_HIGH:   dec_ready = 1'b1;
                READY_LOW: begin
                    if (ready_mode_before != READY_LOW)
                        received_at_hold = bytes_total;
                    dec_ready = 1'b0;
                end
                default:      dec_ready = ($urandom_range(99) < ready_percent);
            endcase
            ready_mode_before = ready_mode;
        end
    end

    task automatic start_samples(input int mode, input int limit);
        strobe_mode  = mode;
        sample_limit = limit;
        pause_phase  = -1;
        paused       = 1'b0;
    endtask

    // Stops the strobes at the next pause point and waits for every
    // result of the samples sent to settle.
    task automatic pause_samples();
        if (loop_len - 2 < SETTLE_SAMPLES) begin
            check(1'b0, "loop period too short for an exact pause");
            return;
        end
        pause_phase = loop_len - 2;
        while (!paused && next_sample < sample_limit)
            wait_core(1);
        wait_core(200);
    endtask

    task automatic resume_samples();
        pause_phase = -1;
        paused      = 1'b0;
    endtask

    // True where every result of the samples sent is known to be out and
    // none of the next period's has begun
    function automatic bit stopped_exact();
        if (!(paused || next_sample >= sample_limit) || next_sample % loop_len != loop_len - 2)
            return 1'b0;
        return next_sample == 0 || core_cycle > sample_cycle[next_sample - 1] + 150;
    endfunction

    // Conservative count of results of the samples sent so far
    function automatic int units_done(input int period);
        int count;
        int last;
        count = 0;
        if (stopped_exact())
            return next_sample / period;
        while (1) begin
            last = (count + 1) * period - 1 + SETTLE_SAMPLES;
            if (last >= next_sample)
                break;
            if (longint'(sample_cycle[last]) + SETTLE_CYCLES > core_cycle)
                break;
            count++;
        end
        return count;
    endfunction

    // Core cycles within which dump m (from 1) can happen; the upper
    // bound is -1 while its samples are not all sent.
    function automatic longint dump_window_low(input int dump);
        int index;
        index = dump * dump_period - 1 + LATENCY_LOW;
        if (index >= next_sample)
            return 64'sd1 << 60;
        return longint'(sample_cycle[index]);
    endfunction

    function automatic longint dump_window_high(input int dump);
        int index;
        index = dump * dump_period - 1 + LATENCY_HIGH;
        if (index >= next_sample)
            return 64'sd1 << 60;
        return longint'(sample_cycle[index]) + LATENCY_CYCLES;
    endfunction

    // ---------------------------------------------------------------
    // Stream checker
    // ---------------------------------------------------------------

    bit   monitors_on   = 1'b0;
    bit   drops_allowed = 1'b0;
    int   byte_index    = 0;
    int   byte_skipped  = 0;
    int   stream_drops  = 0;
    logic prev_valid    = 1'b0;
    logic prev_ready    = 1'b0;
    logic prev_rst_n    = 1'b0;
    logic [7:0] prev_data = '0;

    logic [7:0] received [MAX_BYTES];

    task automatic take_byte(input logic [7:0] value);
        int skip;
        if (bytes_total < MAX_BYTES)
            received[bytes_total] = value;
        bytes_total++;
        if (byte_index >= byte_count)
            return;
        if (value == bytes[byte_index]) begin
            byte_index++;
            return;
        end
        // With drops allowed the index follows the earliest match, as a
        // count of progress. The exact check of the gap comes at the end.
        if (drops_allowed) begin
            skip = 1;
            while (byte_index + skip < byte_count && bytes[byte_index + skip] != value)
                skip++;
            if (byte_index + skip < byte_count) begin
                byte_skipped += skip;
                byte_index   += skip + 1;
                return;
            end
        end
        check(1'b0, $sformatf("decoded byte %0d is 0x%02h, model 0x%02h", byte_index, value,
                              bytes[byte_index]));
        byte_index++;
    endtask

    always @(posedge core_clk) begin
        if (monitors_on) begin
            if (!core_rst_n) begin
                if (dec_valid !== 1'b0)
                    check(1'b0, "dec_valid not low during a core reset");
            end else begin
                if ($isunknown(dec_valid) || (dec_valid && $isunknown(dec_data)))
                    check(1'b0, "dec_valid or dec_data unknown");
                if (prev_rst_n && prev_valid && !prev_ready && !(dec_valid && dec_data == prev_data))
                    check(1'b0, "byte withdrawn or changed before its transfer");
                if (dec_valid && dec_ready)
                    take_byte(dec_data);
            end
        end
        prev_valid <= dec_valid;
        prev_ready <= dec_ready;
        prev_data  <= dec_data;
        prev_rst_n <= core_rst_n;
    end

    // ---------------------------------------------------------------
    // Interrupt monitor
    // ---------------------------------------------------------------

    logic   irq_prev       = 1'b0;
    longint irq_rise_cycle = -1;
    bit     irq_quiet      = 1'b0;

    always @(posedge core_clk) begin
        if (monitors_on && core_rst_n) begin
            if ($isunknown(irq))
                check(1'b0, "irq unknown");
            if (irq && !irq_prev)
                irq_rise_cycle <= core_cycle;
            if (irq_quiet && irq)
                check(1'b0, "irq high with every enable clear");
        end
        irq_prev <= irq;
    end

    // ---------------------------------------------------------------
    // Host access
    // ---------------------------------------------------------------

    logic [31:0] irq_enable   = '0;
    logic [6:0]  status_seen  = '0;
    logic [6:0]  status_owed  = '0;
    bit          clear_check  = 1'b0;
    bit          irq_at_clear = 1'b0;

    task automatic bus_read(input logic [13:0] addr, output logic [31:0] data);
        bit error;
        u_host.read(addr, data, error);
        check(!error, $sformatf("read of 0x%04h answered ERROR", addr));
        check(!$isunknown(data), $sformatf("read of 0x%04h gave unknown bits 0x%08h", addr, data));
    endtask

    task automatic bus_write(input logic [13:0] addr, input logic [31:0] data);
        bit error;
        u_host.write(addr, data, error);
        check(!error, $sformatf("write of 0x%04h answered ERROR", addr));
    endtask

    task automatic expect_reg(input logic [13:0] addr, input logic [31:0] value, input string text);
        logic [31:0] data;
        bus_read(addr, data);
        check(data === value, $sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h",
                                        text, addr, data, value));
    endtask

    task automatic set_irq_enable(input logic [31:0] value);
        bus_write(REG_IRQ_ENABLE, value);
        irq_enable                 = value & 32'h7F;
        reg_shadow[REG_IRQ_ENABLE] = irq_enable;
    endtask

    // Reads STATUS and checks it against irq and the events owed
    task automatic read_status(output logic [31:0] status);
        bus_read(REG_STATUS, status);
        check((status & ~32'h7F) == 0, $sformatf("STATUS has unused bits set: 0x%08h", status));
        if (clear_check && (status & irq_enable) == 0)
            check(!irq_at_clear, "irq still high after the write that cleared every enabled status bit");
        clear_check = 1'b0;
        if ((status & irq_enable) != 0)
            check(irq === 1'b1, $sformatf("STATUS 0x%02h has an enabled bit but irq is low", status));
        check((status[6:0] & status_owed) == status_owed,
              $sformatf("STATUS 0x%02h lacks owed event bits 0x%02h", status, status_owed));
        status_seen = status_seen | status[6:0];
    endtask

    longint clear_cycle [7] = '{default: -1};

    task automatic clear_status(input logic [31:0] bits);
        for (int b = 0; b < 7; b++)
            if (bits[b])
                clear_cycle[b] = core_cycle;
        bus_write(REG_STATUS, bits);
        status_owed = status_owed & ~bits[6:0];
        irq_at_clear = irq;
        clear_check  = 1'b1;
    endtask

    // ---------------------------------------------------------------
    // Reset values and configuration
    // ---------------------------------------------------------------

    task automatic check_reset_values(input string text);
        logic [31:0] data;
        for (logic [13:0] a = 0; a < 14'h300; a += 4) begin
            if (reg_kind(a) == KIND_ABSENT || a == REG_DUMP_COUNT)
                continue;
            bus_read(a, data);
            check(data === reg_reset(a), $sformatf("%s: register 0x%04h reads 0x%08h, reset value 0x%08h",
                                                  text, a, data, reg_reset(a)));
        end
    endtask

    task automatic configure();
        logic [13:0] addr;
        logic [31:0] data;

        for (int i = 0; i < rw_count; i++) begin
            reg_shadow[rw_list[i]] = reg_reset(rw_list[i]);
            bus_write(rw_list[i], reg_reset(rw_list[i]));
        end
        for (int i = 0; i < config_count; i++) begin
            addr = config_mem[2 * i];
            data = config_mem[2 * i + 1];
            bus_write(addr, data);
            if (reg_kind(addr) == KIND_RW)
                reg_shadow[addr] = reg_stored(addr, data);
        end
        for (int i = 0; i < rw_count; i++)
            expect_reg(rw_list[i], reg_shadow[rw_list[i]], "configuration read back");
        check(reg_shadow[REG_LOOP_LEN] == loop_len && reg_shadow[REG_DUMP_LOOPS] == dump_loops,
              "configuration disagrees with the case's LOOP_LEN or DUMP_LOOPS");
        irq_enable = 0;
    endtask

    task automatic check_shadow(input string text);
        for (int i = 0; i < rw_count; i++)
            expect_reg(rw_list[i], reg_shadow[rw_list[i]], text);
    endtask

    // ---------------------------------------------------------------
    // Dump shadow set
    // ---------------------------------------------------------------

    int          last_dump       = 0;
    int          last_missed     = 0;
    int          sets_read       = 0;
    bit          dump_seen       [MAX_DUMPS];
    logic [31:0] set_words       [1 + 4 * 5];
    int          set_dump        = 0;
    bit          hold_valid      = 1'b0;
    longint      hold_begin_low  = 0;
    longint      hold_begin_high = 0;
    longint      hold_end_low    = 0;
    longint      hold_end_high   = 0;
    longint      free_since      = 0;
    longint      hold_begin_low_prev  = 0;
    longint      hold_begin_high_prev = 0;

    task automatic forget_dumps();
        last_dump   = 0;
        last_missed = 0;
        hold_valid  = 1'b0;
        free_since  = core_cycle;
        for (int m = 0; m < MAX_DUMPS; m++)
            dump_seen[m] = 1'b0;
    endtask

    function automatic longint cycle_at(input realtime t);
        return core_cycle - longint'(($realtime - t) / core_period);
    endfunction

    function automatic int set_length();
        return 1 + 4 * tone_count;
    endfunction

    // Reads the count word and the next words of the set. The read of
    // the count word starts the hold.
    task automatic dump_set_begin(input int words);
        int index;
        int missed;
        int certain;
        int possible;
        int dump;

        for (int i = 0; i < words; i++)
            u_host.set_entry(i, 1'b0, 14'(REG_DUMP_COUNT + 4 * i), '0);
        u_host.run(words);
        for (int i = 0; i < words; i++) begin
            check(u_host.list_done[i] && !u_host.list_error[i],
                  $sformatf("dump set read of 0x%04h failed", REG_DUMP_COUNT + 4 * i));
            set_words[i] = u_host.list_rdata[i];
        end
        hold_begin_low  = cycle_at(u_host.list_start[0]);
        hold_begin_high = cycle_at(u_host.list_end[0]) + 1;
        index  = int'(set_words[0][15:0]);
        missed = int'(set_words[0][31:16]);

        // missed count against the previous hold
        certain  = 0;
        possible = 0;
        for (int m = 1; m * dump_period <= next_sample; m++) begin
            if (hold_valid && dump_window_low(m) > hold_begin_high_prev && dump_window_high(m) < hold_end_low)
                certain++;
            if ((hold_valid && dump_window_high(m) >= hold_begin_low_prev && dump_window_low(m) <= hold_end_high)
                || (dump_window_high(m) >= hold_begin_low && dump_window_low(m) <= hold_begin_high))
                possible++;
        end
        check(missed - last_missed >= certain && missed - last_missed <= possible,
              $sformatf("missed count went from %0d to %0d, expected an increase of %0d to %0d",
                        last_missed, missed, certain, possible));
        if (verbose)
            note($sformatf("missed count %0d, increase %0d within %0d to %0d", missed, missed - last_missed,
                           certain, possible));
        last_missed = missed;

        // dump index from its low 16 bits
        dump = last_dump;
        while ((dump & 32'hFFFF) != index && dump < last_dump + 65536)
            dump++;
        check(dump >= last_dump, "dump set older than the one read before");
        if (dump > 0)
            check(dump_window_low(dump) <= hold_begin_high,
                  $sformatf("dump set holds dump %0d, which cannot have happened yet", dump));
        for (int m = dump + 1; m * dump_period <= next_sample; m++)
            if (dump_window_low(m) > free_since && dump_window_high(m) < hold_begin_low)
                check(1'b0, $sformatf("dump set holds dump %0d, but dump %0d fell before the read with the set free",
                                      dump, m));
        set_dump = dump;
    endtask

    // Reads the rest of the set, which ends the hold, and checks it
    task automatic dump_set_end(input int first);
        int count;

        count = set_length();
        for (int i = first; i < count; i++)
            u_host.set_entry(i - first, 1'b0, 14'(REG_DUMP_COUNT + 4 * i), '0);
        u_host.run(count - first);
        for (int i = first; i < count; i++) begin
            check(u_host.list_done[i - first] && !u_host.list_error[i - first],
                  $sformatf("dump set read of 0x%04h failed", REG_DUMP_COUNT + 4 * i));
            set_words[i] = u_host.list_rdata[i - first];
        end
        hold_end_low  = cycle_at(u_host.list_start[count - first - 1]);
        hold_end_high = cycle_at(u_host.list_end[count - first - 1]) + 1;
        hold_valid    = 1'b1;
        hold_begin_low_prev  = hold_begin_low;
        hold_begin_high_prev = hold_begin_high;
        free_since    = hold_end_high;
        check_set_words();
    endtask

    // Ends the hold by a fabric reset instead of the last-word read
    task automatic dump_set_abandon(input longint reset_low, input longint reset_high);
        hold_end_low  = reset_low;
        hold_end_high = reset_high;
        hold_valid    = 1'b1;
        hold_begin_low_prev  = hold_begin_low;
        hold_begin_high_prev = hold_begin_high;
        free_since    = hold_end_high;
    endtask

    task automatic check_set_words();
        logic [31:0] expected;
        for (int i = 0; i < set_length(); i++) begin
            expected = (set_dump == 0) ? 32'h0 : dump_word(set_dump, i);
            if (i == 0)
                expected = {set_words[0][31:16], expected[15:0]};
            if (set_dump <= dump_units && set_words[i] !== expected)
                check(1'b0, $sformatf("dump %0d word %0d (0x%04h) is 0x%08h, model 0x%08h", set_dump, i,
                                      REG_DUMP_COUNT + 4 * i, set_words[i], expected));
        end
        if (set_dump <= dump_units)
            dump_seen[set_dump] = 1'b1;
        if (verbose)
            note($sformatf("dump set %0d read, %0d missed", set_dump, last_missed));
        sets_read++;
        last_dump = set_dump;
    endtask

    task automatic read_dump_set();
        dump_set_begin(1);
        dump_set_end(1);
    endtask

    // ---------------------------------------------------------------
    // Log model and reading
    // ---------------------------------------------------------------

    int lm_done      [2];
    int lm_cur       [2];
    int lm_slot      [2];
    bit lm_full      [2][2];
    bit lm_pending   [2][2];
    int lm_drops     [2];
    int lm_verified  [2];
    int lm_unchecked [2][2];
    bit auto_release [2];
    bit log_reading  = 1'b1;
    bit log_model_on = 1'b1;
    bit log_drops_expected = 1'b0;
    int vq_unit      [2][QUEUE_SIZE];
    int vq_bank      [2][QUEUE_SIZE];
    int vq_slot      [2][QUEUE_SIZE];
    int vq_head      [2];
    int vq_tail      [2];

    // Holds the samples while the log checks fall behind, which the model
    // allows and which keeps the logs from overflowing.
    function automatic bit held_by_logs();
        if (!log_reading || pause_phase >= 0 || samples_free)
            return 1'b0;
        for (int log = 0; log < 2; log++)
            if (auto_release[log]
                && next_sample / log_period(log) - vq_head[log] - lm_drops[log] >= log_capacity(log) - 8)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic int log_period(input int log);
        return (log == DOPPLER) ? loop_len : dump_period;
    endfunction

    function automatic int log_capacity(input int log);
        return (log == DOPPLER) ? 256 : power_bank_units;
    endfunction

    function automatic int log_entries(input int log);
        return (log == DOPPLER) ? 1 : tone_count;
    endfunction

    function automatic string log_name(input int log);
        return (log == DOPPLER) ? "Doppler" : "power";
    endfunction

    function automatic logic [13:0] log_address(input int log, input int bank, input int entry);
        return ((log == DOPPLER) ? DLOG_BASE : PLOG_BASE) + bank * BANK_STRIDE + 8 * entry;
    endfunction

    task automatic forget_logs();
        for (int log = 0; log < 2; log++) begin
            lm_done[log]     = 0;
            lm_cur[log]      = 0;
            lm_slot[log]     = 0;
            lm_drops[log]    = 0;
            lm_verified[log] = 0;
            vq_head[log]     = 0;
            vq_tail[log]     = 0;
            for (int b = 0; b < 2; b++) begin
                lm_full[log][b]      = 1'b0;
                lm_pending[log][b]   = 1'b0;
                lm_unchecked[log][b] = 0;
            end
        end
    endtask

    // An event owes its status bit unless a clearing write may have
    // followed it.
    function automatic void owe_status(input int bit_index, input longint event_low);
        if (clear_cycle[bit_index] < event_low)
            status_owed[bit_index] = 1'b1;
    endfunction

    // Runs the model's logger over the units known to be complete
    task automatic log_advance(input int log);
        int     target;
        int     cur;
        longint event_low;

        if (!log_model_on)
            return;
        target = units_done(log_period(log));
        while (lm_done[log] < target) begin
            cur = lm_cur[log];
            event_low = longint'(sample_cycle[(lm_done[log] + 1) * log_period(log) - 1 + LATENCY_LOW]);
            lm_pending[log][0] = 1'b0;
            lm_pending[log][1] = 1'b0;
            if (lm_full[log][cur]) begin
                lm_drops[log]++;
                owe_status((log == DOPPLER) ? BIT_DLOG_OVERFLOW : BIT_PLOG_OVERFLOW, event_low);
            end else begin
                check(vq_tail[log] - vq_head[log] < QUEUE_SIZE, "log check queue overflow");
                vq_unit[log][vq_tail[log] % QUEUE_SIZE] = lm_done[log];
                vq_bank[log][vq_tail[log] % QUEUE_SIZE] = cur;
                vq_slot[log][vq_tail[log] % QUEUE_SIZE] = lm_slot[log];
                vq_tail[log]++;
                lm_unchecked[log][cur]++;
                lm_slot[log]++;
                if (lm_slot[log] == log_capacity(log)) begin
                    lm_full[log][cur] = 1'b1;
                    owe_status((log == DOPPLER) ? BIT_DLOG_FULL : BIT_PLOG_FULL, event_low);
                    lm_cur[log]  = 1 - cur;
                    lm_slot[log] = 0;
                end
            end
            lm_done[log]++;
        end
    endtask

    // Reads queued entries, at most "units" of them, and checks them
    task automatic log_verify(input int log, input int units);
        int count;
        int unit;
        int position;
        int taken;
        bit unit_ok;

        taken = 0;
        count = 0;
        while (taken < units && vq_head[log] + taken < vq_tail[log]
               && count + 2 * log_entries(log) <= 64) begin
            position = (vq_head[log] + taken) % QUEUE_SIZE;
            for (int e = 0; e < log_entries(log); e++)
                for (int half = 0; half < 2; half++) begin
                    u_host.set_entry(count, 1'b0,
                                     log_address(log, vq_bank[log][position],
                                                 vq_slot[log][position] * log_entries(log) + e) + 4 * half,
                                     '0);
                    count++;
                end
            taken++;
        end
        if (count == 0)
            return;
        u_host.run(count);

        count = 0;
        for (int t = 0; t < taken; t++) begin
            position = vq_head[log] % QUEUE_SIZE;
            unit     = vq_unit[log][position];
            unit_ok  = 1'b1;
            for (int e = 0; e < log_entries(log); e++)
                for (int half = 0; half < 2; half++) begin
                    if (!u_host.list_done[count])
                        unit_ok = 1'b0;
                    else begin
                        check(!u_host.list_error[count],
                              $sformatf("%s log read of 0x%04h answered ERROR", log_name(log), u_host.list_addr[count]));
                        if (unit < log_model_units(log) && u_host.list_rdata[count] !== log_model_word(log, unit, e, half))
                            check(1'b0, $sformatf("%s log unit %0d entry %0d word %0d (bank %0d slot %0d) is 0x%08h, model 0x%08h",
                                                  log_name(log), unit + 1, e, half, vq_bank[log][position],
                                                  vq_slot[log][position], u_host.list_rdata[count],
                                                  log_model_word(log, unit, e, half)));
                    end
                    count++;
                end
            if (!unit_ok)
                return;
            if (unit < log_model_units(log))
                lm_verified[log]++;
            lm_unchecked[log][vq_bank[log][position]]--;
            vq_head[log]++;
        end
    endtask

    task automatic log_release(input int log, input int bank);
        bit safe;
        int cur;

        cur  = lm_cur[log];
        safe = !lm_full[log][cur] && log_capacity(log) - lm_slot[log] >= 3;
        if (!safe) begin
            pause_samples();
            log_advance(DOPPLER);
            log_advance(POWER);
        end
        bus_write(REG_LOG_RELEASE, 1 << (2 * log + bank));
        lm_full[log][bank]    = 1'b0;
        lm_pending[log][bank] = 1'b1;
        if (!safe)
            resume_samples();
    endtask

    task automatic log_release_checked();
        for (int log = 0; log < 2; log++) begin
            if (!auto_release[log])
                continue;
            // the older full bank is the current one when both are full
            for (int k = 0; k < 2; k++) begin
                int bank;
                bank = (k == 0) ? lm_cur[log] : 1 - lm_cur[log];
                if (lm_full[log][bank] && lm_unchecked[log][bank] == 0)
                    log_release(log, bank);
            end
        end
    endtask

    // Exact only while paused
    task automatic check_log_state(input int log);
        logic [31:0] expected;
        logic [31:0] data;
        expected = {lm_drops[log][15:0], 13'b0, lm_cur[log][0],
                    lm_full[log][1] | lm_pending[log][1], lm_full[log][0] | lm_pending[log][0]};
        bus_read((log == DOPPLER) ? REG_DLOG_STATE : REG_PLOG_STATE, data);
        check(data === expected, $sformatf("%s log state is 0x%08h, model 0x%08h (full bits, current bank, drops)",
                                           log_name(log), data, expected));
    endtask

    // ---------------------------------------------------------------
    // Host service
    // ---------------------------------------------------------------

    bit     read_dumps     = 1'b1;
    int     service_passes = 0;
    bit     record_figure  = 1'b0;
    longint figure_first_cycle = -1;
    longint figure_last_cycle  = -1;
    int     figure_first_dump  = 0;
    int     figure_last_dump   = 0;
    int     figure_events      = 0;
    int     log_chunk          = 4;

    // One process serves every caller, which keeps a single copy of the
    // service code in the compiled bench.
    bit service_request = 1'b0;

    task automatic service();
        service_request = 1'b1;
        wait (!service_request);
    endtask

    initial begin
        forever begin
            wait (service_request);
            service_body();
            service_request = 1'b0;
        end
    end

    task automatic service_body();
        logic [31:0] status;
        longint      rise;
        int          transfers;

        service_passes++;
        transfers = u_host.transfers;
        log_advance(DOPPLER);
        log_advance(POWER);

        if (irq === 1'b1 || service_passes % 4 == 0) begin
            rise = irq_rise_cycle;
            read_status(status);
            if (status[6:0] != 0)
                clear_status(status & 32'h7F);
            if (status[BIT_DUMP_READY] && read_dumps) begin
                read_dump_set();
                // The set belongs to the dump that raised irq when the count
                // word was read within one dump period of the rise.
                if (record_figure && set_dump > 0 && rise > figure_last_cycle
                    && hold_begin_high - rise < dump_period - 8) begin
                    if (figure_events == 0) begin
                        figure_first_cycle = rise;
                        figure_first_dump  = set_dump;
                    end
                    figure_last_cycle = rise;
                    figure_last_dump  = set_dump;
                    figure_events++;
                end
            end
        end

        if (log_reading) begin
            log_verify(DOPPLER, log_chunk);
            log_verify(POWER, (log_chunk + tone_count - 1) / tone_count);
            log_release_checked();
        end

        if (u_host.transfers == transfers)
            wait_fab(1);
    endtask

    // Rounds a sample count up to the next exact pause point
    function automatic int pause_point(input int count);
        return ((count + 1) / loop_len + 1) * loop_len - 2;
    endfunction

    function automatic int bytes_expected(input int limit);
        int steps;
        int bound;
        if (limit >= sample_count + FLUSH_SAMPLES)
            return byte_count;
        steps = (limit - 64) / (2 * symbol_period) - 2;
        bound = ((steps - 96) / 32) * 4;
        if (bound < 0)
            bound = 0;
        return (bound < byte_count) ? bound : byte_count;
    endfunction

    // Serves the host until every sample is sent, then until every
    // result is read, and checks the final state.
    bit finish_request = 1'b0;
    bit finish_full    = 1'b0;

    task automatic finish_traffic(input bit full_state);
        finish_full    = full_state;
        finish_request = 1'b1;
        wait (!finish_request);
    endtask

    initial begin
        forever begin
            wait (finish_request);
            finish_body(finish_full);
            finish_request = 1'b0;
        end
    end

    task automatic finish_body(input bit full_state);
        int     doppler_target;
        int     dump_target;
        int     byte_target;
        longint give_up;
        logic [31:0] data;

        pause_phase = -1;
        paused      = 1'b0;
        while (next_sample < sample_limit)
            service();
        wait_core(200);
        check(stopped_exact(), "samples did not stop at an exact pause point");

        doppler_target = sample_limit / loop_len;
        if (doppler_target > doppler_units)
            doppler_target = doppler_units;
        dump_target = sample_limit / dump_period;
        if (dump_target > dump_units)
            dump_target = dump_units;
        byte_target = bytes_expected(sample_limit);

        give_up = core_cycle + 40000;
        while (core_cycle < give_up
               && ((log_reading && (lm_verified[DOPPLER] < doppler_target || lm_verified[POWER] < dump_target
                                    || vq_head[DOPPLER] != vq_tail[DOPPLER] || vq_head[POWER] != vq_tail[POWER]))
                   || byte_index < byte_target))
            service();
        service();

        if (verbose)
            for (int log = 0; log < 2; log++)
                note($sformatf("%s log: %0d units done, %0d dropped, %0d verified, queue %0d, bank %0d slot %0d, full %0b%0b",
                               log_name(log), lm_done[log], lm_drops[log], lm_verified[log],
                               vq_tail[log] - vq_head[log], lm_cur[log], lm_slot[log], lm_full[log][1], lm_full[log][0]));
        if (log_reading) begin
            check(lm_verified[DOPPLER] + lm_drops[DOPPLER] >= doppler_target,
                  $sformatf("%0d Doppler log entries checked and %0d dropped, %0d expected",
                            lm_verified[DOPPLER], lm_drops[DOPPLER], doppler_target));
            check(lm_verified[POWER] + lm_drops[POWER] >= dump_target,
                  $sformatf("power log entries of %0d dumps checked and %0d dropped, %0d expected",
                            lm_verified[POWER], lm_drops[POWER], dump_target));
            check(log_drops_expected || lm_drops[DOPPLER] + lm_drops[POWER] == 0,
                  $sformatf("%0d Doppler and %0d power log units dropped", lm_drops[DOPPLER], lm_drops[POWER]));
            check_log_state(DOPPLER);
            check_log_state(POWER);
        end
        check(byte_index >= byte_target,
              $sformatf("%0d decoded bytes received, at least %0d expected", byte_index, byte_target));
        bus_read(REG_STREAM_DROP_COUNT, data);
        stream_drops = data;
        if (!drops_allowed)
            check(data == 0, $sformatf("STREAM_DROP_COUNT is %0d without back-pressure", data));
        if (full_state) begin
            bus_read(REG_SLIP_COUNT, data);
            check(data == slip_count, $sformatf("SLIP_COUNT is %0d, model %0d", data, slip_count));
        end
        note($sformatf("traffic done: %0d samples, %0d bytes (%0d dropped), %0d Doppler and %0d power units checked, %0d dump sets",
                       next_sample, byte_index, byte_skipped, lm_verified[DOPPLER], lm_verified[POWER], sets_read));
    endtask

    // The stream must be the model's bytes with one run of exactly the
    // counted drops taken out.

    function automatic bit stream_matches_with_gap(input int gap_start, input int gap_length);
        for (int i = 0; i < bytes_total && i < MAX_BYTES; i++) begin
            int position;
            position = (i < gap_start) ? i : i + gap_length;
            if (position >= byte_count)
                return 1'b1;
            if (received[i] != bytes[position])
                return 1'b0;
        end
        return 1'b1;
    endfunction

    task automatic check_stream_gap();
        int found;
        found = -1;
        for (int g = 0; g <= bytes_total && found < 0; g++)
            if (stream_matches_with_gap(g, stream_drops))
                found = g;
        check(stream_drops > 0 && found >= 0,
              $sformatf("%0d bytes received are not the model's bytes less one run of the %0d counted drops",
                        bytes_total, stream_drops));

        // The bytes in the FIFO when the stream stopped, and those that
        // filled it, are all delivered before the first drop.
        check(found - received_at_hold == 16,
              $sformatf("first drop after %0d bytes held, the FIFO holds 16", found - received_at_hold));
        if (found >= 0)
            note($sformatf("stream: %0d bytes received, %0d dropped after byte %0d, %0d bytes after the stream stopped",
                           bytes_total, stream_drops, found, found - received_at_hold));
    endtask

    // Carrier loop and tone corrections against the model, while paused
    task automatic check_snapshot(input string text);
        int          k;
        logic [31:0] data;

        k = next_sample / loop_len;
        if (k < 1 || k > doppler_units || next_sample % loop_len != loop_len - 2)
            return;
        expect_reg(REG_CARRIER_STATE_F, doppler[2 * (k - 1)], {text, ", CARRIER_STATE_F"});
        expect_reg(REG_CARRIER_STATE_R, doppler[2 * (k - 1) + 1], {text, ", CARRIER_STATE_R"});
        for (int j = 0; j < tone_count; j++)
            expect_reg(REG_TONE_BASE + 16 * j + 8, state_mem[(k - 1) * (1 + tone_count) + 1 + j],
                       $sformatf("%s, TONE_CORR_%0d", text, j));
    endtask

    // ---------------------------------------------------------------
    // Resets
    // ---------------------------------------------------------------

    task automatic forget_core_state();
        strobe_mode  = STROBE_STOP;
        junk_strobes = 1'b1;
        next_sample  = 0;
        sample_limit = 0;
        pause_phase  = -1;
        paused       = 1'b0;
        byte_index   = 0;
        byte_skipped = 0;
        bytes_total  = 0;
        status_owed  = '0;
        status_seen  = '0;
        for (int b = 0; b < 7; b++)
            clear_cycle[b] = -1;
        clear_check  = 1'b0;
        irq_enable   = '0;
        for (int i = 0; i < rw_count; i++)
            reg_shadow[rw_list[i]] = reg_reset(rw_list[i]);
        forget_dumps();
        forget_logs();
    endtask

    // Waits until an access that starts now is accepted after a core
    // reset, which the fabric side sees at the fourth fab_clk edge after
    // core_rst_n rises.
    realtime core_release_time = 0.0;

    task automatic release_core_reset();
        core_rst_n        = 1'b1;
        core_release_time = $realtime;
        junk_strobes      = 1'b0;
    endtask

    task automatic wait_fab_edges_after_release(input int edges);
        repeat (edges) @(posedge fab_clk);
        #(TICK_DELAY);
    endtask

    task automatic start_run();
        load_case();
        build_rw_list();
        forget_core_state();
        junk_strobes = 1'b0;
        core_rst_n   = 1'b0;
        fab_rst_n    = 1'b0;
        wait_fab(4);
        fab_rst_n = 1'b1;
        #(3.71);
        monitors_on = 1'b1;
        release_core_reset();
        wait_fab_edges_after_release(4);

        // access time, for the record
        for (int i = 0; i < 8; i++)
            u_host.set_entry(i, 1'b0, REG_ID, '0);
        u_host.run(8);
        note($sformatf("eight pipelined reads took %0.1f fab_clk cycles each",
                       (u_host.list_end[7] - u_host.list_start[0]) / (16.0 * FAB_HALF)));
    endtask

    // ---------------------------------------------------------------
    // Progress report
    // ---------------------------------------------------------------

    initial begin
        void'($value$plusargs("verbose=%d", verbose));
        forever begin
            #(20000.0 * core_period);
            if (verbose)
                note($sformatf("progress: sample %0d of %0d, paused %0b, held %0b, bytes %0d, queues %0d %0d, service %0d, finish %0d",
                               next_sample, sample_limit, paused, held_by_logs(), byte_index,
                               vq_tail[DOPPLER] - vq_head[DOPPLER], vq_tail[POWER] - vq_head[POWER],
                               service_request, finish_request));
        end
    end

    // ---------------------------------------------------------------
    // Common sequences
    // ---------------------------------------------------------------

    // Serves the host until the given sample index is sent
    task automatic serve_until(input int index);
        while (next_sample < index && next_sample < sample_limit)
            service();
    endtask

    task automatic begin_traffic(input int mode, input int limit, input logic [31:0] enables);
        configure();
        set_irq_enable(enables);
        auto_release[DOPPLER] = 1'b1;
        auto_release[POWER]   = 1'b1;
        ready_mode            = READY_RANDOM;
        ready_percent         = 85;
        start_samples(mode, limit);
    endtask

    task automatic check_status_history(input bit slips, input bit stream_drops);
        logic [31:0] status;
        read_status(status);
        check(status_seen[BIT_SYMBOL_SLIP] == slips,
              $sformatf("SYMBOL_SLIP %s", slips ? "never set, the model slips" : "set, the model has no slip"));
        check(status_seen[BIT_STREAM_OVERFLOW] == stream_drops,
              $sformatf("STREAM_OVERFLOW %s", stream_drops ? "never set after drops" : "set without a drop"));
        check(status_seen[BIT_DLOG_OVERFLOW] == (lm_drops[DOPPLER] > 0) || !log_reading,
              "DLOG_OVERFLOW disagrees with the Doppler drops");
        check(status_seen[BIT_PLOG_OVERFLOW] == (lm_drops[POWER] > 0) || !log_reading,
              "PLOG_OVERFLOW disagrees with the power drops");
    endtask

    // ---------------------------------------------------------------
    // Run: workload
    // ---------------------------------------------------------------

    task automatic test_workload();
        real samples_per_cycle;

        start_run();
        time_limit = 4.0e6;
        begin_traffic(STROBE_EVERY, pause_point(sample_count + FLUSH_SAMPLES), 1 << BIT_DUMP_READY);

        // Logs are read after the samples, so the host answers each dump
        // at once and the strobe never stops.
        log_reading   = 1'b0;
        record_figure = 1'b1;
        serve_until(sample_count);
        record_figure = 1'b0;
        log_reading   = 1'b1;
        finish_traffic(1'b1);
        check_status_history(slip_count > 0, 1'b0);

        check(figure_events >= 2 && figure_last_dump - figure_first_dump >= dump_units / 2,
              $sformatf("only %0d dump-ready events tied to their dumps, from dump %0d to %0d",
                        figure_events, figure_first_dump, figure_last_dump));
        if (figure_events >= 2 && figure_last_cycle > figure_first_cycle) begin
            samples_per_cycle = real'(figure_last_dump - figure_first_dump) * dump_period
                                / real'(figure_last_cycle - figure_first_cycle);
            note($sformatf("dumps %0d to %0d between cycles %0d and %0d, %0d events",
                           figure_first_dump, figure_last_dump, figure_first_cycle, figure_last_cycle,
                           figure_events));
            $display("FIGURE samples_per_cycle %0.4f", samples_per_cycle);
        end
    endtask

    // ---------------------------------------------------------------
    // Run: handoff
    // ---------------------------------------------------------------

    task automatic test_handoff();
        int missing;

        start_run();
        cycle_limit = 50000;
        begin_traffic(STROBE_THIRD, pause_point(sample_count + FLUSH_SAMPLES), 32'h7F);
        serve_until(sample_count / 3);
        strobe_mode = STROBE_BURSTS;
        serve_until(sample_count / 2);
        pause_samples();
        check_snapshot("handoff pause");
        resume_samples();
        finish_traffic(1'b1);
        check_status_history(slip_count > 0, 1'b0);

        missing = 0;
        for (int m = 1; m <= dump_units; m++)
            if (!dump_seen[m])
                missing++;
        check(missing == 0, $sformatf("%0d of %0d dumps never read", missing, dump_units));
        check(last_missed == 0, $sformatf("%0d dumps missed", last_missed));
    endtask

    // ---------------------------------------------------------------
    // Run: core_reset
    // ---------------------------------------------------------------

    // Time of the n-th rising fab_clk edge after time t
    function automatic realtime fab_edge_after(input realtime t, input int n);
        int k;
        k = int'($floor((t - FAB_PHASE) / (2.0 * FAB_HALF))) + 1;
        if (FAB_PHASE + 2.0 * FAB_HALF * (k - 1) > t)
            k--;
        return FAB_PHASE + 2.0 * FAB_HALF * (k + n - 1);
    endfunction

    task automatic wait_until(input realtime t);
        if (t > $realtime)
            #(t - $realtime);
    endtask

    int      sweep_error = 0;
    realtime sweep_late  = 0.0;
    int      sweep_okay  = 0;
    int      sweep_first = 0;

    task automatic core_reset_sweep();
        realtime     offset;
        realtime     width;
        realtime     reset_time;
        realtime     widths [4] = '{0.8, 3.3, 12.7, 47.0};
        logic [31:0] value;
        bit          is_write;
        int          iteration;

        iteration = 0;
        for (offset = -8.0; offset < 330.0; offset += 2.3) begin
            value    = 32 + $urandom_range(60000);
            is_write = (iteration % 4 == 3);
            width    = widths[iteration % 4];
            bus_write(REG_LOOP_LEN, value);

            u_host.align();
            u_host.set_entry(0, is_write, REG_LOOP_LEN, value ^ 32'h0000_5A5A);
            fork
                u_host.run(1);
                begin
                    #(offset + 8.0);
                    core_rst_n = 1'b0;
                    reset_time = $realtime;
                    forget_core_state();
                    #(width);
                    release_core_reset();
                end
            join

            if (!u_host.list_done[0])
                check(1'b0, $sformatf("access with a core reset at +%0.1f ns never completed", offset + 8.0));
            else if (u_host.list_error[0])
                sweep_error++;
            else begin
                sweep_okay++;
                if (reset_time < u_host.list_end[0] && u_host.list_end[0] - reset_time > sweep_late)
                    sweep_late = u_host.list_end[0] - reset_time;
                if (!is_write)
                    check(u_host.list_rdata[0] == value,
                          $sformatf("read with a core reset at +%0.1f ns gave OKAY with 0x%08h, not 0x%08h",
                                    offset + 8.0, u_host.list_rdata[0], value));
                check(reset_time >= u_host.list_end[0] - 3.0 * 2.0 * FAB_HALF,
                      $sformatf("access in flight %0.1f ns before its end at a core reset completed OKAY",
                                u_host.list_end[0] - reset_time));
            end

            // First accesses: one at the third edge after the release,
            // which the fabric still sees in reset, and one at the fifth.
            if (fab_edge_after(core_release_time, 2) > $realtime) begin
                wait_until(fab_edge_after(core_release_time, 2) + TICK_DELAY);
                u_host.set_entry(0, 1'b0, REG_LOOP_LEN, '0);
                u_host.set_entry(1, 1'b0, REG_LOOP_LEN, '0);
                u_host.run(2);
                check(u_host.list_done[0] && u_host.list_error[0],
                      "access at the third fab_clk edge after a core reset did not answer ERROR");
                if (u_host.list_start[1] >= fab_edge_after(core_release_time, 4)
                    && u_host.list_start[1] < fab_edge_after(core_release_time, 5)) begin
                    sweep_first++;
                    check(u_host.list_done[1] && !u_host.list_error[1] && u_host.list_rdata[1] == 1024,
                          $sformatf("first access after a core reset: error %0b, LOOP_LEN 0x%08h",
                                    u_host.list_error[1], u_host.list_rdata[1]));
                end
            end else if (fab_edge_after(core_release_time, 4) > $realtime) begin
                wait_until(fab_edge_after(core_release_time, 4) + TICK_DELAY);
                sweep_first++;
                expect_reg(REG_LOOP_LEN, 1024, "first access after a core reset");
            end else
                expect_reg(REG_LOOP_LEN, 1024, "access after a core reset");
            iteration++;
        end
        note($sformatf("core reset sweep: %0d iterations, %0d ERROR, %0d OKAY, %0d first accesses at the fifth edge",
                       iteration, sweep_error, sweep_okay, sweep_first));
        note($sformatf("core reset sweep: latest OKAY completion %0.1f ns after the reset", sweep_late));
        check(sweep_error > 0 && sweep_okay > 0 && sweep_first > 0, "core reset sweep missed an outcome");
    endtask

    // ---------------------------------------------------------------
    // Core reset in each cycle of an access
    // ---------------------------------------------------------------

    // The acknowledge of an access falls during the settling cycles at
    // the run's clocks, so a back-to-back access meets REQUEST only with
    // a slower core_clk. At 60 ns the acknowledge stays high for at least
    // two core_clk cycles after the request falls, past the next ADDRESS.
    localparam real REQUEST_PERIOD = 60.0;
    localparam int  HANG_EDGES     = 20;

    string   access_modes   = "both";
    realtime access_width   = 0.0;
    int      access_offsets = 0;
    int      access_passed  = 0;
    int      access_error   = 0;
    int      access_okay    = 0;
    int      access_hangs   = 0;

    // Shortest time after which both clocks return to the same phase
    function automatic realtime phase_repeat();
        realtime span;
        realtime rest;
        for (int k = 1; k <= 5000; k++) begin
            span = 2.0 * FAB_HALF * k;
            rest = span - core_period * $floor(span / core_period);
            if (rest < 0.001 || core_period - rest < 0.001)
                return span;
        end
        return -1.0;
    endfunction

    task automatic set_core_period(input real period);
        @(posedge core_clk);
        core_period = period;
        wait_core(4);
    endtask

    // Slave state in data-phase cycle "cycle" of an access of "length"
    // cycles, counted from the edge that samples its address phase
    function automatic string access_state(input int cycle, input int length, input bit paired);
        if (cycle == 0)
            return "transfer";
        if (cycle == 1)
            return "ADDRESS";
        if (paired && cycle == 2)
            return "REQUEST";
        if (cycle >= length - 1)
            return "final";
        if (cycle >= length - 5)
            return $sformatf("SETTLE %0d", cycle - length + 6);
        return $sformatf("WAIT %0d of %0d", cycle - 1, length - 7);
    endfunction

    // One access with a core reset pulse in one of its data-phase cycles,
    // counted from the address edge or back from the end. A reference
    // access at the same phase of the clocks gives the cycles. With
    // "paired" set the access is the second of a back-to-back pair.
    task automatic access_reset(input bit write, input bit paired, input bit from_end, input int index,
                                output int length);
        int          count;
        int          last;
        int          cycle;
        int          edges;
        logic [31:0] value;
        realtime     repeat_time;
        realtime     reference;
        realtime     start;
        realtime     address_edge;
        realtime     pulse;
        realtime     deadline;
        bit          hung;
        bit          okay_due;
        bit          passed;
        string       mode;
        string       kind;
        string       state;
        string       due;
        string       outcome;

        count = paired ? 2 : 1;
        last  = count - 1;
        mode  = test_mode ? "test" : "func";
        kind  = write ? "write" : "read";
        value = 32 + $urandom_range(60000);
        if (value == reg_reset(REG_LOOP_LEN))
            value++;
        bus_write(REG_LOOP_LEN, value);

        // reference
        repeat_time = phase_repeat();
        u_host.align();
        for (int i = 0; i < count; i++)
            u_host.set_entry(i, write, REG_LOOP_LEN, value);
        u_host.run(count);
        reference    = u_host.list_start[0];
        address_edge = paired ? u_host.list_end[0] : fab_edge_after(reference, 1);
        length       = int'((u_host.list_end[last] - address_edge) / (2.0 * FAB_HALF));
        for (int i = 0; i < count; i++)
            check(u_host.list_done[i] && !u_host.list_error[i] && (write || u_host.list_rdata[i] == value),
                  $sformatf("%s-mode reference %s %0d: done %0b, error %0b, data 0x%08h", mode, kind, i,
                            u_host.list_done[i], u_host.list_error[i], u_host.list_rdata[i]));
        check(repeat_time > 0.0, $sformatf("no common period of core_clk (%0.3f ns) and fab_clk", core_period));
        check(length >= 8, $sformatf("%s-mode reference %s of only %0d cycles", mode, kind, length));
        if (repeat_time <= 0.0 || length < 8)
            return;
        cycle = from_end ? length - index : index;
        if (cycle < 0)
            cycle = 0;

        // The same access at the same phase, with the pulse centred in
        // its cycle
        start = reference + repeat_time * ($floor(($realtime - reference) / repeat_time) + 1.0);
        wait_until(start);
        address_edge += start - reference;
        pulse         = address_edge + 2.0 * FAB_HALF * cycle + FAB_HALF - access_width / 2.0;
        deadline      = fab_edge_after(pulse, 6);
        for (int i = 0; i < count; i++)
            u_host.set_entry(i, write, REG_LOOP_LEN, (write && i == last) ? value ^ 32'h0000_5A5A : value);
        hung = 1'b0;
        fork
            u_host.run(count);
            begin
                wait_until(pulse);
                core_rst_n = 1'b0;
                forget_core_state();
                #(access_width);
                release_core_reset();
            end
            begin
                // A hang is ended by a fabric reset, so that the run goes on.
                wait_until(pulse);
                edges = 0;
                while (u_host.run_request && edges < HANG_EDGES) begin
                    @(posedge fab_clk);
                    edges++;
                end
                #(FAB_HALF / 2.0);
                if (u_host.run_request) begin
                    hung      = 1'b1;
                    fab_rst_n = 1'b0;
                    wait_fab(2);
                    fab_rst_n = 1'b1;
                end
            end
        join

        // outcome
        state    = access_state(cycle, length, paired);
        okay_due = (cycle >= length - 3);
        due      = okay_due ? "OKAY" : "ERROR";
        if (hung || !u_host.list_done[last]) begin
            outcome = $sformatf("hang, no response %0d fab_clk edges after the reset, ended by a fabric reset",
                                HANG_EDGES);
            access_hangs++;
        end else begin
            edges = int'($floor((u_host.list_end[last] - pulse) / (2.0 * FAB_HALF))) + 1;
            if (u_host.list_error[last]) begin
                outcome = $sformatf("ERROR at edge %0d", edges);
                access_error++;
            end else begin
                outcome = $sformatf("OKAY at edge %0d", edges);
                access_okay++;
                if (!write)
                    outcome = {outcome, $sformatf(" with 0x%08h", u_host.list_rdata[last])};
            end
        end
        passed = !hung && u_host.list_done[last] && u_host.list_error[last] == !okay_due
                 && (write || u_host.list_error[last] || u_host.list_rdata[last] == value)
                 && u_host.list_end[last] <= deadline + 0.001 && u_host.list_start[0] == start;
        if (paired)
            passed = passed && u_host.list_done[0] && !u_host.list_error[0]
                     && (write || u_host.list_rdata[0] == value);
        access_offsets++;
        if (passed)
            access_passed++;
        note($sformatf("access reset: %s mode, %s, %s, +%0.1f ns (cycle %0d of %0d), %s due, %s: %s",
                       mode, kind, state, pulse - address_edge, cycle, length, due, outcome,
                       passed ? "pass" : "FAIL"));
        check(u_host.list_start[0] == start,
              $sformatf("%s-mode %s with a core reset in %s not started at its reference phase", mode, kind, state));
        check(!paired || (u_host.list_done[0] && !u_host.list_error[0] && (write || u_host.list_rdata[0] == value)),
              $sformatf("%s-mode %s ahead of a core reset in REQUEST: done %0b, error %0b, data 0x%08h",
                        mode, kind, u_host.list_done[0], u_host.list_error[0], u_host.list_rdata[0]));
        if (hung || !u_host.list_done[last])
            check(1'b0, $sformatf("%s-mode %s with a core reset in %s: %s", mode, kind, state, outcome));
        else begin
            check(u_host.list_error[last] || okay_due,
                  $sformatf("%s-mode %s with a core reset in %s: OKAY where ERROR is due", mode, kind, state));
            check(!u_host.list_error[last] || !okay_due,
                  $sformatf("%s-mode %s with a core reset in %s: ERROR where OKAY is due", mode, kind, state));
            check(write || u_host.list_error[last] || u_host.list_rdata[last] == value,
                  $sformatf("%s-mode read with a core reset in %s: OKAY with 0x%08h, 0x%08h due", mode, state,
                            u_host.list_rdata[last], value));
            check(u_host.list_end[last] <= deadline + 0.001,
                  $sformatf("%s-mode %s with a core reset in %s ended at edge %0d after the reset, not by the sixth",
                            mode, kind, state, edges));
        end

        // The fabric sees the core from the fourth edge after the release.
        wait_until(fab_edge_after(core_release_time, 4) + TICK_DELAY);
        expect_reg(REG_LOOP_LEN, reg_reset(REG_LOOP_LEN),
                   $sformatf("first access after a %s-mode core reset in a %s in %s", mode, kind, state));
        check_reset_values($sformatf("after a %s-mode core reset in a %s in %s", mode, kind, state));
    endtask

    task automatic access_reset_sweep();
        bit  modes [2];
        bit  write;
        int  length;
        real period;

        case (access_modes)
            "both":  modes = '{1'b1, 1'b1};
            "func":  modes = '{1'b1, 1'b0};
            "test":  modes = '{1'b0, 1'b1};
            default: begin
                check(1'b0, $sformatf("unknown +access_modes=%s, expected func, test or both", access_modes));
                return;
            end
        endcase
        period       = core_period;
        access_width = 0.25 * core_period;

        for (int mode = 0; mode < 2; mode++) begin
            if (!modes[mode])
                continue;
            wait_fab(2);
            test_mode = (mode == 1);
            scan_en   = 1'b0;
            wait_fab(2);
            for (int kind = 0; kind < 2; kind++) begin
                write = (kind == 1);

                // from the address edge to the last WAIT cycle
                access_reset(write, 1'b0, 1'b0, 0, length);
                access_reset(write, 1'b0, 1'b0, 1, length);
                for (int cycle = 2; cycle <= length - 6; cycle++)
                    access_reset(write, 1'b0, 1'b0, cycle, length);

                // settling cycles and the final cycle, back from the end
                for (int back = 5; back >= 1; back--)
                    access_reset(write, 1'b0, 1'b1, back, length);

                // REQUEST, in the second of two back-to-back accesses
                set_core_period(REQUEST_PERIOD);
                access_reset(write, 1'b1, 1'b0, 2, length);
                set_core_period(period);
            end
            wait_fab(2);
            test_mode = 1'b0;
            wait_fab(2);
        end
        note($sformatf("access reset: %0d offsets, %0d passed, %0d ERROR, %0d OKAY, %0d hangs",
                       access_offsets, access_passed, access_error, access_okay, access_hangs));
        check(access_offsets > 0, "access reset sweep ran no offset");
    endtask

    task automatic test_core_reset();
        int          prefix;
        logic [31:0] data;
        bit          error;
        realtime     delay;

        start_run();
        time_limit  = 5.0e6;
        cycle_limit = 800000;
        check_reset_values("after the first reset");
        core_reset_sweep();
        check_reset_values("after the core reset sweep");
        access_reset_sweep();

        // core reset in traffic, with an access in flight
        prefix = (sample_count < 3000) ? sample_count : 3000;
        begin_traffic(STROBE_BURSTS, pause_point(prefix), 32'h7F);
        serve_until(prefix / 2);
        check(byte_index > 0 || bytes_expected(prefix / 2) == 0, "no byte decoded before the core reset");

        u_host.align();
        u_host.set_entry(0, 1'b0, REG_LOOP_LEN, '0);
        delay = 25.0 + $urandom_range(70);
        fork
            u_host.run(1);
            begin
                #(delay);
                core_rst_n = 1'b0;
                forget_core_state();
                strobe_mode    = STROBE_RANDOM;
                strobe_percent = 50;
            end
        join
        check(u_host.list_done[0] && u_host.list_error[0],
              $sformatf("access in flight at a core reset %0.1f ns after its start did not end with ERROR", delay));

        u_host.read(REG_ID, data, error);
        check(error, "access during a core reset did not answer ERROR");
        wait_core(40);
        check(junk_sent > 0, "no strobe driven during the core reset");
        #($urandom_range(999) / 100.0);
        release_core_reset();
        strobe_mode = STROBE_STOP;

        // a write and a read at the first cycle the fabric sees the core
        wait_until(fab_edge_after(core_release_time, 4) + TICK_DELAY);
        bus_write(REG_IRQ_ENABLE, 32'h55);
        expect_reg(REG_IRQ_ENABLE, 32'h55, "first accesses after a core reset in traffic");
        bus_write(REG_IRQ_ENABLE, 32'h00);
        check_reset_values("after a core reset in traffic");

        // the same samples again, from the start
        begin_traffic(STROBE_RANDOM, pause_point(prefix), 32'h7F);
        strobe_percent = 60;
        finish_traffic(1'b0);

        test_mode_core_pulses();
    endtask

    // In test mode the core reset reaches the core registers without a
    // synchronizer, so a pulse that spans no core_clk edge must still
    // clear them. The pulse lies in the high phase of core_clk and meets
    // no bus access.
    task automatic core_reset_pulse();
        @(posedge core_clk);
        #(0.1 * core_period);
        core_rst_n = 1'b0;
        forget_core_state();
        #(0.25 * core_period);
        release_core_reset();
        wait_fab(4);
    endtask

    // Each pulse stops the samples one sample later than the one before,
    // so that the pulses meet every phase of a symbol. Each replay from
    // sample 0 checks every result against the model.
    task automatic test_mode_core_pulses();
        int limit;

        limit = pause_point((sample_count < 2400) ? sample_count : 2400);
        test_mode = 1'b1;
        scan_en   = 1'b0;
        for (int shift = 0; shift < 8; shift++) begin
            samples_free = 1'b1;
            start_samples(STROBE_EVERY, next_sample + shift);
            while (next_sample < sample_limit)
                wait_core(1);
            samples_free = 1'b0;
            wait_core(2);
            core_reset_pulse();

            // A pulse between two edges opens no clock gate, so a register
            // without its asynchronous reset keeps the configuration here,
            // where a functional reset would load it with the cleared write
            // data.
            check_reset_values($sformatf("after core reset pulse %0d in test mode", shift + 1));

            begin_traffic(STROBE_RANDOM, limit, 32'h7F);
            strobe_percent = 70;
            finish_traffic(1'b0);
            check(byte_index >= 4, $sformatf("only %0d bytes decoded after a core reset pulse in test mode", byte_index));
        end
        test_mode = 1'b0;
        note("test mode: 8 core reset pulses, each followed by a replay from sample 0");
    endtask

    // ---------------------------------------------------------------
    // Run: fab_reset
    // ---------------------------------------------------------------

    task automatic fab_reset_sweep();
        realtime     offset;
        logic [13:0] target;
        logic [31:0] value;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] data;
        bit          error;
        bit          completed;
        int          iteration;
        int          took_new;
        int          kept_old;
        int          sampled;
        int          unsent;
        realtime     reset_time;

        iteration = 0;
        took_new  = 0;
        kept_old  = 0;
        sampled   = 0;
        unsent    = 0;
        for (offset = 0.3; offset < 175.0; offset += 1.3) begin
            target    = rw_list[$urandom_range(rw_count - 1)];
            value     = $urandom;
            old_value = reg_shadow[target];
            new_value = reg_stored(target, value);
            if (new_value == old_value) begin
                value     = ~value;
                new_value = reg_stored(target, value);
            end

            u_host.align();
            u_host.set_entry(0, 1'b1, target, value);
            write_address_edge = -1.0;
            write_request_edge = -1.0;
            write_sample_edge  = -1.0;
            fork
                u_host.run(1);
                begin
                    #(offset);
                    fab_rst_n  = 1'b0;
                    reset_time = $realtime;
                end
            join
            completed = u_host.list_done[0] && !u_host.list_error[0];
            wait_fab(1 + iteration % 3);

            // The release and the first transfer share a cycle.
            fab_rst_n = 1'b1;
            u_host.read(target, data, error);
            check(!error, $sformatf("first read after a fabric reset (write +%0.1f ns) answered ERROR", offset));
            check(data == old_value || data == new_value,
                  $sformatf("register 0x%04h holds 0x%08h after a fabric reset at +%0.1f ns in its write, neither old 0x%08h nor new 0x%08h",
                            target, data, offset, old_value, new_value));
            if (completed)
                check(data == new_value, $sformatf("write completed before a fabric reset but register 0x%04h holds 0x%08h",
                                                   target, data));

            // Once the core has sampled the request, the write must take
            // effect; before the request rises, it must not.
            if (write_sample_edge > 0.0 && reset_time > write_sample_edge + 0.5) begin
                check(data == new_value,
                      $sformatf("fabric reset %0.1f ns after the core sampled the write's request, but register 0x%04h holds 0x%08h, not 0x%08h",
                                reset_time - write_sample_edge, target, data, new_value));
                sampled++;
            end
            if (write_address_edge < 0.0 || reset_time < write_address_edge + 4.0 * FAB_HALF - 0.5) begin
                check(data == old_value,
                      $sformatf("fabric reset before the write's request rose, but register 0x%04h holds 0x%08h, not 0x%08h",
                                target, data, old_value));
                unsent++;
            end
            if (data == new_value && data != old_value)
                took_new++;
            else
                kept_old++;
            reg_shadow[target] = data;
            if (iteration % 16 == 15)
                check_shadow("registers after fabric resets in writes");
            iteration++;
        end
        check_shadow("registers after the fabric reset sweep");
        note($sformatf("fabric reset sweep: %0d writes, %0d took effect, %0d did not; %0d reset after the request was sampled, %0d before it rose",
                       iteration, took_new, kept_old, sampled, unsent));
        check(took_new > 0 && kept_old > 0, "fabric reset sweep missed an outcome");
        check(sampled > 0 && unsent > 0, "fabric reset sweep missed a request window");
    endtask

    task automatic fab_reset_in_traffic();
        logic [31:0] data;
        realtime     delay;
        int          count;

        for (int i = 0; i < 16; i++)
            u_host.set_entry(i, 1'b0, (i % 2 == 1) ? REG_ID : REG_LOOP_LEN, '0);
        delay = 40.0 + $urandom_range(150);
        u_host.align();
        fork
            u_host.run(16);
            begin
                #(delay);
                fab_rst_n = 1'b0;
            end
        join
        count = 0;
        for (int i = 0; i < 16; i++)
            if (u_host.list_done[i]) begin
                count++;
                check(!u_host.list_error[i] && u_host.list_rdata[i] == ((i % 2 == 1) ? ID_VALUE : loop_len),
                      "read completed before a fabric reset gave a wrong value");
            end
        check(u_host.aborted && count < 16, "fabric reset did not interrupt the reads");
        wait_fab(2);

        fab_rst_n = 1'b1;
        bus_write(REG_IRQ_ENABLE, irq_enable);
        expect_reg(REG_IRQ_ENABLE, irq_enable, "first accesses after a fabric reset in traffic");
        check_shadow("registers after a fabric reset in traffic");
    endtask

    // A fabric reset between the count-word read and the last-word read
    // must release the hold.
    task automatic fab_reset_in_set();
        logic [31:0] status;
        int          release_sample;
        longint      reset_cycle;

        dump_set_begin(3);
        wait_fab($urandom_range(3));
        #($urandom_range(900) / 100.0);
        fab_rst_n   = 1'b0;
        reset_cycle = core_cycle;
        wait_fab(2);
        dump_set_abandon(reset_cycle, core_cycle + 4);

        fab_rst_n = 1'b1;
        clear_status(1 << BIT_DUMP_READY);
        release_sample = next_sample;
        status         = '0;
        samples_free   = 1'b1;
        while (!status[BIT_DUMP_READY] && next_sample <= release_sample + 2 * dump_period + LATENCY_HIGH
               && next_sample < sample_limit)
            read_status(status);
        samples_free = 1'b0;
        check(status[BIT_DUMP_READY] === 1'b1,
              $sformatf("DUMP_READY not set within two dump periods after a fabric reset in a set read (%0d samples)",
                        next_sample - release_sample));
        read_dump_set();
    endtask

    task automatic test_fab_reset();
        start_run();
        time_limit = 3.0e6;
        configure();
        fab_reset_sweep();

        begin_traffic(STROBE_BURSTS, pause_point(sample_count + FLUSH_SAMPLES), 32'h7F);
        serve_until(sample_count / 4);
        fab_reset_in_traffic();
        serve_until(sample_count / 2);
        fab_reset_in_set();
        serve_until(3 * sample_count / 4);
        fab_reset_in_set();
        finish_traffic(1'b1);
        check_status_history(slip_count > 0, 1'b0);
    endtask

    // ---------------------------------------------------------------
    // Run: log_overflow
    // ---------------------------------------------------------------

    task automatic test_log_overflow();
        int both_full;

        start_run();
        time_limit = 4.0e6;
        begin_traffic(STROBE_EVERY, pause_point(sample_count + FLUSH_SAMPLES), 32'h7F);
        auto_release[DOPPLER] = 1'b0;
        auto_release[POWER]   = 1'b0;
        log_drops_expected    = 1'b1;

        // a release of a bank that is not full has no effect
        bus_write(REG_LOG_RELEASE, 32'hF);

        both_full = 2 * 256 * loop_len;
        if (2 * power_bank_units * dump_period > both_full)
            both_full = 2 * power_bank_units * dump_period;
        check(both_full + 8 * dump_period < sample_count, "case too short to fill both banks of each log");
        serve_until(both_full + 4 * dump_period + dump_period / 2);

        pause_samples();
        log_advance(DOPPLER);
        log_advance(POWER);
        while (vq_head[DOPPLER] != vq_tail[DOPPLER] || vq_head[POWER] != vq_tail[POWER])
            service();
        check(lm_drops[DOPPLER] > 0 && lm_drops[POWER] > 0, "no update or dump dropped with both banks full");
        check_log_state(DOPPLER);
        check_log_state(POWER);
        check_snapshot("both banks full");

        // While paused, the release comes before the next update, which
        // must then be written to the released bank.
        for (int log = 0; log < 2; log++) begin
            bus_write(REG_LOG_RELEASE, 1 << (2 * log + lm_cur[log]));
            lm_full[log][lm_cur[log]]    = 1'b0;
            lm_pending[log][lm_cur[log]] = 1'b1;
        end
        check_log_state(DOPPLER);
        check_log_state(POWER);
        resume_samples();

        auto_release[DOPPLER] = 1'b1;
        auto_release[POWER]   = 1'b1;
        finish_traffic(1'b1);
        check_status_history(slip_count > 0, 1'b0);
        check(status_seen[BIT_DLOG_FULL] && status_seen[BIT_PLOG_FULL], "bank-full status never seen");
    endtask

    // ---------------------------------------------------------------
    // Run: backpressure
    // ---------------------------------------------------------------

    task automatic test_backpressure();
        int          prefix;
        logic [31:0] data;

        start_run();
        time_limit = 3.0e6;
        prefix = (sample_count < 9000) ? sample_count : 9000;
        drops_allowed = 1'b1;
        begin_traffic(STROBE_EVERY, pause_point(prefix), 32'h7F);
        serve_until(prefix / 4);

        ready_mode = READY_LOW;
        repeat (2) begin
            serve_until(next_sample + 40 * 8 * symbol_period);
            read_status(data);
        end
        check(status_seen[BIT_STREAM_OVERFLOW], "STREAM_OVERFLOW not set with the stream held");
        bus_read(REG_STREAM_DROP_COUNT, data);
        check(data > 0, "STREAM_DROP_COUNT still 0 with the stream held");
        ready_mode = READY_RANDOM;

        finish_traffic(1'b0);
        check_stream_gap();
        check_status_history(1'b0, 1'b1);
    endtask

    // ---------------------------------------------------------------
    // Run: freeze
    // ---------------------------------------------------------------

    task automatic test_freeze();
        int          prefix;
        logic [31:0] status;
        logic [31:0] dlog_state;
        logic [31:0] plog_state;
        logic [31:0] data;
        int          frozen_dump;

        start_run();
        time_limit = 3.0e6;
        prefix = (sample_count < 6000) ? sample_count : 6000;
        begin_traffic(STROBE_BURSTS, pause_point(prefix), 32'h7F);
        serve_until(prefix / 3);

        pause_samples();
        check_snapshot("before freeze");
        bus_write(REG_CONTROL, 32'h1);
        expect_reg(REG_CONTROL, 32'h1, "CONTROL with FREEZE set");
        wait_core(10);
        read_status(status);
        clear_status(status & 32'h7F);
        bus_read(REG_DLOG_STATE, dlog_state);
        bus_read(REG_PLOG_STATE, plog_state);
        read_dump_set();
        frozen_dump = set_dump;

        // strobes with random data while frozen
        junk_strobes = 1'b1;
        strobe_mode  = STROBE_EVERY;
        wait_core(2 * dump_period + 4 * loop_len);
        check(junk_sent >= 2 * dump_period, "too few strobes while frozen");
        read_status(status);
        check(status[4:0] == 0, $sformatf("STATUS 0x%02h shows a datapath event while frozen", status));
        check_snapshot("while frozen");
        expect_reg(REG_DLOG_STATE, dlog_state, "DLOG_STATE while frozen");
        expect_reg(REG_PLOG_STATE, plog_state, "PLOG_STATE while frozen");
        read_dump_set();
        check(set_dump == frozen_dump, "dump set changed while frozen");
        junk_strobes = 1'b0;
        strobe_mode  = STROBE_STOP;
        wait_core(5);

        bus_write(REG_CONTROL, 32'h0);
        wait_core(10);
        strobe_mode = STROBE_BURSTS;
        resume_samples();
        finish_traffic(1'b0);
    endtask

    // ---------------------------------------------------------------
    // Run: short_dumps
    // ---------------------------------------------------------------

    task automatic test_short_dumps();
        logic [31:0] status;
        int          start;

        start_run();
        time_limit = 4.0e6;
        begin_traffic(STROBE_RANDOM, pause_point(sample_count + FLUSH_SAMPLES), 32'h7F);
        strobe_percent = 70;
        check(dump_period * 8 < 400, "case dumps are not shorter than a set read");

        // The logs of this case are checked by the reset runs. Here they
        // would hold the samples back while sets are read.
        log_reading        = 1'b0;
        log_drops_expected = 1'b1;
        serve_until(sample_count / 3);

        // A set held for several dump periods
        read_dumps = 1'b0;
        dump_set_begin(1);
        clear_status(1 << BIT_DUMP_READY);
        start        = next_sample;
        samples_free = 1'b1;
        while (next_sample < start + 4 * dump_period + LATENCY_HIGH && next_sample < sample_limit)
            wait_core(1);
        samples_free = 1'b0;
        read_status(status);
        check(!status[BIT_DUMP_READY], "DUMP_READY set while the set was held");
        dump_set_end(1);
        read_dumps = 1'b1;
        serve_until(next_sample + 2 * dump_period);
        read_dump_set();
        check(last_missed >= 4, $sformatf("missed count %0d after a hold of four dump periods", last_missed));
        serve_until(2 * sample_count / 3);
        fab_reset_in_set();

        finish_traffic(1'b1);
        check_status_history(slip_count > 0, 1'b0);
        check(sets_read > 10, $sformatf("only %0d dump sets read", sets_read));
    endtask

    // ---------------------------------------------------------------
    // Run: slip
    // ---------------------------------------------------------------

    task automatic test_slip();
        start_run();
        time_limit = 4.0e6;
        check(slip_count > 0, "slip case has no slip in the model");
        begin_traffic(STROBE_RANDOM, pause_point(sample_count + FLUSH_SAMPLES), 32'h7F);
        strobe_percent = 80;
        finish_traffic(1'b1);
        check_status_history(1'b1, 1'b0);
    endtask

    // ---------------------------------------------------------------
    // Run: sync_margin
    // ---------------------------------------------------------------

    // The case sets SYNC_THRESHOLD a few counts above the largest window
    // sum of a stream paired from its first symbol, so the stream must
    // decode without a slip, while any growth of the sum would slip.
    task automatic test_sync_margin();
        start_run();
        time_limit = 3.0e6;
        check(slip_count == 0, "sync_margin case slips in the model");
        begin_traffic(STROBE_RANDOM, pause_point(sample_count + FLUSH_SAMPLES), 32'h7F);
        strobe_percent = 80;
        check(reg_shadow[REG_SYNC_WINDOW] != 0 && reg_shadow[REG_SYNC_THRESHOLD] != 32'hFFFF,
              "sync_margin case leaves the window test off");
        finish_traffic(1'b1);
        check_status_history(1'b0, 1'b0);
    endtask

    // ---------------------------------------------------------------
    // Run: host
    // ---------------------------------------------------------------

    task automatic expect_error(input bit write, input logic [13:0] addr, input logic [2:0] size,
                                input string text);
        u_host.set_entry(0, write, addr, 32'hFFFF_FFFF);
        u_host.list_size[0] = size;
        u_host.run(1);
        check(u_host.list_done[0] && u_host.list_error[0],
              $sformatf("%s %s of 0x%04h (HSIZE %0d) did not answer ERROR", text, write ? "write" : "read", addr, size));
    endtask

    task automatic check_register_rules();
        logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5C3_5A3C, 32'h1234_5678};
        logic [13:0] addr;

        for (int i = 0; i < rw_count; i++) begin
            addr = rw_list[i];
            for (int p = 0; p < 4; p++) begin
                bus_write(addr, patterns[p]);
                expect_reg(addr, reg_stored(addr, patterns[p]), "register write rule");
            end
            bus_write(addr, reg_reset(addr));
        end
        bus_write(REG_LOOP_LEN, 31);
        expect_reg(REG_LOOP_LEN, 32, "LOOP_LEN write below 32");
        bus_write(REG_LOOP_LEN, 32);
        expect_reg(REG_LOOP_LEN, 32, "LOOP_LEN write of 32");
        bus_write(REG_DUMP_LOOPS, 0);
        expect_reg(REG_DUMP_LOOPS, 1, "DUMP_LOOPS write of 0");
        bus_write(REG_SYM_FREQ, 32'h4000_0001);
        expect_reg(REG_SYM_FREQ, 32'h4000_0000, "SYM_FREQ write above the limit");
        bus_write(REG_SYM_FREQ, 32'h3FFF_FFFF);
        expect_reg(REG_SYM_FREQ, 32'h3FFF_FFFF, "SYM_FREQ write below the limit");
        for (int i = 0; i < rw_count; i++)
            bus_write(rw_list[i], reg_reset(rw_list[i]));

        // read-only, write-only and write-one-to-clear registers
        for (logic [13:0] a = 0; a < 14'h300; a += 4)
            if (reg_kind(a) == KIND_RO && a != REG_DUMP_COUNT) begin
                bus_write(a, 32'hFFFF_FFFF);
                expect_reg(a, reg_reset(a), "write to a read-only register");
            end
        bus_write(REG_LOG_RELEASE, 32'hF);
        expect_reg(REG_LOG_RELEASE, 0, "LOG_RELEASE read");
        bus_write(REG_STATUS, 32'hFFFF_FFFF);
        expect_reg(REG_STATUS, 0, "STATUS after a clearing write");
        expect_reg(REG_DLOG_STATE, 0, "DLOG_STATE after a release of empty banks");
        expect_reg(REG_PLOG_STATE, 0, "PLOG_STATE after a release of empty banks");
    endtask

    task automatic check_error_responses();
        logic [13:0] absent [12];

        absent = '{14'h080, 14'h0FC, 14'h10C, 14'h100 + 16 * tone_count, 14'h104 + 16 * tone_count,
                   14'h1FC, 14'h204 + 16 * tone_count, 14'h2FC, 14'h300, 14'hFFC, 14'h3000, 14'h3FFC};
        for (int i = 0; i < 12; i++) begin
            expect_error(1'b0, absent[i], 3'd2, "absent address");
            expect_error(1'b1, absent[i], 3'd2, "absent address");
        end
        expect_error(1'b1, DLOG_BASE, 3'd2, "log bank");
        expect_error(1'b1, DLOG_BASE + BANK_STRIDE + 14'h7FC, 3'd2, "log bank");
        expect_error(1'b1, PLOG_BASE, 3'd2, "log bank");
        expect_error(1'b1, PLOG_BASE + BANK_STRIDE + 14'h004, 3'd2, "log bank");
        for (int size = 0; size < 8; size++)
            if (size != 2) begin
                expect_error(1'b0, REG_ID, 3'(size), "transfer size");
                expect_error(1'b1, REG_IRQ_ENABLE, 3'(size), "transfer size");
            end
        expect_error(1'b0, REG_ID + 1, 3'd2, "misaligned");
        expect_error(1'b1, REG_IRQ_ENABLE + 2, 3'd2, "misaligned");
        expect_error(1'b0, DLOG_BASE + 3, 3'd2, "misaligned");
        expect_reg(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after writes that answered ERROR");
    endtask

    // IDLE and BUSY transfers, and a pipeline with an ERROR inside
    task automatic check_pipeline();
        u_host.set_entry(0, 1'b0, REG_ID, '0);
        u_host.set_entry(1, 1'b1, REG_IRQ_ENABLE, 32'h2A);
        u_host.set_entry(2, 1'b0, 14'h080, '0);
        u_host.set_entry(3, 1'b0, REG_IRQ_ENABLE, '0);
        u_host.set_entry(4, 1'b1, REG_IRQ_ENABLE, 32'h7F);
        u_host.list_size[4] = 3'd1;
        u_host.set_entry(5, 1'b0, REG_IRQ_ENABLE, '0);
        u_host.set_entry(6, 1'b0, REG_INFO, '0);
        u_host.set_entry(7, 1'b0, REG_ID, '0);
        u_host.list_trans[7] = 2'b00;
        u_host.set_entry(8, 1'b1, REG_IRQ_ENABLE, '0);
        u_host.list_trans[8] = 2'b01;
        u_host.set_entry(9, 1'b1, REG_IRQ_ENABLE, '0);
        u_host.run(10);
        check(u_host.list_done[0] && !u_host.list_error[0] && u_host.list_rdata[0] == ID_VALUE, "pipelined read of ID");
        check(u_host.list_done[1] && !u_host.list_error[1], "pipelined write of IRQ_ENABLE");
        check(u_host.list_done[2] && u_host.list_error[2], "pipelined read of an absent address did not answer ERROR");
        check(u_host.list_done[3] && !u_host.list_error[3] && u_host.list_rdata[3] == 32'h2A,
              $sformatf("pipelined read of IRQ_ENABLE gave 0x%08h", u_host.list_rdata[3]));
        check(u_host.list_done[4] && u_host.list_error[4], "pipelined write with HSIZE 1 did not answer ERROR");
        check(u_host.list_done[5] && u_host.list_rdata[5] == 32'h2A, "write that answered ERROR changed IRQ_ENABLE");
        check(u_host.list_done[6] && u_host.list_rdata[6] == tone_count, "pipelined read of INFO");
        check(u_host.list_done[7] && !u_host.list_error[7] && u_host.list_waits[7] == 0, "IDLE transfer not a zero-wait OKAY");
        check(u_host.list_done[8] && !u_host.list_error[8] && u_host.list_waits[8] == 0, "BUSY transfer not a zero-wait OKAY");
        check(u_host.list_done[9] && !u_host.list_error[9], "pipelined write after IDLE and BUSY");
        expect_reg(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after the pipeline");
    endtask

    // Random host accesses that leave the results unchanged
    task automatic host_noise();
        logic [13:0] addr;
        logic [31:0] data;
        int          choice;

        choice = $urandom_range(9);
        case (choice)
            0, 1: begin
                addr = rw_list[$urandom_range(rw_count - 1)];
                expect_reg(addr, reg_shadow[addr], "register read in traffic");
            end
            2: expect_reg(REG_ID, ID_VALUE, "ID read in traffic");
            3: expect_reg(REG_LOG_ENTRIES, reg_reset(REG_LOG_ENTRIES), "LOG_ENTRIES read in traffic");
            4: expect_error(1'b1, rw_list[$urandom_range(rw_count - 1)], 3'd1, "register in traffic");
            5: expect_error(1'b1, rw_list[$urandom_range(rw_count - 1)] + 2, 3'd2, "register in traffic");
            6: expect_error(1'b1, log_address($urandom_range(1), $urandom_range(1), $urandom_range(255)), 3'd2,
                            "log bank in traffic");
            7: begin
                if (!lm_full[DOPPLER][1 - lm_cur[DOPPLER]] && lm_slot[DOPPLER] < 250)
                    bus_write(REG_LOG_RELEASE, 32'h3);
            end
            8: begin
                data = $urandom_range(127) | (1 << BIT_DUMP_READY);
                set_irq_enable(data);
            end
            default: begin
                bus_read(REG_SLIP_COUNT, data);
                check(data == 0, "SLIP_COUNT not 0 in a case without slips");
            end
        endcase
    endtask

    task automatic test_host();
        int prefix;

        start_run();
        time_limit = 3.0e6;
        check_reset_values("after reset");
        check_register_rules();
        check_error_responses();
        check_pipeline();
        irq_quiet = 1'b1;

        // The traffic runs in test mode, where the reset synchronizers are
        // bypassed and the fabric reset reaches the core directly.
        wait_fab(2);
        test_mode = 1'b1;
        scan_en   = 1'b0;
        wait_fab(2);
        expect_reg(REG_ID, ID_VALUE, "ID in test mode");

        // Every later access would wait out its own time-out.
        if (u_host.failures > 0)
            finish_run();
        check_register_rules();

        prefix = (sample_count < 4000) ? sample_count : 4000;
        begin_traffic(STROBE_BURSTS, pause_point(prefix), 32'h0);
        check(irq === 1'b0, "irq high with IRQ_ENABLE clear");
        serve_until(prefix / 4);
        irq_quiet = 1'b0;
        set_irq_enable(32'h7F);
        while (next_sample < prefix / 3) begin
            service();
            if ($urandom_range(2) == 0)
                host_noise();
        end
        fab_reset_in_set();
        while (next_sample < prefix) begin
            service();
            if ($urandom_range(2) == 0)
                host_noise();
        end
        finish_traffic(1'b0);

        wait_fab(2);
        test_mode = 1'b0;
        wait_fab(2);
        check_shadow("registers after test mode");
    endtask

    // ---------------------------------------------------------------
    // Run: collisions
    // ---------------------------------------------------------------

    localparam int MEET_LEAD   = 64;
    localparam int MEET_SETTLE = 80;

    logic [31:0] plan [32];

    // Core edge n, after which core_cycle is n, lies at (n - 0.5) periods.
    function automatic longint core_edge_after(input realtime t);
        longint n;
        n = longint'($floor(t / core_period + 0.5)) + 1;
        while (n > 1 && (real'(n) - 1.5) * core_period > t)
            n--;
        while ((real'(n) - 0.5) * core_period <= t)
            n++;
        return n;
    endfunction

    // Drive time of a single access that the core performs at least
    // "lead" cycles from now, and its core cycle. Request edges closer
    // than 0.5 ns to a core_clk edge are skipped, so the plan never
    // rests on the order of two edges in one time step.
    task automatic plan_access(input int lead, output realtime drive, output longint cycle);
        realtime address_edge;
        realtime request_edge;
        longint  sample;

        address_edge = fab_edge_after($realtime + lead * core_period, 1);
        forever begin
            request_edge = address_edge + 4.0 * FAB_HALF;
            sample       = core_edge_after(request_edge);
            if ((real'(sample) - 0.5) * core_period - request_edge >= 0.5
                && request_edge - (real'(sample) - 1.5) * core_period >= 0.5)
                break;
            address_edge += 2.0 * FAB_HALF;
        end
        drive = address_edge - 2.0 * FAB_HALF + TICK_DELAY;
        cycle = sample + 3;
    endtask

    // Runs one access at its planned drive time and checks the core cycle
    // in which the core performed it.
    task automatic timed_access(input bit write, input logic [13:0] addr, input logic [31:0] data,
                                input realtime drive, input longint cycle, output logic [31:0] read_data);
        check(drive > $realtime, "access planned in the past");
        wait_until(drive);
        u_host.set_entry(0, write, addr, data);
        access_cycle = -1;
        u_host.run(1);
        check(u_host.list_done[0] && !u_host.list_error[0],
              $sformatf("timed %s of 0x%04h failed", write ? "write" : "read", addr));
        read_data = u_host.list_rdata[0];
        check(access_cycle == cycle, $sformatf("access to 0x%04h performed in core cycle %0d, planned for %0d",
                                               addr, access_cycle, cycle));
    endtask

    // Sends the samples up to a pause point and lets them settle.
    task automatic send_until(input int index);
        gate_sample  = -1;
        sample_limit = index;
        while (next_sample < index)
            wait_core(1);
        wait_core(MEET_SETTLE);
    endtask

    // Sends dump m from the pause point before its last sample, which
    // leaves in core cycle "first" + 1, with a strobe in every cycle up to
    // the next pause point.
    task automatic send_dump(input int m, input longint first);
        check(first > core_cycle, $sformatf("dump %0d planned to start in core cycle %0d, now %0d",
                                            m, first, core_cycle));
        check(next_sample == m * loop_len - 2, $sformatf("dump %0d not sent from its pause point", m));
        gate_sample  = m * loop_len - 2;
        gate_cycle   = first;
        sample_limit = (m + 1) * loop_len - 2;
    endtask

    task automatic finish_dump();
        while (next_sample < sample_limit)
            wait_core(1);
        wait_core(MEET_SETTLE);
        gate_sample = -1;
    endtask

    function automatic longint last_sample_cycle(input int m);
        return longint'(sample_cycle[m * loop_len - 1]);
    endfunction

    // Core cycle of the event of dump m from the rise of irq, which comes
    // one edge after its status bit and "lag" more after the event.
    function automatic longint event_from_irq(input int m, input longint from, input int lag);
        longint rise;
        rise = irq_rise(from, core_cycle - 1);
        if (rise < 0)
            return -1;
        return rise - 1 - lag;
    endfunction

    // Sends dump m alone and returns its event cycle less the cycle of its
    // last sample.
    task automatic measure_event(input int m, input int lag, input string text, output longint offset);
        longint start;
        longint event_cycle;

        start = core_cycle + 8;
        send_dump(m, start);
        finish_dump();
        event_cycle = event_from_irq(m, start, lag);
        check(event_cycle >= 0, $sformatf("%s of dump %0d raised no irq", text, m));
        offset = event_cycle - last_sample_cycle(m);
        note($sformatf("%s of dump %0d in core cycle %0d, %0d cycles after its last sample",
                       text, m, event_cycle, offset));
    endtask

    // Clears STATUS bits with the samples stopped. irq must fall at the
    // first edge after the write takes effect, and not before.
    task automatic clear_with_irq(input logic [31:0] bits);
        logic [31:0] status;
        longint      cycle;
        longint      fall;

        bus_read(REG_STATUS, status);
        check((status & bits & irq_enable) != 0 && irq === 1'b1,
              $sformatf("STATUS 0x%02h and irq %b before a clearing write of 0x%02h", status, irq, bits));
        access_cycle = -1;
        bus_write(REG_STATUS, bits);
        cycle = access_cycle;
        fall  = -1;
        for (longint k = cycle - 8; k < core_cycle && fall < 0; k++)
            if (irq_at(k) === 1'b0 && irq_at(k - 1) === 1'b1)
                fall = k;
        note($sformatf("STATUS clear of 0x%02h takes effect in core cycle %0d, irq falls after cycle %0d",
                       bits, cycle, fall));
        check(cycle > 0 && fall == cycle + 1,
              $sformatf("irq fell after cycle %0d, expected one cycle after the clearing write in cycle %0d",
                        fall, cycle));
        bus_read(REG_STATUS, status);
        check((status & bits) == 0, $sformatf("STATUS 0x%02h after clearing 0x%02h", status, bits));
    endtask

    // A clearing write of DUMP_READY in the cycle of dump m. With the bit
    // clear, irq rises one cycle after the meeting. With it set, irq stays
    // high, where a dump one cycle late would show a one-cycle gap and a
    // dump one cycle early would be cleared.
    task automatic meet_status(input int m, input longint offset, input bit set_before);
        realtime     drive;
        longint      cycle;
        longint      first;
        longint      event_cycle;
        logic [31:0] status;
        logic [31:0] unused;
        bit          steady;

        bus_read(REG_STATUS, status);
        check(status[BIT_DUMP_READY] == set_before && irq === set_before,
              $sformatf("DUMP_READY %b and irq %b before dump %0d, expected %b", status[BIT_DUMP_READY], irq,
                        m, set_before));
        plan_access(MEET_LEAD, drive, cycle);
        first = cycle - offset - 1;
        send_dump(m, first);
        timed_access(1'b1, REG_STATUS, 1 << BIT_DUMP_READY, drive, cycle, unused);
        finish_dump();

        if (set_before) begin
            event_cycle = last_sample_cycle(m) + offset;
            steady = 1'b1;
            for (longint k = cycle - 4; k <= cycle + 6; k++)
                if (irq_at(k) !== 1'b1)
                    steady = 1'b0;
            check(steady, $sformatf("irq not high throughout core cycles %0d to %0d", cycle - 4, cycle + 6));
        end else begin
            event_cycle = event_from_irq(m, first, 0);
            check(irq_at(cycle) === 1'b0, "irq high before the dump");
        end
        note($sformatf("status meet at dump %0d (DUMP_READY %0s): clear takes effect in core cycle %0d, dump in cycle %0d",
                       m, set_before ? "set" : "clear", cycle, event_cycle));
        check(event_cycle == cycle, $sformatf("dump %0d in core cycle %0d missed the clearing write in cycle %0d",
                                              m, event_cycle, cycle));
        bus_read(REG_STATUS, status);
        check(status[BIT_DUMP_READY] === 1'b1 && irq === 1'b1,
              $sformatf("STATUS 0x%02h and irq %b after dump %0d met the clearing write", status, irq, m));
    endtask

    // A host access in the cycle of a power logger event of dump m: the
    // write of a bank's last entry (lag 1, PLOG_FULL) or the drop of the
    // dump (PLOG_OVERFLOW). Returns the read data.
    task automatic meet_logger(input int m, input longint offset, input bit write, input logic [13:0] addr,
                               input logic [31:0] data, input string text, output logic [31:0] read_data);
        realtime drive;
        longint  cycle;
        longint  first;
        longint  event_cycle;

        check(irq === 1'b0, $sformatf("irq high before dump %0d", m));
        plan_access(MEET_LEAD, drive, cycle);
        first = cycle - offset - 1;
        send_dump(m, first);
        timed_access(write, addr, data, drive, cycle, read_data);
        finish_dump();
        event_cycle = event_from_irq(m, first, 1);
        note($sformatf("%s at dump %0d: access in core cycle %0d, logger in cycle %0d",
                       text, m, cycle, event_cycle));
        check(event_cycle == cycle, $sformatf("%s: logger cycle %0d of dump %0d missed the access in cycle %0d",
                                              text, event_cycle, m, cycle));
    endtask

    // Checks the power log entries of dump m in a bank and slot
    task automatic expect_power_slot(input int m, input int bank, input int slot, input string text);
        logic [31:0] data;
        for (int e = 0; e < tone_count; e++)
            for (int half = 0; half < 2; half++) begin
                bus_read(log_address(POWER, bank, slot * tone_count + e) + 4 * half, data);
                check(data === log_model_word(POWER, m - 1, e, half),
                      $sformatf("%s: power bank %0d slot %0d entry %0d word %0d is 0x%08h, dump %0d has 0x%08h",
                                text, bank, slot, e, half, data, m, log_model_word(POWER, m - 1, e, half)));
            end
    endtask

    task automatic test_collisions();
        longint      offset_a;
        longint      offset_b;
        longint      dump_offset;
        longint      full_offset;
        longint      drop_offset;
        logic [31:0] data;

        start_run();
        cycle_limit = 40000;
        // A missing file leaves the fill, which no plan word can hold,
        // also in a two-state simulator.
        for (int i = 0; i < 32; i++)
            plan[i] = 32'hFFFF_FFFF;
        $readmemh({case_root, "/", case_name, "/plan.hex"}, plan);
        if (plan[0] == 32'hFFFF_FFFF || plan[20] == 32'hFFFF_FFFF) begin
            check(1'b0, "collision plan missing or incomplete");
            finish_run();
        end

        configure();

        // The run releases power banks in chosen cycles and checks them
        // itself, which the bench's log model does not follow.
        log_model_on          = 1'b0;
        log_reading           = 1'b0;
        log_drops_expected    = 1'b1;
        auto_release[DOPPLER] = 1'b0;
        auto_release[POWER]   = 1'b0;
        ready_mode            = READY_HIGH;
        start_samples(STROBE_EVERY, 0);

        // DUMP_READY against its clearing write
        set_irq_enable(1 << BIT_DUMP_READY);
        send_until(2 * loop_len - 2);
        clear_with_irq(1 << BIT_DUMP_READY);
        measure_event(2, 0, "DUMP_READY", offset_a);
        clear_with_irq(1 << BIT_DUMP_READY);
        measure_event(3, 0, "DUMP_READY", offset_b);
        check(offset_a == offset_b, "dump offset differs between two dumps with the same strobes");
        dump_offset = offset_b;
        clear_with_irq(1 << BIT_DUMP_READY);
        send_until(plan[0] * loop_len - 2);
        meet_status(plan[0], dump_offset, 1'b0);
        send_until(plan[1] * loop_len - 2);
        meet_status(plan[1], dump_offset, 1'b1);
        expect_reg(REG_STATUS, plan[2], "STATUS after the clearing writes met dumps");
        read_dump_set();
        check(set_dump == plan[1], $sformatf("dump set %0d after the meetings, expected %0d", set_dump, plan[1]));
        clear_with_irq(1 << BIT_DUMP_READY);

        // First fill of the power log, to time the bank swaps
        set_irq_enable(1 << BIT_PLOG_FULL);
        send_until(plan[3] * loop_len - 2);
        measure_event(plan[3], 1, "power bank fill", full_offset);
        clear_with_irq(1 << BIT_PLOG_FULL);

        // Release of the full bank 0 in the cycle that fills bank 1
        send_until(plan[4] * loop_len - 2);
        meet_logger(plan[4], full_offset, 1'b1, REG_LOG_RELEASE, 1 << (2 + plan[5]), "release at the swap", data);
        send_until((plan[6] + 1) * loop_len - 2);
        expect_reg(REG_PLOG_STATE, plan[9], "PLOG_STATE after a release at the swap");
        expect_power_slot(plan[6], plan[7], plan[8], "dump after the swap");
        clear_with_irq(1 << BIT_PLOG_FULL);

        // Read of the last entry of bank 0 in the cycle that writes it
        send_until(plan[10] * loop_len - 2);
        meet_logger(plan[10], full_offset, 1'b0, plan[11], '0, "read of the entry written", data);
        check(data === plan[12], $sformatf("read in the cycle of the write gave 0x%08h, new entry 0x%08h, old 0x%08h",
                                           data, plan[12], plan[13]));
        clear_with_irq(1 << BIT_PLOG_FULL);

        // Release of the full current bank in the cycle of a dropped dump
        set_irq_enable(1 << BIT_PLOG_OVERFLOW);
        send_until(plan[14] * loop_len - 2);
        measure_event(plan[14], 1, "power dump drop", drop_offset);
        clear_with_irq(1 << BIT_PLOG_OVERFLOW);
        send_until(plan[15] * loop_len - 2);
        meet_logger(plan[15], drop_offset, 1'b1, REG_LOG_RELEASE, 1 << (2 + plan[16]), "release at a dropped dump", data);
        send_until((plan[17] + 1) * loop_len - 2);
        expect_reg(REG_PLOG_STATE, plan[20], "PLOG_STATE after a release at a dropped dump");
        expect_power_slot(plan[17], plan[18], plan[19], "dump after the release");
        clear_with_irq(1 << BIT_PLOG_OVERFLOW);

        // The rest of the samples, with every byte checked
        set_irq_enable(32'h0);
        start_samples(STROBE_EVERY, pause_point(sample_count + FLUSH_SAMPLES));
        finish_traffic(1'b0);
    endtask

    // ---------------------------------------------------------------
    // Own samples and short sequences
    // ---------------------------------------------------------------

    // Core reset with the bus idle, entering the given mode while the
    // core is held
    task automatic restart_core(input bit test);
        core_rst_n = 1'b0;
        forget_core_state();
        wait_fab(2);
        test_mode = test;
        scan_en   = 1'b0;
        wait_fab(2);
        release_core_reset();
        wait_fab_edges_after_release(4);
    endtask

    task automatic write_setting(input logic [13:0] addr, input logic [31:0] value);
        bus_write(addr, value);
        reg_shadow[addr] = reg_stored(addr, value);
    endtask

    // The runs below drive random samples of their own and have no model
    // result. The case only gives the tone count.
    task automatic use_own_samples(input int count, input int period);
        for (int i = 0; i < count; i++)
            samples[i] = $urandom;
        sample_count = count;
        byte_count   = 0;
        loop_len     = period;
        dump_loops   = 1;
        dump_period  = period;
        log_reading  = 1'b0;
        log_model_on = 1'b0;
    endtask

    task automatic send_settled(input int limit);
        sample_limit = limit;
        while (next_sample < sample_limit)
            wait_core(1);
        wait_core(200);
    endtask

    function automatic logic [31:0] count_word(input int dump, input int missed);
        return {16'(missed), 16'(dump)};
    endfunction

    // Reads words first .. last of the dump set, returns the first
    task automatic read_set_words(input int first, input int last, output logic [31:0] head);
        for (int i = first; i <= last; i++)
            u_host.set_entry(i - first, 1'b0, 14'(REG_DUMP_COUNT + 4 * i), '0);
        u_host.run(last - first + 1);
        for (int i = 0; i <= last - first; i++)
            check(u_host.list_done[i] && !u_host.list_error[i],
                  $sformatf("dump set read of 0x%04h failed", REG_DUMP_COUNT + 4 * (first + i)));
        head = u_host.list_rdata[0];
    endtask

    // ---------------------------------------------------------------
    // Run: carrier_state
    // ---------------------------------------------------------------

    localparam int STATE_LOOP = 48;

    // Replays the samples from a core reset up to sample "last", then
    // freezes and reads CARRIER_STATE_F and CARRIER_STATE_R.
    task automatic freeze_after(input int last, output logic [31:0] frequency, output logic [31:0] rate);
        restart_core(1'b0);
        write_setting(REG_LOOP_LEN, STATE_LOOP);
        write_setting(REG_DUMP_LOOPS, 1);
        write_setting(REG_CARRIER_K1, 0);
        write_setting(REG_CARRIER_K2, 3000);
        write_setting(REG_CARRIER_K3, 7);
        write_setting(REG_CARRIER_SHIFT, 0);

        start_samples(STROBE_EVERY, last + 1);
        while (next_sample <= last)
            wait_core(1);
        strobe_mode = STROBE_STOP;
        bus_write(REG_CONTROL, 32'h1);
        wait_core(100);
        bus_read(REG_CARRIER_STATE_F, frequency);
        bus_read(REG_CARRIER_STATE_R, rate);
    endtask

    function automatic string update_of(input logic [31:0] value, input logic [31:0] older,
                                        input logic [31:0] newer);
        if (value == older)
            return "k-1";
        if (value == newer)
            return "k";
        return "neither";
    endfunction

    // The pair must move as a whole. Without a loop model for random
    // samples, the pairs long before and long after the update of loop
    // period k are the references.
    task automatic test_carrier_state();
        int          updates [2] = '{4, 12};
        logic [31:0] old_f;
        logic [31:0] old_r;
        logic [31:0] new_f;
        logic [31:0] new_r;
        logic [31:0] f;
        logic [31:0] r;
        int          k;
        int          last;
        string       outcome;

        start_run();
        cycle_limit = 200000;
        use_own_samples(STATE_LOOP * 14, STATE_LOOP);

        foreach (updates[u]) begin
            k    = updates[u];
            last = STATE_LOOP * k - 1;

            // references
            freeze_after(last + 1, old_f, old_r);
            note($sformatf("carrier state k %0d D  1: F 0x%08h R 0x%08h", k, old_f, old_r));
            freeze_after(last + 40, new_f, new_r);
            note($sformatf("carrier state k %0d D 40: F 0x%08h R 0x%08h", k, new_f, new_r));
            check(old_f != new_f && old_r != new_r,
                  $sformatf("update %0d left F or R unchanged (F 0x%08h to 0x%08h, R 0x%08h to 0x%08h)",
                            k, old_f, new_f, old_r, new_r));

            // freeze points around the update
            for (int d = 10; d <= 18; d++) begin
                freeze_after(last + d, f, r);
                if (f == old_f && r == old_r)
                    outcome = "update k-1";
                else if (f == new_f && r == new_r)
                    outcome = "update k";
                else
                    outcome = $sformatf("mixed, F of %s, R of %s", update_of(f, old_f, new_f),
                                        update_of(r, old_r, new_r));
                note($sformatf("carrier state k %0d D %2d: F 0x%08h R 0x%08h, %s", k, d, f, r, outcome));
                check((f == old_f && r == old_r) || (f == new_f && r == new_r),
                      $sformatf("frozen %0d samples after loop period %0d: CARRIER_STATE_F 0x%08h and CARRIER_STATE_R 0x%08h are not one update's pair (%s)",
                                d, k, f, r, outcome));
            end
        end
    endtask

    // ---------------------------------------------------------------
    // Run: test_mode_fab_reset
    // ---------------------------------------------------------------

    localparam int      CUT_LOOP   = 38;
    localparam int      CUT_SPAN   = 12;
    localparam int      CUT_LEAD   = 30;
    localparam realtime CUT_RISE   = 0.5;
    localparam realtime CUT_LENGTH = 8.0;

    // Plans the count-word read and the fabric reset that cuts it. The
    // core samples the request at edge "sample" (S). The reset falls
    // "fall_offset" after edge S+1 and rises just after the next fab_clk
    // edge, which must lie between edges S+2 and S+3 with 1 ns to spare,
    // so the core sees the reset at S+2 alone. Of the address edges that
    // allow it, the one nearest to a reset of CUT_LENGTH is taken.
    task automatic plan_cut(input realtime fall_offset, output realtime drive, output longint sample,
                            output realtime fall, output realtime rise);
        realtime address_edge;
        realtime request_edge;
        realtime sample_edge;
        realtime candidate;
        realtime target;
        realtime best;
        longint  edge_number;

        drive  = -1.0;
        best   = 1.0e9;
        address_edge = fab_edge_after($realtime + 64 * core_period, 1);
        for (int i = 0; i < 64; i++) begin
            request_edge = address_edge + 4.0 * FAB_HALF;
            edge_number  = core_edge_after(request_edge);
            sample_edge  = (real'(edge_number) - 0.5) * core_period;
            candidate    = request_edge + 2.0 * FAB_HALF + CUT_RISE;
            target       = sample_edge + core_period + fall_offset + CUT_LENGTH;
            if (sample_edge - request_edge >= 0.5 && request_edge - (sample_edge - core_period) >= 0.5
                && candidate >= sample_edge + 2.0 * core_period + 1.0
                && candidate <= sample_edge + 3.0 * core_period - 1.0
                && (candidate - target) * (candidate - target) < best) begin
                best   = (candidate - target) * (candidate - target);
                drive  = address_edge - 2.0 * FAB_HALF + TICK_DELAY;
                sample = edge_number;
                fall   = sample_edge + core_period + fall_offset;
                rise   = candidate;
            end
            address_edge += 2.0 * FAB_HALF;
        end
    endtask

    // From a core reset: a set held over two dumps, so the missed count
    // is 2, then the count-word read cut by a short fabric reset, and the
    // restarted host's read after CUT_SPAN dump periods of samples. The
    // strobe is high in every cycle, and the last sample of a loop period
    // falls CUT_LEAD cycles before edge S, so no dump meets the cut read.
    task automatic cut_read(input bit test, input realtime fall_offset);
        string       mode;
        logic [31:0] head;
        logic [31:0] status;
        realtime     drive;
        realtime     fall;
        realtime     rise;
        longint      sample;
        int          latest;

        mode = test ? "test" : "func";
        restart_core(test);
        write_setting(REG_LOOP_LEN, CUT_LOOP);
        write_setting(REG_DUMP_LOOPS, 1);

        // set held over dumps 3 and 4
        start_samples(STROBE_EVERY, 0);
        send_settled(3 * CUT_LOOP - 2);
        read_set_words(0, 0, head);
        check(head === count_word(2, 0),
              $sformatf("%s mode: DUMP_COUNT 0x%08h before the hold, expected 0x%08h", mode, head, count_word(2, 0)));
        send_settled(5 * CUT_LOOP - 2);
        read_set_words(1, set_length() - 1, head);

        // cut read
        check(fall_offset + 1.0 <= core_period, "fabric reset planned after core edge S+2");
        plan_cut(fall_offset, drive, sample, fall, rise);
        check(drive > $realtime, $sformatf("%s mode: no address edge places the fabric reset on S+2 alone", mode));
        if (drive <= $realtime)
            return;
        gate_sample  = next_sample;
        gate_cycle   = sample - CUT_LEAD - 1;
        sample_limit = next_sample + CUT_SPAN * CUT_LOOP;
        check(gate_cycle > core_cycle + 2, "samples planned to start in the past");

        wait_until(drive);
        u_host.set_entry(0, 1'b0, REG_DUMP_COUNT, '0);
        access_cycle = -1;
        fork
            u_host.run(1);
            begin
                wait_until(fall);
                fab_rst_n = 1'b0;
                wait_until(rise);
                fab_rst_n = 1'b1;
            end
        join
        check(u_host.aborted && !u_host.list_done[0], $sformatf("%s mode: fabric reset did not cut the read", mode));
        check(access_cycle == sample + 3,
              $sformatf("%s mode: cut read performed in core cycle %0d, planned for %0d", mode, access_cycle, sample + 3));

        // restarted host
        bus_write(REG_STATUS, 1 << BIT_DUMP_READY);
        while (next_sample < sample_limit)
            wait_core(1);
        wait_core(200);
        gate_sample = -1;
        check(stopped_exact() && core_cycle > sample + 2 + 400, "samples did not stop at an exact pause point");
        latest = next_sample / CUT_LOOP;
        bus_read(REG_STATUS, status);
        read_set_words(0, 0, head);
        note($sformatf("%s mode, fabric reset %0.1f ns to %0.1f ns after core edge S+1: STATUS 0x%02h, DUMP_COUNT 0x%08h, expected dump %0d, 2 missed",
                       mode, fall - (real'(sample) + 0.5) * core_period, rise - (real'(sample) + 0.5) * core_period,
                       status, head, latest));
        check(status[BIT_DUMP_READY] === 1'b1,
              $sformatf("%s mode: DUMP_READY not set by the %0d dumps after a fabric reset in a set read", mode, CUT_SPAN - 1));
        check(head === count_word(latest, 2),
              $sformatf("%s mode: DUMP_COUNT 0x%08h (dump %0d, %0d missed) after a fabric reset in a set read, expected dump %0d, 2 missed",
                        mode, head, head[15:0], head[31:16], latest));
        read_set_words(1, set_length() - 1, head);
    endtask

    task automatic test_test_mode_fab_reset();
        realtime offsets [3] = '{2.0, 3.0, 4.0};

        start_run();
        cycle_limit = 200000;
        use_own_samples(20 * CUT_LOOP, CUT_LOOP);
        for (int mode = 0; mode < 2; mode++)
            foreach (offsets[i])
                cut_read(mode == 1, offsets[i]);
        restart_core(1'b0);
    endtask

    // ---------------------------------------------------------------
    // Main
    // ---------------------------------------------------------------

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("cases=%s", case_root));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("access_modes=%s", access_modes));
        void'($urandom(process_seed(0)));
        for (int log = 0; log < 2; log++)
            auto_release[log] = 1'b1;

        if (case_name == "")
            case (test_name)
                "handoff", "freeze", "host":  case_name = "handoff";
                "workload", "backpressure":   case_name = "workload";
                "core_reset", "fab_reset",
                "carrier_state",
                "test_mode_fab_reset":        case_name = "short_dumps";
                default:                      case_name = test_name;
            endcase
        note($sformatf("run %s, case %s, core_clk %0.3f ns, fab_clk %0.3f ns", test_name, case_name,
                       core_period, 2.0 * FAB_HALF));
        cycle_limit = 400000;

        case (test_name)
            "workload":            test_workload();
            "handoff":             test_handoff();
            "core_reset":          test_core_reset();
            "fab_reset": begin
                test_fab_reset();
                test_test_mode_fab_reset();
            end
            "log_overflow":        test_log_overflow();
            "backpressure":        test_backpressure();
            "freeze": begin
                test_freeze();
                test_carrier_state();
            end
            "short_dumps":         test_short_dumps();
            "slip":                test_slip();
            "sync_margin":         test_sync_margin();
            "host":                test_host();
            "collisions":          test_collisions();
            "carrier_state":       test_carrier_state();
            "test_mode_fab_reset": test_test_mode_fab_reset();
            default:               check(1'b0, $sformatf("unknown run '%s'", test_name));
        endcase
        finish_run();
    end

endmodule
