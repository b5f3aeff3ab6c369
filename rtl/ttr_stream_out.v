// ---------------------------------------------------------------
// ttr_stream_out.v  Decoded byte FIFO and valid/ready port
// ---------------------------------------------------------------

`default_nettype none

module ttr_stream_out (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       byte_event,
  input  wire [7:0] byte_data,
  output reg  [7:0] dec_data,
  output reg        dec_valid,
  input  wire       dec_ready,
  output wire       drop_event
);

  // The port register is the sixteenth place of the FIFO, so the storage
  // holds fifteen bytes and the pointers wrap at 14.
  localparam [3:0] LAST_PLACE = 4'd14;

  reg  [3:0] write_pointer;
  reg  [3:0] read_pointer;
  reg  [3:0] stored;
  wire [7:0] head;
  wire [119:0] storage;

  wire full = (stored == 4'd15);
  wire push = byte_event & ~full;
  wire pop  = dec_valid & dec_ready;
  wire move = (~dec_valid | pop) & (stored != 4'd0);

  assign drop_event = byte_event & full;

  // Storage
  genvar k;
  generate
    for (k = 0; k < 15; k = k + 1) begin : g_place
      wire      place_clk;
      reg [7:0] place;

      ttr_clock_gate u_place_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (push & (write_pointer == k)),
        .scan_en   (scan_en),
        .gated_clk (place_clk)
      );

      always @(posedge place_clk or negedge rst_n) begin
        if (!rst_n) begin
          place <= 8'd0;
        end else begin
          place <= byte_data;
        end
      end

      assign storage[8*k +: 8] = place;
    end
  endgenerate

  assign head = storage[8*read_pointer +: 8];

  // Pointers and fill
  wire write_clk;
  wire fill_clk;

  ttr_clock_gate u_write_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  ttr_clock_gate u_fill_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (push | move),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
    end else begin
      write_pointer <= (write_pointer == LAST_PLACE) ? 4'd0 : write_pointer + 4'd1;
    end
  end

  always @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= 4'd0;
    end else begin
      stored <= stored + {3'd0, push} - {3'd0, move};
    end
  end

  // Port register
  // dec_ready reaches the gate enable directly. A transfer changes the port
  // register at the same edge, which a registered copy of dec_ready would
  // only show one cycle later.
  wire data_clk;

  ttr_clock_gate u_data_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (move),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_data <= 8'd0;
    end else begin
      dec_data <= head;
    end
  end

  // Read pointer, on the port register's gate
  always @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 4'd0;
    end else begin
      read_pointer <= (read_pointer == LAST_PLACE) ? 4'd0 : read_pointer + 4'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else if (move) begin
      dec_valid <= 1'b1;
    end else if (pop) begin
      dec_valid <= 1'b0;
    end
  end

endmodule

`default_nettype wire
