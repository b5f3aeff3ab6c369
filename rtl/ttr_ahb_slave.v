// ---------------------------------------------------------------
// ttr_ahb_slave.v  AHB-Lite slave on the fabric clock
// ---------------------------------------------------------------

`default_nettype none

module ttr_ahb_slave (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        core_reset_n,
  input  wire        scan_en,

  input  wire        ahb_hsel,
  input  wire [13:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output reg  [31:0] ahb_hrdata,
  output reg         ahb_hreadyout,
  output reg         ahb_hresp,

  output wire        load_address,
  output wire        load_data,
  output wire        start,
  output wire [11:0] address,
  output wire        write,
  output wire [31:0] write_data,
  input  wire        bridge_idle,
  input  wire        bridge_done,
  input  wire [31:0] bridge_read_data,
  input  wire        bridge_error
);

  // A core reset clears bridge_idle and bridge_done at any time, so each
  // state that decides on them goes to one of two codes that differ in a
  // single bit. REQUEST and WAIT differ in bit 0, WAIT and SETTLE in bit 2.
  localparam [2:0] IDLE    = 3'b000;
  localparam [2:0] ADDRESS = 3'b001;
  localparam [2:0] REQUEST = 3'b011;
  localparam [2:0] WAIT    = 3'b010;
  localparam [2:0] SETTLE  = 3'b110;
  localparam [2:0] ERROR1  = 3'b100;
  localparam [2:0] ERROR2  = 3'b101;

  // ---------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------

  // The transfer flag and HREADYOUT must both follow the address phase
  // sampled at the same edge, so these three pins pass one AND gate.
  wire transfer_sampled = ahb_hsel & ahb_htrans[1] & ahb_hready;
  reg  transfer_q;

  // The address phase is read only with the transfer flag sampled at the
  // same edge, and the write data only at the edge after it, so both are
  // clocked only for a transfer of this slave.
  reg [13:0] haddr_q;
  reg        hwrite_q;
  reg [2:0]  hsize_q;
  reg [31:0] hwdata_q;
  wire       address_clk;
  wire       data_clk;

  ttr_clock_gate u_address_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (transfer_sampled),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  ttr_clock_gate u_data_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (transfer_q),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always @(posedge address_clk) begin
    haddr_q  <= ahb_haddr;
    hwrite_q <= ahb_hwrite;
    hsize_q  <= ahb_hsize;
  end

  always @(posedge data_clk) begin
    hwdata_q <= ahb_hwdata;
  end

  // ---------------------------------------------------------------
  // Core reset level
  // ---------------------------------------------------------------

  // Two more flops turn the fabric synchronizer's own stage into a
  // synchronous level. They have no reset of their own, because a fabric
  // reset must not make the core look absent.
  reg core_ready_0;
  reg core_ready;

  always @(posedge clk) begin
    core_ready_0 <= core_reset_n;
    core_ready   <= core_ready_0;
  end

  // ---------------------------------------------------------------
  // Transfer state
  // ---------------------------------------------------------------

  reg [2:0] state;
  reg [2:0] state_next;
  reg [1:0] settle_count;
  reg       response_error;

  wire format_error = (hsize_q != 3'b010) | (haddr_q[1:0] != 2'b00);

  always @(*) begin
    state_next = state;
    case (state)
      IDLE: begin
        if (transfer_q) begin
          if (!core_ready || format_error) begin
            state_next = ERROR1;
          end else begin
            state_next = ADDRESS;
          end
        end
      end
      ADDRESS, REQUEST: begin
        if (!core_ready) begin
          state_next = ERROR1;
        end else if (bridge_idle) begin
          state_next = WAIT;
        end else begin
          state_next = REQUEST;
        end
      end
      WAIT: begin
        if (!core_ready) begin
          state_next = ERROR1;
        end else if (bridge_done) begin
          state_next = SETTLE;
        end
      end
      SETTLE: begin
        if (settle_count == 2'd3) begin
          if (!core_ready || response_error) begin
            state_next = ERROR1;
          end else begin
            state_next = IDLE;
          end
        end
      end
      ERROR1: begin
        state_next = ERROR2;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Next response, from synchronous inputs only
  // HREADYOUT and HRESP are decoded apart from state_next, so that neither
  // depends on the bridge inputs, which a core reset clears asynchronously.
  wire in_bridge    = (state == ADDRESS) | (state == REQUEST) | (state == WAIT);
  wire settle_end   = (state == SETTLE) & (settle_count == 2'd3);
  wire settle_fail  = settle_end & (~core_ready | response_error);
  wire refuse       = (state == IDLE) & transfer_q & (~core_ready | format_error);
  wire error_next   = refuse | (in_bridge & ~core_ready) | settle_fail | (state == ERROR1);
  wire idle_next    = ((state == IDLE) & ~transfer_q) | (settle_end & ~settle_fail) |
                      (state == ERROR2) | (state == 3'b111);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      transfer_q    <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      state         <= state_next;
      transfer_q    <= transfer_sampled;
      ahb_hreadyout <= idle_next ? ~transfer_sampled : (state == ERROR1);
      ahb_hresp     <= error_next;
    end
  end

  // ---------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------

  // The bridge capture is cleared by a core reset at any time, so the read
  // data is copied once, one edge after the capture. The response waits
  // until a core reset asserted before that copy has reached core_ready
  // through both flops, counting one edge for a metastable first flop.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 2'd0;
    end else if (state == SETTLE) begin
      settle_count <= settle_count + 2'd1;
    end else begin
      settle_count <= 2'd0;
    end
  end

  wire response_clk;

  ttr_clock_gate u_response_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    ((state == SETTLE) & (settle_count == 2'd0)),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_error <= 1'b0;
      ahb_hrdata     <= 32'd0;
    end else begin
      response_error <= bridge_error;
      ahb_hrdata     <= bridge_read_data;
    end
  end

  // ---------------------------------------------------------------
  // Bridge controls
  // ---------------------------------------------------------------

  assign load_address = (state == IDLE) & (state_next == ADDRESS);
  assign load_data    = (state == ADDRESS);
  assign start        = (state == ADDRESS || state == REQUEST) & (state_next == WAIT);
  assign address      = haddr_q[13:2];
  assign write        = hwrite_q;
  assign write_data   = hwdata_q;

endmodule

`default_nettype wire
