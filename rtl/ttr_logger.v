// ---------------------------------------------------------------
// ttr_logger.v  Ping-pong log bank control
// ---------------------------------------------------------------

`default_nettype none

module ttr_logger #(
  parameter ENTRIES_PER_BANK = 256
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        entry_valid,
  input  wire [63:0] entry,
  input  wire        event_end,
  input  wire [1:0]  bank_release,

  input  wire        host_read,
  input  wire [7:0]  host_address,
  input  wire        host_bank,
  output wire [63:0] host_data,
  output reg         host_data_valid,

  output wire [1:0]  ram_enable,
  output wire [1:0]  ram_write,
  output wire [7:0]  ram_address_0,
  output wire [7:0]  ram_address_1,
  output wire [63:0] ram_write_data,
  input  wire [63:0] ram_read_data_0,
  input  wire [63:0] ram_read_data_1,

  output reg  [1:0]  full,
  output reg         current_bank,
  output reg  [15:0] drop_count,
  output reg         full_event,
  output reg         overflow_event
);

  localparam [8:0] BANK_SIZE  = ENTRIES_PER_BANK;
  localparam [7:0] LAST_ENTRY = BANK_SIZE[7:0] - 8'd1;

  reg        event_first;
  reg        dropping;
  reg  [7:0] write_address;
  reg  [1:0] release_pending;
  reg        read_pending;
  reg        read_bank;
  reg        read_issued;

  // ---------------------------------------------------------------
  // Flag gate
  // ---------------------------------------------------------------

  // The bank and read flags change only at an entry, a release write or a
  // host read, and while a pulse flag set by one of them is still high.
  wire read_request = host_read | read_pending;
  wire flag_load    = entry_valid | (bank_release != 2'b00) | read_request | read_issued
                    | host_data_valid | full_event | overflow_event;
  wire flag_clk;

  ttr_clock_gate u_flag_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (flag_load),
    .scan_en   (scan_en),
    .gated_clk (flag_clk)
  );

  // ---------------------------------------------------------------
  // Bank control
  // ---------------------------------------------------------------

  // A pending release is applied at the first entry of the next event,
  // before the bank check, so a swap onto a released bank writes it.
  wire [1:0] full_released = event_first ? (full & ~release_pending) : full;
  wire       drop          = event_first ? full_released[current_bank] : dropping;
  wire       write_entry   = entry_valid & ~drop;
  wire       bank_filled   = write_entry & (write_address == LAST_ENTRY);

  wire [1:0] current_mask = current_bank ? 2'b10 : 2'b01;

  always @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_first     <= 1'b1;
      dropping        <= 1'b0;
      current_bank    <= 1'b0;
      full            <= 2'b00;
      release_pending <= 2'b00;
      full_event      <= 1'b0;
      overflow_event  <= 1'b0;
    end else begin
      full_event     <= bank_filled;
      overflow_event <= entry_valid & event_first & drop;

      if (entry_valid) begin
        event_first <= event_end;
        dropping    <= drop;
      end

      // A release counts only for a bank that is full when it is written
      if (entry_valid & event_first) begin
        release_pending <= bank_release & full;
      end else begin
        release_pending <= release_pending | (bank_release & full);
      end

      if (entry_valid) begin
        full <= full_released | (bank_filled ? current_mask : 2'b00);
      end

      if (bank_filled) begin
        current_bank <= ~current_bank;
      end
    end
  end

  // Write address
  wire address_clk;

  ttr_clock_gate u_address_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write_entry),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= 8'd0;
    end else if (write_address == LAST_ENTRY) begin
      write_address <= 8'd0;
    end else begin
      write_address <= write_address + 8'd1;
    end
  end

  // Drop count, saturating
  wire count_drop = entry_valid & event_first & drop & (drop_count != 16'hFFFF);
  wire drop_clk;

  ttr_clock_gate u_drop_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (count_drop),
    .scan_en   (scan_en),
    .gated_clk (drop_clk)
  );

  always @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // ---------------------------------------------------------------
  // Host read
  // ---------------------------------------------------------------

  // A read that meets a write to the same bank waits one cycle. Entries
  // never arrive in two successive cycles, so one cycle is enough.
  wire read_blocked = write_entry & (current_bank == host_bank);
  wire read_go      = read_request & ~read_blocked;

  always @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending    <= 1'b0;
      read_bank       <= 1'b0;
      read_issued     <= 1'b0;
      host_data_valid <= 1'b0;
    end else begin
      read_pending    <= read_request & read_blocked;
      read_issued     <= read_go;
      host_data_valid <= read_issued;
      if (read_go) begin
        read_bank <= host_bank;
      end
    end
  end

  assign host_data = read_bank ? ram_read_data_1 : ram_read_data_0;

  // ---------------------------------------------------------------
  // SRAM ports
  // ---------------------------------------------------------------

  wire [1:0] write_mask = write_entry ? current_mask : 2'b00;
  wire [1:0] read_mask  = read_go ? (host_bank ? 2'b10 : 2'b01) : 2'b00;

  assign ram_enable     = write_mask | read_mask;
  assign ram_write      = write_mask;
  assign ram_address_0  = write_mask[0] ? write_address : host_address;
  assign ram_address_1  = write_mask[1] ? write_address : host_address;
  assign ram_write_data = entry;

endmodule

`default_nettype wire
