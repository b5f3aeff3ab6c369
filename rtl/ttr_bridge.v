// ---------------------------------------------------------------
// ttr_bridge.v  Request and acknowledge bridge, fabric to core
// ---------------------------------------------------------------

`default_nettype none

module ttr_bridge (
  // Fabric half
  input  wire        fab_clk,
  input  wire        fab_rst_n,
  input  wire        core_reset_fab_n,
  input  wire        core_reset_level_n,
  input  wire        scan_en,
  input  wire        load_address,
  input  wire        load_data,
  input  wire        start,
  input  wire [11:0] fab_address,
  input  wire        fab_write,
  input  wire [31:0] fab_write_data,
  output wire        fab_idle,
  output wire        fab_done,
  output reg  [31:0] fab_read_data,
  output reg         fab_error,

  // Core half
  input  wire        clk,
  input  wire        rst_n,
  input  wire        fab_reset_core_n,
  output reg         access,
  output reg  [11:0] access_address,
  output reg         access_write,
  output reg  [31:0] access_write_data,
  input  wire        access_done,
  input  wire [31:0] access_read_data,
  input  wire        access_error
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] BUSY = 2'd1;
  localparam [1:0] DONE = 2'd2;

  reg        acknowledge;
  reg [31:0] held_read_data;
  reg        held_error;

  // ---------------------------------------------------------------
  // Fabric half
  // ---------------------------------------------------------------

  // The held access has no reset. Its bits change only when a new access
  // is accepted, so a core capture in progress during a fabric reset still
  // sees stable values. The write data loads at the edge that raises the
  // request, and the core reads it two synchronizer stages later, which the
  // maximum delay on the crossing covers.
  // Their gates are tied out of reset, because a gate opened by the fabric
  // reset would load them while a capture may be in progress.
  reg [11:0] held_address;
  reg        held_write;
  reg [31:0] held_write_data;
  wire       address_clk;
  wire       data_clk;

  ttr_clock_gate u_address_gate (
    .clk       (fab_clk),
    .rst_n     (1'b1),
    .enable    (load_address),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  ttr_clock_gate u_data_gate (
    .clk       (fab_clk),
    .rst_n     (1'b1),
    .enable    (load_data),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always @(posedge address_clk) begin
    held_address <= fab_address;
    held_write   <= fab_write;
  end

  always @(posedge data_clk) begin
    held_write_data <= fab_write_data;
  end

  wire request_reset_n = fab_rst_n & core_reset_fab_n;
  wire acknowledge_fab;
  reg  request;

  // No request starts while the synchronized core reset is low. In
  // functional mode that level is also the request's reset, but in test
  // mode the reset follows the pin and ends before the slave has seen it.
  always @(posedge fab_clk or negedge request_reset_n) begin
    if (!request_reset_n) begin
      request <= 1'b0;
    end else begin
      request <= (start & core_reset_level_n) | (request & ~acknowledge_fab);
    end
  end

  ttr_sync u_acknowledge_sync (
    .clk      (fab_clk),
    .rst_n    (core_reset_fab_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_fab)
  );

  assign fab_idle = ~acknowledge_fab;
  assign fab_done = request & acknowledge_fab;

  // Read-data capture
  wire capture_clk;

  ttr_clock_gate u_capture_gate (
    .clk       (fab_clk),
    .rst_n     (core_reset_fab_n),
    .enable    (fab_done),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always @(posedge capture_clk or negedge core_reset_fab_n) begin
    if (!core_reset_fab_n) begin
      fab_read_data <= 32'd0;
      fab_error     <= 1'b0;
    end else begin
      fab_read_data <= held_read_data;
      fab_error     <= held_error;
    end
  end

  // ---------------------------------------------------------------
  // Core half
  // ---------------------------------------------------------------

  wire       request_core;
  reg  [1:0] state;

  ttr_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_core)
  );

  wire capture  = (state == IDLE) & request_core;
  wire complete = (state == BUSY) & access_done;

  // Capture
  wire access_clk;

  ttr_clock_gate u_access_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_address    <= 12'd0;
      access_write      <= 1'b0;
      access_write_data <= 32'd0;
    end else begin
      access_address    <= held_address;
      access_write      <= held_write;
      access_write_data <= held_write_data;
    end
  end

  // Read data, held for the fabric
  wire result_clk;

  ttr_clock_gate u_result_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (complete),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_read_data <= 32'd0;
      held_error     <= 1'b0;
    end else begin
      held_read_data <= access_read_data;
      held_error     <= access_error;
    end
  end

  // A fabric reset drops the request for at least two fabric cycles, longer
  // than the slowest access, so the core sees it low before a new one rises.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state  <= IDLE;
      access <= 1'b0;
    end else begin
      access <= capture;
      case (state)
        IDLE: begin
          if (request_core) begin
            state <= BUSY;
          end
        end
        BUSY: begin
          if (access_done) begin
            state <= request_core ? DONE : IDLE;
          end
        end
        default: begin
          if (!request_core) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Acknowledge, held low while the core sees the fabric in reset
  always @(posedge clk or negedge fab_reset_core_n) begin
    if (!fab_reset_core_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= (complete | acknowledge) & request_core;
    end
  end

endmodule

`default_nettype wire
