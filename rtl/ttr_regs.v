// ---------------------------------------------------------------
// ttr_regs.v  Register file, status and dump shadow set
// ---------------------------------------------------------------

`default_nettype none

module ttr_regs #(
  parameter TONE_COUNT = 4
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     fab_reset_sync_n,
  input  wire                     scan_en,

  // Bridge access
  input  wire                     access,
  input  wire [11:0]              address,
  input  wire                     write,
  input  wire [31:0]              write_data,
  output wire                     access_done,
  output wire [31:0]              read_data,
  output wire                     error,

  // Configuration
  output reg                      freeze,
  output reg  [15:0]              loop_length,
  output reg  [7:0]               dump_loops,
  output reg  [31:0]              carrier_frequency,
  output reg  [15:0]              carrier_gain_1,
  output reg  [15:0]              carrier_gain_2,
  output reg  [15:0]              carrier_gain_3,
  output reg  [4:0]               carrier_shift,
  output reg  [31:0]              sub_frequency,
  output reg  [15:0]              sub_gain_1,
  output reg  [15:0]              sub_gain_2,
  output reg  [4:0]               sub_shift,
  output reg  [31:0]              symbol_frequency,
  output wire                     symbol_frequency_write,
  output reg  [15:0]              symbol_gain_1,
  output reg  [15:0]              symbol_gain_2,
  output reg  [4:0]               symbol_shift,
  output reg  [4:0]               soft_shift,
  output reg  [9:0]               sync_window,
  output reg  [15:0]              sync_threshold,
  output reg  [9:0]               power_shift,
  output wire [TONE_COUNT*32-1:0] tone_frequency,
  output wire [TONE_COUNT*16-1:0] tone_aid,

  // Datapath state
  input  wire [31:0]              loop_frequency,
  input  wire [31:0]              loop_rate,
  input  wire [TONE_COUNT*32-1:0] tone_correction,
  input  wire                     dump_event,
  input  wire [TONE_COUNT*40-1:0] tone_dump_i,
  input  wire [TONE_COUNT*40-1:0] tone_dump_q,
  input  wire                     slip_event,
  input  wire                     stream_drop_event,

  // Loggers
  input  wire [1:0]               dlog_full,
  input  wire                     dlog_bank,
  input  wire [15:0]              dlog_drop_count,
  input  wire                     dlog_full_event,
  input  wire                     dlog_overflow_event,
  input  wire [1:0]               plog_full,
  input  wire                     plog_bank,
  input  wire [15:0]              plog_drop_count,
  input  wire                     plog_full_event,
  input  wire                     plog_overflow_event,
  output wire [1:0]               dlog_release,
  output wire [1:0]               plog_release,
  output wire                     dlog_read,
  output wire                     plog_read,
  output wire [7:0]               log_address,
  output wire                     log_bank,
  input  wire [63:0]              dlog_data,
  input  wire                     dlog_data_valid,
  input  wire [63:0]              plog_data,
  input  wire                     plog_data_valid,

  output reg                      irq
);

  localparam [31:0] BLOCK_ID    = 32'h5454_5201;
  localparam [8:0]  POWER_BANK  = (256 / TONE_COUNT) * TONE_COUNT;
  localparam [31:0] LOG_ENTRIES = {7'd0, POWER_BANK, 16'd256};
  localparam [5:0]  SHADOW_LAST = 4 * TONE_COUNT;

  // ---------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------

  // Region in word address bits 11 and 10
  wire [1:0] region       = address[11:10];
  wire       region_regs  = (region == 2'd0);
  wire       region_log   = (region == 2'd1) | (region == 2'd2);
  wire       group_main   = region_regs & (address[9:5] == 5'd0);
  wire       group_tone   = region_regs & (address[9:6] == 4'd1);
  wire       group_shadow = region_regs & (address[9:6] == 4'd2);

  wire [3:0] tone_index   = address[5:2];
  wire [1:0] tone_field   = address[1:0];
  wire       tone_present = group_tone & (tone_index < TONE_COUNT) & (tone_field != 2'd3);

  // Shadow word 0 is the count word, word 1 + 4j + k a word of tone j
  wire [5:0] shadow_word    = address[5:0];
  wire [5:0] shadow_offset  = shadow_word - 6'd1;
  wire       shadow_present = group_shadow & (shadow_word <= SHADOW_LAST);

  wire present = group_main | tone_present | shadow_present;

  assign error = region_log ? write : ~present;

  wire register_write = access & write & present;
  wire register_read  = access & ~write & present;

  wire count_read = register_read & group_shadow & (shadow_word == 6'd0);
  wire last_read  = register_read & group_shadow & (shadow_word == SHADOW_LAST);

  // ---------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------

  wire [4:0] main_index = address[4:0];
  wire       main_write = register_write & group_main;

  wire [15:0] loop_length_write = (write_data[15:0] < 16'd32) ? 16'd32 : write_data[15:0];
  wire [7:0]  dump_loops_write  = (write_data[7:0] == 8'd0) ? 8'd1 : write_data[7:0];
  wire [31:0] symbol_write      = (write_data > 32'h4000_0000) ? 32'h4000_0000 : write_data;

  reg [6:0] status;
  reg [6:0] irq_enable;

  // The freeze bit keeps its load enable
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freeze <= 1'b0;
    end else if (main_write & (main_index == 5'h02)) begin
      freeze <= write_data[0];
    end
  end

  // Gates of the written registers, by word index
  localparam [31:0] MAIN_GATED = 32'h00FF_FFF0;

  wire [31:0] main_clk;

  genvar r;
  generate
    for (r = 0; r < 32; r = r + 1) begin : g_main
      if (MAIN_GATED[r]) begin : g_gate
        ttr_clock_gate u_clock_gate (
          .clk       (clk),
          .rst_n     (rst_n),
          .enable    (main_write & (main_index == r)),
          .scan_en   (scan_en),
          .gated_clk (main_clk[r])
        );
      end else begin : g_none
        assign main_clk[r] = 1'b0;
      end
    end
  endgenerate

  always @(posedge main_clk[5'h04] or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 7'd0;
    end else begin
      irq_enable <= write_data[6:0];
    end
  end

  always @(posedge main_clk[5'h05] or negedge rst_n) begin
    if (!rst_n) begin
      loop_length <= 16'd1024;
    end else begin
      loop_length <= loop_length_write;
    end
  end

  always @(posedge main_clk[5'h06] or negedge rst_n) begin
    if (!rst_n) begin
      dump_loops <= 8'd16;
    end else begin
      dump_loops <= dump_loops_write;
    end
  end

  always @(posedge main_clk[5'h07] or negedge rst_n) begin
    if (!rst_n) begin
      carrier_frequency <= 32'd0;
    end else begin
      carrier_frequency <= write_data;
    end
  end

  always @(posedge main_clk[5'h08] or negedge rst_n) begin
    if (!rst_n) begin
      carrier_gain_1 <= 16'd0;
    end else begin
      carrier_gain_1 <= write_data[15:0];
    end
  end

  always @(posedge main_clk[5'h09] or negedge rst_n) begin
    if (!rst_n) begin
      carrier_gain_2 <= 16'd0;
    end else begin
      carrier_gain_2 <= write_data[15:0];
    end
  end

  always @(posedge main_clk[5'h0A] or negedge rst_n) begin
    if (!rst_n) begin
      carrier_gain_3 <= 16'd0;
    end else begin
      carrier_gain_3 <= write_data[15:0];
    end
  end

  always @(posedge main_clk[5'h0B] or negedge rst_n) begin
    if (!rst_n) begin
      carrier_shift <= 5'd0;
    end else begin
      carrier_shift <= write_data[4:0];
    end
  end

  always @(posedge main_clk[5'h0C] or negedge rst_n) begin
    if (!rst_n) begin
      sub_frequency <= 32'd0;
    end else begin
      sub_frequency <= write_data;
    end
  end

  always @(posedge main_clk[5'h0D] or negedge rst_n) begin
    if (!rst_n) begin
      sub_gain_1 <= 16'd0;
    end else begin
      sub_gain_1 <= write_data[15:0];
    end
  end

  always @(posedge main_clk[5'h0E] or negedge rst_n) begin
    if (!rst_n) begin
      sub_gain_2 <= 16'd0;
    end else begin
      sub_gain_2 <= write_data[15:0];
    end
  end

  always @(posedge main_clk[5'h0F] or negedge rst_n) begin
    if (!rst_n) begin
      sub_shift <= 5'd0;
    end else begin
      sub_shift <= write_data[4:0];
    end
  end

  assign symbol_frequency_write = main_write & (main_index == 5'h10);

  always @(posedge main_clk[5'h10] or negedge rst_n) begin
    if (!rst_n) begin
      symbol_frequency <= 32'd0;
    end else begin
      symbol_frequency <= symbol_write;
    end
  end

  always @(posedge main_clk[5'h11] or negedge rst_n) begin
    if (!rst_n) begin
      symbol_gain_1 <= 16'd0;
    end else begin
      symbol_gain_1 <= write_data[15:0];
    end
  end

  always @(posedge main_clk[5'h12] or negedge rst_n) begin
    if (!rst_n) begin
      symbol_gain_2 <= 16'd0;
    end else begin
      symbol_gain_2 <= write_data[15:0];
    end
  end

  always @(posedge main_clk[5'h13] or negedge rst_n) begin
    if (!rst_n) begin
      symbol_shift <= 5'd0;
    end else begin
      symbol_shift <= write_data[4:0];
    end
  end

  always @(posedge main_clk[5'h14] or negedge rst_n) begin
    if (!rst_n) begin
      soft_shift <= 5'd0;
    end else begin
      soft_shift <= write_data[4:0];
    end
  end

  always @(posedge main_clk[5'h15] or negedge rst_n) begin
    if (!rst_n) begin
      sync_window <= 10'd0;
    end else begin
      sync_window <= write_data[9:0];
    end
  end

  always @(posedge main_clk[5'h16] or negedge rst_n) begin
    if (!rst_n) begin
      sync_threshold <= 16'hFFFF;
    end else begin
      sync_threshold <= write_data[15:0];
    end
  end

  always @(posedge main_clk[5'h17] or negedge rst_n) begin
    if (!rst_n) begin
      power_shift <= 10'd0;
    end else begin
      power_shift <= {write_data[12:8], write_data[4:0]};
    end
  end

  // Tone registers
  genvar t;
  generate
    for (t = 0; t < TONE_COUNT; t = t + 1) begin : g_tone
      localparam [3:0] INDEX = t;

      wire tone_write = register_write & group_tone & (tone_index == INDEX);
      wire frequency_clk;
      wire aid_clk;
      reg [31:0] frequency;
      reg [15:0] aid;

      ttr_clock_gate u_frequency_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (tone_write & (tone_field == 2'd0)),
        .scan_en   (scan_en),
        .gated_clk (frequency_clk)
      );

      ttr_clock_gate u_aid_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (tone_write & (tone_field == 2'd1)),
        .scan_en   (scan_en),
        .gated_clk (aid_clk)
      );

      always @(posedge frequency_clk or negedge rst_n) begin
        if (!rst_n) begin
          frequency <= 32'd0;
        end else begin
          frequency <= write_data;
        end
      end

      always @(posedge aid_clk or negedge rst_n) begin
        if (!rst_n) begin
          aid <= 16'd0;
        end else begin
          aid <= write_data[15:0];
        end
      end

      assign tone_frequency[t*32 +: 32] = frequency;
      assign tone_aid[t*16 +: 16]       = aid;
    end
  endgenerate

  assign dlog_release = (main_write & (main_index == 5'h1F)) ? write_data[1:0] : 2'b00;
  assign plog_release = (main_write & (main_index == 5'h1F)) ? write_data[3:2] : 2'b00;

  // ---------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------

  reg [15:0] slip_count;
  reg [15:0] stream_drop_count;
  wire       slip_clk;
  wire       stream_drop_clk;

  ttr_clock_gate u_slip_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (slip_event & (slip_count != 16'hFFFF)),
    .scan_en   (scan_en),
    .gated_clk (slip_clk)
  );

  ttr_clock_gate u_stream_drop_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (stream_drop_event & (stream_drop_count != 16'hFFFF)),
    .scan_en   (scan_en),
    .gated_clk (stream_drop_clk)
  );

  always @(posedge slip_clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_count <= 16'd0;
    end else begin
      slip_count <= slip_count + 16'd1;
    end
  end

  always @(posedge stream_drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_drop_count <= 16'd0;
    end else begin
      stream_drop_count <= stream_drop_count + 16'd1;
    end
  end

  // ---------------------------------------------------------------
  // Dump shadow set
  // ---------------------------------------------------------------

  reg                     hold;
  reg [15:0]              dump_number;
  reg [15:0]              shadow_index;
  reg [15:0]              missed_count;
  reg [TONE_COUNT*40-1:0] shadow_i;
  reg [TONE_COUNT*40-1:0] shadow_q;

  // A dump in the cycle of either read falls within the hold
  wire dump_copy   = dump_event & ~hold & ~count_read & ~last_read;
  wire dump_missed = dump_event & ~dump_copy;

  // The hold also ends while the core sees the fabric in reset, and a
  // count-word read in those cycles does not hold the set.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else if (!fab_reset_sync_n) begin
      hold <= 1'b0;
    end else if (count_read) begin
      hold <= 1'b1;
    end else if (last_read) begin
      hold <= 1'b0;
    end
  end

  wire dump_clk;
  wire copy_clk;
  wire missed_clk;

  ttr_clock_gate u_dump_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (dump_event),
    .scan_en   (scan_en),
    .gated_clk (dump_clk)
  );

  ttr_clock_gate u_copy_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (dump_copy),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  ttr_clock_gate u_missed_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (dump_missed & (missed_count != 16'hFFFF)),
    .scan_en   (scan_en),
    .gated_clk (missed_clk)
  );

  // Dump index
  always @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_number <= 16'd0;
    end else begin
      dump_number <= dump_number + 16'd1;
    end
  end

  // Shadow copy
  always @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_index <= 16'd0;
      shadow_i     <= {TONE_COUNT*40{1'b0}};
      shadow_q     <= {TONE_COUNT*40{1'b0}};
    end else begin
      shadow_index <= dump_number + 16'd1;
      shadow_i     <= tone_dump_i;
      shadow_q     <= tone_dump_q;
    end
  end

  // Missed dumps, saturating
  always @(posedge missed_clk or negedge rst_n) begin
    if (!rst_n) begin
      missed_count <= 16'd0;
    end else begin
      missed_count <= missed_count + 16'd1;
    end
  end

  // ---------------------------------------------------------------
  // Status and interrupt
  // ---------------------------------------------------------------

  wire [6:0] status_set = {
    slip_event,
    stream_drop_event,
    plog_overflow_event,
    dlog_overflow_event,
    plog_full_event,
    dlog_full_event,
    dump_copy
  };

  wire       status_write = main_write & (main_index == 5'h03);
  wire [6:0] status_clear = status_write ? write_data[6:0] : 7'd0;
  wire       status_clk;

  ttr_clock_gate u_status_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (status_write | (status_set != 7'd0)),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 7'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status & irq_enable);
    end
  end

  // ---------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------

  reg [31:0] main_data;

  always @(*) begin
    case (main_index)
      5'h00:   main_data = BLOCK_ID;
      5'h01:   main_data = TONE_COUNT;
      5'h02:   main_data = {31'd0, freeze};
      5'h03:   main_data = {25'd0, status};
      5'h04:   main_data = {25'd0, irq_enable};
      5'h05:   main_data = {16'd0, loop_length};
      5'h06:   main_data = {24'd0, dump_loops};
      5'h07:   main_data = carrier_frequency;
      5'h08:   main_data = {16'd0, carrier_gain_1};
      5'h09:   main_data = {16'd0, carrier_gain_2};
      5'h0A:   main_data = {16'd0, carrier_gain_3};
      5'h0B:   main_data = {27'd0, carrier_shift};
      5'h0C:   main_data = sub_frequency;
      5'h0D:   main_data = {16'd0, sub_gain_1};
      5'h0E:   main_data = {16'd0, sub_gain_2};
      5'h0F:   main_data = {27'd0, sub_shift};
      5'h10:   main_data = symbol_frequency;
      5'h11:   main_data = {16'd0, symbol_gain_1};
      5'h12:   main_data = {16'd0, symbol_gain_2};
      5'h13:   main_data = {27'd0, symbol_shift};
      5'h14:   main_data = {27'd0, soft_shift};
      5'h15:   main_data = {22'd0, sync_window};
      5'h16:   main_data = {16'd0, sync_threshold};
      5'h17:   main_data = {19'd0, power_shift[9:5], 3'd0, power_shift[4:0]};
      5'h18:   main_data = loop_frequency;
      5'h19:   main_data = loop_rate;
      5'h1A:   main_data = {16'd0, slip_count};
      5'h1B:   main_data = {16'd0, stream_drop_count};
      5'h1C:   main_data = {dlog_drop_count, 13'd0, dlog_bank, dlog_full};
      5'h1D:   main_data = {plog_drop_count, 13'd0, plog_bank, plog_full};
      5'h1E:   main_data = LOG_ENTRIES;
      default: main_data = 32'd0;
    endcase
  end

  reg [31:0] tone_data;
  reg [31:0] shadow_data;
  reg [39:0] shadow_value;
  integer    j;

  always @(*) begin
    tone_data    = 32'd0;
    shadow_value = 40'd0;
    for (j = 0; j < TONE_COUNT; j = j + 1) begin
      if (tone_index == j[3:0]) begin
        case (tone_field)
          2'd0:    tone_data = tone_frequency[j*32 +: 32];
          2'd1:    tone_data = {16'd0, tone_aid[j*16 +: 16]};
          default: tone_data = tone_correction[j*32 +: 32];
        endcase
      end
      if (shadow_offset[5:2] == j[3:0]) begin
        shadow_value = shadow_offset[1] ? shadow_q[j*40 +: 40] : shadow_i[j*40 +: 40];
      end
    end
    if (shadow_word == 6'd0) begin
      shadow_data = {missed_count, shadow_index};
    end else if (shadow_offset[0]) begin
      shadow_data = {{24{shadow_value[39]}}, shadow_value[39:32]};
    end else begin
      shadow_data = shadow_value[31:0];
    end
  end

  wire [31:0] register_data = group_main ? main_data : group_tone ? tone_data : shadow_data;

  // ---------------------------------------------------------------
  // Log reads
  // ---------------------------------------------------------------

  assign dlog_read   = access & ~write & (region == 2'd1);
  assign plog_read   = access & ~write & (region == 2'd2);
  assign log_bank    = address[9];
  assign log_address = address[8:1];

  wire        log_valid = dlog_data_valid | plog_data_valid;
  wire [63:0] log_entry = dlog_data_valid ? dlog_data : plog_data;
  wire [31:0] log_word  = address[0] ? log_entry[63:32] : log_entry[31:0];

  assign access_done = (access & ~(region_log & ~write)) | log_valid;
  assign read_data   = log_valid ? log_word : register_data;

endmodule

`default_nettype wire
