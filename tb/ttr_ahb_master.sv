// ---------------------------------------------------------------
// ttr_ahb_master.sv  AHB-Lite master and bus checker for the testbench
// ---------------------------------------------------------------

`timescale 1ns/1ps

module ttr_ahb_master (
    input  logic        fab_clk,
    input  logic        fab_rst_n,
    output logic        hsel,
    output logic [13:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [31:0] hwdata,
    input  logic [31:0] hrdata,
    input  logic        hreadyout,
    input  logic        hresp
);

    localparam int      LIST_SIZE   = 64;
    localparam int      HANG_CYCLES = 400;
    localparam realtime DRIVE_DELAY = 1.0;

    localparam logic [1:0] IDLE   = 2'b00;
    localparam logic [1:0] BUSY   = 2'b01;
    localparam logic [1:0] NONSEQ = 2'b10;

    // ---------------------------------------------------------------
    // Transfer list
    // ---------------------------------------------------------------

    logic        list_write [LIST_SIZE];
    logic [13:0] list_addr  [LIST_SIZE];
    logic [31:0] list_wdata [LIST_SIZE];
    logic [2:0]  list_size  [LIST_SIZE];
    logic [1:0]  list_trans [LIST_SIZE];
    logic [31:0] list_rdata [LIST_SIZE];
    logic        list_error [LIST_SIZE];
    logic        list_done  [LIST_SIZE];
    int          list_waits [LIST_SIZE];
    realtime     list_start [LIST_SIZE];
    realtime     list_end   [LIST_SIZE];

    int failures  = 0;
    int transfers = 0;
    bit aborted   = 1'b0;

    // ---------------------------------------------------------------
    // Bus view at each rising edge
    // ---------------------------------------------------------------

    // The view is taken with nonblocking assignments, so a task that
    // resumes after the edge reads the values that the edge sampled.
    logic        seen_ready = 1'b1;
    logic        seen_resp  = 1'b0;
    logic [31:0] seen_rdata = '0;
    logic        seen_rst_n = 1'b0;
    realtime     seen_time  = 0.0;

    always @(posedge fab_clk) begin
        seen_ready <= hreadyout;
        seen_resp  <= hresp;
        seen_rdata <= hrdata;
        seen_rst_n <= fab_rst_n;
        seen_time  <= $realtime;
    end

    initial begin
        hsel   = 1'b0;
        haddr  = '0;
        htrans = IDLE;
        hwrite = 1'b0;
        hsize  = 3'd2;
        hwdata = '0;
    end

    // ---------------------------------------------------------------
    // Protocol checker
    // ---------------------------------------------------------------

    // Tracks the data phase from the inputs alone. A slave with no
    // transfer in its data phase must show a zero-wait OKAY, and an
    // ERROR response takes exactly two cycles.
    logic pending    = 1'b0;
    logic prev_ready = 1'b1;
    logic prev_resp  = 1'b0;
    logic checking   = 1'b0;

    task automatic protocol_fail(input string text);
        failures++;
        $display("%0t ns FAIL ahb protocol: %s", $realtime, text);
    endtask

    always @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            pending    <= 1'b0;
            prev_ready <= 1'b1;
            prev_resp  <= 1'b0;
            checking   <= 1'b0;
        end else begin
            if (checking) begin
                if (!pending && !(hreadyout && !hresp))
                    protocol_fail($sformatf("no data phase, but HREADYOUT=%0b HRESP=%0b", hreadyout, hresp));
                if (prev_resp && !prev_ready && !(hresp && hreadyout))
                    protocol_fail("first ERROR cycle not followed by the second");
                if (hresp && hreadyout && !(prev_resp && !prev_ready))
                    protocol_fail("ERROR response of one cycle");
                if (hresp && !hreadyout && prev_resp && !prev_ready)
                    protocol_fail("ERROR response with two wait cycles");
            end
            if (hreadyout)
                pending <= hsel && htrans[1];
            prev_ready <= hreadyout;
            prev_resp  <= hresp;
            checking   <= 1'b1;
        end
    end

    // ---------------------------------------------------------------
    // Bus driving
    // ---------------------------------------------------------------

    task automatic drive_idle();
        hsel   = 1'b0;
        htrans = IDLE;
        hwrite = 1'b0;
        haddr  = '0;
        hsize  = 3'd2;
    endtask

    task automatic drive_address(input int index);
        hsel   = 1'b1;
        htrans = list_trans[index];
        hwrite = list_write[index];
        haddr  = list_addr[index];
        hsize  = list_size[index];
    endtask

    // Waits for the next drive point, a short time after a rising edge.
    task automatic tick();
        @(posedge fab_clk);
        #(DRIVE_DELAY);
    endtask

    task automatic align();
        if ($realtime - seen_time - DRIVE_DELAY > 0.001 || $realtime - seen_time - DRIVE_DELAY < -0.001)
            tick();
    endtask

    // Runs list entries 0 .. count-1 as pipelined single transfers. A
    // fabric reset ends the run, and the entries not completed keep
    // list_done low. One process serves every caller, which keeps a
    // single copy of the transfer code in the compiled bench.
    int run_count   = 0;
    bit run_request = 1'b0;

    task automatic run(input int count);
        run_count   = count;
        run_request = 1'b1;
        wait (!run_request);
    endtask

    initial begin
        forever begin
            wait (run_request);
            run_body(run_count);
            run_request = 1'b0;
        end
    end

    task automatic run_body(input int count);
        int address_index;
        int data_index;
        int next_index;
        int waits;

        aborted = 1'b0;
        for (int i = 0; i < count; i++) begin
            list_done[i]  = 1'b0;
            list_error[i] = 1'b0;
            list_rdata[i] = '0;
            list_waits[i] = 0;
        end
        align();
        if (!fab_rst_n) begin
            aborted = 1'b1;
            return;
        end

        address_index = 0;
        data_index    = -1;
        next_index    = 1;
        waits         = 0;
        drive_address(0);
        list_start[0] = $realtime;

        forever begin
            tick();
            if (!seen_rst_n || !fab_rst_n) begin
                drive_idle();
                aborted = 1'b1;
                return;
            end
            if (seen_ready) begin
                if (data_index >= 0) begin
                    list_rdata[data_index] = seen_rdata;
                    list_error[data_index] = seen_resp;
                    list_done[data_index]  = 1'b1;
                    list_end[data_index]   = seen_time;
                    transfers++;
                end
                data_index = address_index;
                waits      = 0;
                if (data_index >= 0 && list_write[data_index])
                    hwdata = list_wdata[data_index];
                if (next_index < count) begin
                    address_index = next_index;
                    next_index++;
                    drive_address(address_index);
                    list_start[address_index] = $realtime;
                end else begin
                    address_index = -1;
                    drive_idle();
                end
                if (data_index < 0)
                    return;
            end else begin
                waits++;
                if (data_index >= 0)
                    list_waits[data_index] = waits;
                if (waits > HANG_CYCLES) begin
                    failures++;
                    $display("%0t ns FAIL ahb: transfer to 0x%04h not complete after %0d cycles",
                             $realtime, list_addr[data_index], waits);
                    drive_idle();
                    return;
                end
            end
        end
    endtask

    // ---------------------------------------------------------------
    // Single transfers
    // ---------------------------------------------------------------

    task automatic set_entry(input int index, input bit write, input logic [13:0] addr,
                             input logic [31:0] data);
        list_write[index] = write;
        list_addr[index]  = addr;
        list_wdata[index] = data;
        list_size[index]  = 3'd2;
        list_trans[index] = NONSEQ;
    endtask

    task automatic read(input logic [13:0] addr, output logic [31:0] data, output bit error);
        set_entry(0, 1'b0, addr, '0);
        run(1);
        data  = list_rdata[0];
        error = list_error[0] || !list_done[0];
    endtask

    task automatic write(input logic [13:0] addr, input logic [31:0] data, output bit error);
        set_entry(0, 1'b1, addr, data);
        run(1);
        error = list_error[0] || !list_done[0];
    endtask

endmodule
