// ---------------------------------------------------------------
// ttr_viterbi_traceback.v  Survivor traceback and byte output
// ---------------------------------------------------------------

`default_nettype none

module ttr_viterbi_traceback (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        start,
  input  wire [7:0]  start_address,
  input  wire [5:0]  start_state,
  input  wire [63:0] read_data,
  output reg         read,
  output reg  [7:0]  read_address,
  output reg         byte_event,
  output wire [7:0]  byte_data
);

  // Reads of steps t down to t-94 give the states of steps t-1 down to t-95
  localparam [6:0] LAST_READ = 7'd94;

  reg  [6:0]  read_count;
  reg  [1:0]  fetch;
  reg  [1:0]  fetch_last;
  reg  [5:0]  state;
  reg  [31:0] decoded;
  reg  [1:0]  byte_count;

  // Read addresses
  wire read_clk;

  ttr_clock_gate u_read_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (start | read),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read         <= 1'b0;
      read_address <= 8'd0;
      read_count   <= 7'd0;
    end else if (start) begin
      read         <= 1'b1;
      read_address <= start_address;
      read_count   <= 7'd0;
    end else begin
      read         <= (read_count != LAST_READ);
      read_address <= read_address - 8'd1;
      read_count   <= read_count + 7'd1;
    end
  end

  // Read data is usable two cycles after its address
  wire fetch_clk;

  ttr_clock_gate u_fetch_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (read | (fetch != 2'd0) | (fetch_last != 2'd0)),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch      <= 2'd0;
      fetch_last <= 2'd0;
    end else begin
      fetch      <= {fetch[0], read};
      fetch_last <= {fetch_last[0], read & (read_count == LAST_READ)};
    end
  end

  // State walk
  // Bit 5 of the next state, bit 4 of this one, is the decoded bit of the
  // next older step. Of the 95 bits pushed, the last 32 remain, which are
  // steps t-64 to t-95 with t-95 in bit 31.
  wire state_clk;

  ttr_clock_gate u_state_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (start | fetch[1]),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 6'd0;
    end else if (start) begin
      state <= start_state;
    end else begin
      state <= {state[4:0], read_data[state]};
    end
  end

  // Decoded bits
  wire decoded_clk;

  ttr_clock_gate u_decoded_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (fetch[1] | byte_event),
    .scan_en   (scan_en),
    .gated_clk (decoded_clk)
  );

  always @(posedge decoded_clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded <= 32'd0;
    end else if (fetch[1]) begin
      decoded <= {state[4], decoded[31:1]};
    end else begin
      decoded <= {decoded[23:0], 8'd0};
    end
  end

  // Byte output
  wire byte_clk;

  ttr_clock_gate u_byte_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (fetch_last[1] | byte_event),
    .scan_en   (scan_en),
    .gated_clk (byte_clk)
  );

  always @(posedge byte_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_event <= 1'b0;
      byte_count <= 2'd0;
    end else if (fetch_last[1]) begin
      byte_event <= 1'b1;
      byte_count <= 2'd0;
    end else begin
      byte_event <= (byte_count != 2'd3);
      byte_count <= byte_count + 2'd1;
    end
  end

  assign byte_data = decoded[31:24];

endmodule

`default_nettype wire
