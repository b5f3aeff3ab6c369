// ---------------------------------------------------------------
// ttr_monitor_f160.v  160 MHz top, written by make from ttr_monitor.v
// ---------------------------------------------------------------

`default_nettype none

module ttr_monitor_f160 #(
  parameter TONE_COUNT = 3
) (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire [15:0] dc_i,
  input  wire [15:0] dc_q,
  input  wire        dc_valid,

  output wire [7:0]  dec_data,
  output wire        dec_valid,
  input  wire        dec_ready,
  output wire        irq,

  input  wire        fab_clk,
  input  wire        fab_rst_n,
  input  wire        ahb_hsel,
  input  wire [13:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire [31:0] ahb_hrdata,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,

  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  localparam ENABLES    = TONE_COUNT + 4;
  localparam COPIES     = TONE_COUNT + 2;
  localparam POWER_BANK = (256 / TONE_COUNT) * TONE_COUNT;

  // Enable and broadcast copy numbers
  localparam EN_MIXER     = 0;
  localparam EN_BROADCAST = 1;
  localparam EN_PLL       = 2;
  localparam EN_DEMOD     = 3;
  localparam EN_TONE      = 4;
  localparam COPY_PLL     = 0;
  localparam COPY_DEMOD   = 1;
  localparam COPY_TONE    = 2;

  // Chains are stitched after placement
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------

  wire rst_n;
  wire core_reset_fab_n;
  wire fab_reset_core_n;

  ttr_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (rst_n),
    .level_out_n ()
  );

  // The AHB slave and the bridge request take the synchronized level in
  // test mode too, because a reset pulse between two fab_clk edges would
  // otherwise clear the bridge while the slave never sees it.
  wire core_reset_fab_level_n;

  ttr_reset_sync u_core_reset_fab_sync (
    .clk         (fab_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_fab_n),
    .level_out_n (core_reset_fab_level_n)
  );

  // Fabric reset seen from the core
  // The core synchronizer takes a fab_clk register of the reset pin, not
  // the pin, so the pin keeps its AHB input budget and only a register
  // crosses into the core. Shift mode takes the pin itself, since the
  // register then carries scan data.
  reg fab_rst_q;

  always @(posedge fab_clk)
    fab_rst_q <= fab_rst_n;

  wire fab_reset_seen_n = test_mode ? fab_rst_n : fab_rst_q;

  // The core copy of the fabric reset also follows the core reset, so the
  // acknowledge and the shadow hold need one reset each.
  wire fab_or_core_rst_n = fab_reset_seen_n & core_rst_n;

  wire fab_reset_level_n;

  ttr_reset_sync u_fab_reset_core_sync (
    .clk         (core_clk),
    .reset_in_n  (fab_or_core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (fab_reset_core_n),
    .level_out_n (fab_reset_level_n)
  );

  // The shadow hold sees the fabric reset through a synchronizer, so it
  // moves only at core_clk edges while it opens gates of flops that this
  // reset does not clear. The synchronized level is low from the fall of
  // the pin to two edges after its rise, even in test mode, which covers
  // an access that a short fabric reset cut.
  wire fab_reset_sync_n;

  ttr_sync u_fab_reset_hold_sync (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .data_in  (fab_reset_level_n),
    .data_out (fab_reset_sync_n)
  );

  // ---------------------------------------------------------------
  // Configuration wires
  // ---------------------------------------------------------------

  wire                     freeze;
  wire [15:0]              loop_length;
  wire [7:0]               dump_loops;
  wire [31:0]              carrier_frequency;
  wire [15:0]              carrier_gain_1;
  wire [15:0]              carrier_gain_2;
  wire [15:0]              carrier_gain_3;
  wire [4:0]               carrier_shift;
  wire [31:0]              sub_frequency;
  wire [15:0]              sub_gain_1;
  wire [15:0]              sub_gain_2;
  wire [4:0]               sub_shift;
  wire [31:0]              symbol_frequency;
  wire                     symbol_frequency_write;
  wire [15:0]              symbol_gain_1;
  wire [15:0]              symbol_gain_2;
  wire [4:0]               symbol_shift;
  wire [4:0]               soft_shift;
  wire [9:0]               sync_window;
  wire [15:0]              sync_threshold;
  wire [9:0]               power_shift;
  wire [TONE_COUNT*32-1:0] tone_frequency;
  wire [TONE_COUNT*16-1:0] tone_aid;

  // ---------------------------------------------------------------
  // Sample input, mixer and broadcast
  // ---------------------------------------------------------------

  wire [15:0]         sample_i;
  wire [15:0]         sample_q;
  wire [ENABLES-1:0]  enable;
  wire [31:0]         carrier_correction;
  wire signed [11:0]  y_i;
  wire signed [11:0]  y_q;
  wire [11:0]          copy_i;
  wire [COPIES*12-1:0] copy_q;

  ttr_sample_in #(
    .COPIES (ENABLES)
  ) u_sample_in (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .freeze   (freeze),
    .dc_i     (dc_i),
    .dc_q     (dc_q),
    .dc_valid (dc_valid),
    .sample_i (sample_i),
    .sample_q (sample_q),
    .enable   (enable)
  );

  ttr_mixer u_mixer (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .enable             (enable[EN_MIXER]),
    .sample_i           (sample_i),
    .sample_q           (sample_q),
    .carrier_frequency  (carrier_frequency),
    .carrier_correction (carrier_correction),
    .y_i                (y_i),
    .y_q                (y_q)
  );

  ttr_broadcast #(
    .COPIES (COPIES)
  ) u_broadcast (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (enable[EN_BROADCAST]),
    .y_i     (y_i),
    .y_q     (y_q),
    .copy_i  (copy_i),
    .copy_q  (copy_q)
  );

  // ---------------------------------------------------------------
  // Carrier loop
  // ---------------------------------------------------------------

  wire [TONE_COUNT*32-1:0] tone_correction;
  wire                     dump_last;
  wire                     loop_event;
  wire [31:0]              loop_frequency;
  wire [31:0]              loop_rate;
  wire                     dump_event;
  wire signed [39:0]       carrier_dump_i;
  wire signed [39:0]       carrier_dump_q;

  ttr_carrier_pll #(
    .TONE_COUNT (TONE_COUNT)
  ) u_carrier_pll (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .enable             (enable[EN_PLL]),
    .y_i                (copy_i),
    .y_q                (copy_q[COPY_PLL*12 +: 12]),
    .loop_length        (loop_length),
    .dump_loops         (dump_loops),
    .gain_1             (carrier_gain_1),
    .gain_2             (carrier_gain_2),
    .gain_3             (carrier_gain_3),
    .error_shift        (carrier_shift),
    .tone_aid           (tone_aid),
    .carrier_correction (carrier_correction),
    .tone_correction    (tone_correction),
    .dump_last          (dump_last),
    .loop_event         (loop_event),
    .loop_frequency     (loop_frequency),
    .loop_rate          (loop_rate),
    .dump_event         (dump_event),
    .carrier_dump_i     (carrier_dump_i),
    .carrier_dump_q     (carrier_dump_q)
  );

  // ---------------------------------------------------------------
  // Tone correlators
  // ---------------------------------------------------------------

  wire [TONE_COUNT*40-1:0] tone_dump_i;
  wire [TONE_COUNT*40-1:0] tone_dump_q;

  genvar j;
  generate
    for (j = 0; j < TONE_COUNT; j = j + 1) begin : g_tone
      ttr_tone_correlator u_tone (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .enable     (enable[EN_TONE + j]),
        .y_q        (copy_q[(COPY_TONE + j)*12 +: 12]),
        .dump_last  (dump_last),
        .frequency  (tone_frequency[j*32 +: 32]),
        .correction (tone_correction[j*32 +: 32]),
        .dump_i     (tone_dump_i[j*40 +: 40]),
        .dump_q     (tone_dump_q[j*40 +: 40])
      );
    end
  endgenerate

  // ---------------------------------------------------------------
  // Demodulator, decoder and stream
  // ---------------------------------------------------------------

  wire              symbol_event;
  wire signed [2:0] soft_symbol;
  wire              slip_event;
  wire              byte_event;
  wire [7:0]        byte_data;
  wire              stream_drop_event;
  wire              surv_write;
  wire [7:0]        surv_write_address;
  wire [63:0]       surv_write_data;
  wire              surv_read;
  wire [7:0]        surv_read_address;
  wire [63:0]       surv_read_data;

  ttr_subcarrier_demod u_demod (
    .clk                    (core_clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .enable                 (enable[EN_DEMOD]),
    .y_q                    (copy_q[COPY_DEMOD*12 +: 12]),
    .sub_frequency          (sub_frequency),
    .sub_gain_1             (sub_gain_1),
    .sub_gain_2             (sub_gain_2),
    .sub_shift              (sub_shift),
    .symbol_frequency       (symbol_frequency),
    .symbol_frequency_write (symbol_frequency_write),
    .symbol_gain_1          (symbol_gain_1),
    .symbol_gain_2          (symbol_gain_2),
    .symbol_shift           (symbol_shift),
    .soft_shift             (soft_shift),
    .symbol_event           (symbol_event),
    .soft_symbol            (soft_symbol)
  );

  ttr_viterbi u_viterbi (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .symbol_event       (symbol_event),
    .soft_symbol        (soft_symbol),
    .sync_window        (sync_window),
    .sync_threshold     (sync_threshold),
    .slip_event         (slip_event),
    .byte_event         (byte_event),
    .byte_data          (byte_data),
    .surv_write         (surv_write),
    .surv_write_address (surv_write_address),
    .surv_write_data    (surv_write_data),
    .surv_read          (surv_read),
    .surv_read_address  (surv_read_address),
    .surv_read_data     (surv_read_data)
  );

  ttr_survivor_ram u_surv0 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write         (surv_write),
    .write_address (surv_write_address),
    .write_data    (surv_write_data[31:0]),
    .read          (surv_read),
    .read_address  (surv_read_address),
    .read_data     (surv_read_data[31:0])
  );

  ttr_survivor_ram u_surv1 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write         (surv_write),
    .write_address (surv_write_address),
    .write_data    (surv_write_data[63:32]),
    .read          (surv_read),
    .read_address  (surv_read_address),
    .read_data     (surv_read_data[63:32])
  );

  ttr_stream_out u_stream_out (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .byte_event (byte_event),
    .byte_data  (byte_data),
    .dec_data   (dec_data),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .drop_event (stream_drop_event)
  );

  // ---------------------------------------------------------------
  // Power unit and loggers
  // ---------------------------------------------------------------

  wire        power_event;
  wire [63:0] power_entry;
  wire        power_done;

  ttr_power #(
    .TONE_COUNT (TONE_COUNT)
  ) u_power (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .dump_event     (dump_event),
    .carrier_dump_i (carrier_dump_i),
    .carrier_dump_q (carrier_dump_q),
    .tone_dump_i    (tone_dump_i),
    .tone_dump_q    (tone_dump_q),
    .power_shift    (power_shift),
    .result_event   (power_event),
    .result_entry   (power_entry),
    .dump_done      (power_done)
  );

  wire [1:0]  dlog_release;
  wire [1:0]  plog_release;
  wire        dlog_read;
  wire        plog_read;
  wire [7:0]  log_address;
  wire        log_bank;
  wire [63:0] dlog_data;
  wire        dlog_data_valid;
  wire [63:0] plog_data;
  wire        plog_data_valid;
  wire [1:0]  dlog_full;
  wire        dlog_bank;
  wire [15:0] dlog_drop_count;
  wire        dlog_full_event;
  wire        dlog_overflow_event;
  wire [1:0]  plog_full;
  wire        plog_bank;
  wire [15:0] plog_drop_count;
  wire        plog_full_event;
  wire        plog_overflow_event;

  wire [1:0]  dlog_enable;
  wire [1:0]  dlog_write;
  wire [7:0]  dlog_address_0;
  wire [7:0]  dlog_address_1;
  wire [63:0] dlog_write_data;
  wire [63:0] dlog_read_data_0;
  wire [63:0] dlog_read_data_1;
  wire [1:0]  plog_enable;
  wire [1:0]  plog_write;
  wire [7:0]  plog_address_0;
  wire [7:0]  plog_address_1;
  wire [63:0] plog_write_data;
  wire [63:0] plog_read_data_0;
  wire [63:0] plog_read_data_1;

  ttr_logger #(
    .ENTRIES_PER_BANK (256)
  ) u_dlogger (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .entry_valid     (loop_event),
    .entry           ({loop_rate, loop_frequency}),
    .event_end       (1'b1),
    .bank_release    (dlog_release),
    .host_read       (dlog_read),
    .host_address    (log_address),
    .host_bank       (log_bank),
    .host_data       (dlog_data),
    .host_data_valid (dlog_data_valid),
    .ram_enable      (dlog_enable),
    .ram_write       (dlog_write),
    .ram_address_0   (dlog_address_0),
    .ram_address_1   (dlog_address_1),
    .ram_write_data  (dlog_write_data),
    .ram_read_data_0 (dlog_read_data_0),
    .ram_read_data_1 (dlog_read_data_1),
    .full            (dlog_full),
    .current_bank    (dlog_bank),
    .drop_count      (dlog_drop_count),
    .full_event      (dlog_full_event),
    .overflow_event  (dlog_overflow_event)
  );

  ttr_logger #(
    .ENTRIES_PER_BANK (POWER_BANK)
  ) u_plogger (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .entry_valid     (power_event),
    .entry           (power_entry),
    .event_end       (power_done),
    .bank_release    (plog_release),
    .host_read       (plog_read),
    .host_address    (log_address),
    .host_bank       (log_bank),
    .host_data       (plog_data),
    .host_data_valid (plog_data_valid),
    .ram_enable      (plog_enable),
    .ram_write       (plog_write),
    .ram_address_0   (plog_address_0),
    .ram_address_1   (plog_address_1),
    .ram_write_data  (plog_write_data),
    .ram_read_data_0 (plog_read_data_0),
    .ram_read_data_1 (plog_read_data_1),
    .full            (plog_full),
    .current_bank    (plog_bank),
    .drop_count      (plog_drop_count),
    .full_event      (plog_full_event),
    .overflow_event  (plog_overflow_event)
  );

  ttr_log_ram u_dlog0 (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (dlog_enable[0]),
    .write      (dlog_write[0]),
    .address    (dlog_address_0),
    .write_data (dlog_write_data),
    .read_data  (dlog_read_data_0)
  );

  ttr_log_ram u_dlog1 (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (dlog_enable[1]),
    .write      (dlog_write[1]),
    .address    (dlog_address_1),
    .write_data (dlog_write_data),
    .read_data  (dlog_read_data_1)
  );

  ttr_log_ram u_plog0 (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (plog_enable[0]),
    .write      (plog_write[0]),
    .address    (plog_address_0),
    .write_data (plog_write_data),
    .read_data  (plog_read_data_0)
  );

  ttr_log_ram u_plog1 (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (plog_enable[1]),
    .write      (plog_write[1]),
    .address    (plog_address_1),
    .write_data (plog_write_data),
    .read_data  (plog_read_data_1)
  );

  // ---------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------

  wire        access;
  wire [11:0] access_address;
  wire        access_write;
  wire [31:0] access_write_data;
  wire        access_done;
  wire [31:0] access_read_data;
  wire        access_error;

  ttr_regs #(
    .TONE_COUNT (TONE_COUNT)
  ) u_regs (
    .clk                    (core_clk),
    .rst_n                  (rst_n),
    .fab_reset_sync_n       (fab_reset_sync_n),
    .scan_en                (scan_en),
    .access                 (access),
    .address                (access_address),
    .write                  (access_write),
    .write_data             (access_write_data),
    .access_done            (access_done),
    .read_data              (access_read_data),
    .error                  (access_error),
    .freeze                 (freeze),
    .loop_length            (loop_length),
    .dump_loops             (dump_loops),
    .carrier_frequency      (carrier_frequency),
    .carrier_gain_1         (carrier_gain_1),
    .carrier_gain_2         (carrier_gain_2),
    .carrier_gain_3         (carrier_gain_3),
    .carrier_shift          (carrier_shift),
    .sub_frequency          (sub_frequency),
    .sub_gain_1             (sub_gain_1),
    .sub_gain_2             (sub_gain_2),
    .sub_shift              (sub_shift),
    .symbol_frequency       (symbol_frequency),
    .symbol_frequency_write (symbol_frequency_write),
    .symbol_gain_1          (symbol_gain_1),
    .symbol_gain_2          (symbol_gain_2),
    .symbol_shift           (symbol_shift),
    .soft_shift             (soft_shift),
    .sync_window            (sync_window),
    .sync_threshold         (sync_threshold),
    .power_shift            (power_shift),
    .tone_frequency         (tone_frequency),
    .tone_aid               (tone_aid),
    .loop_frequency         (loop_frequency),
    .loop_rate              (loop_rate),
    .tone_correction        (tone_correction),
    .dump_event             (dump_event),
    .tone_dump_i            (tone_dump_i),
    .tone_dump_q            (tone_dump_q),
    .slip_event             (slip_event),
    .stream_drop_event      (stream_drop_event),
    .dlog_full              (dlog_full),
    .dlog_bank              (dlog_bank),
    .dlog_drop_count        (dlog_drop_count),
    .dlog_full_event        (dlog_full_event),
    .dlog_overflow_event    (dlog_overflow_event),
    .plog_full              (plog_full),
    .plog_bank              (plog_bank),
    .plog_drop_count        (plog_drop_count),
    .plog_full_event        (plog_full_event),
    .plog_overflow_event    (plog_overflow_event),
    .dlog_release           (dlog_release),
    .plog_release           (plog_release),
    .dlog_read              (dlog_read),
    .plog_read              (plog_read),
    .log_address            (log_address),
    .log_bank               (log_bank),
    .dlog_data              (dlog_data),
    .dlog_data_valid        (dlog_data_valid),
    .plog_data              (plog_data),
    .plog_data_valid        (plog_data_valid),
    .irq                    (irq)
  );

  // ---------------------------------------------------------------
  // Host interface
  // ---------------------------------------------------------------

  wire        load_address;
  wire        load_data;
  wire        start;
  wire [11:0] fab_address;
  wire        fab_write;
  wire [31:0] fab_write_data;
  wire        fab_idle;
  wire        fab_done;
  wire [31:0] fab_read_data;
  wire        fab_error;

  ttr_ahb_slave u_ahb_slave (
    .clk              (fab_clk),
    .rst_n            (fab_rst_n),
    .core_reset_n     (core_reset_fab_level_n),
    .scan_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .load_address     (load_address),
    .load_data        (load_data),
    .start            (start),
    .address          (fab_address),
    .write            (fab_write),
    .write_data       (fab_write_data),
    .bridge_idle      (fab_idle),
    .bridge_done      (fab_done),
    .bridge_read_data (fab_read_data),
    .bridge_error     (fab_error)
  );

  ttr_bridge u_bridge (
    .fab_clk            (fab_clk),
    .fab_rst_n          (fab_rst_n),
    .core_reset_fab_n   (core_reset_fab_n),
    .core_reset_level_n (core_reset_fab_level_n),
    .scan_en            (scan_en),
    .load_address       (load_address),
    .load_data          (load_data),
    .start              (start),
    .fab_address        (fab_address),
    .fab_write          (fab_write),
    .fab_write_data     (fab_write_data),
    .fab_idle           (fab_idle),
    .fab_done           (fab_done),
    .fab_read_data      (fab_read_data),
    .fab_error          (fab_error),
    .clk                (core_clk),
    .rst_n              (rst_n),
    .fab_reset_core_n   (fab_reset_core_n),
    .access             (access),
    .access_address     (access_address),
    .access_write       (access_write),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .access_error       (access_error)
  );

endmodule

`default_nettype wire
