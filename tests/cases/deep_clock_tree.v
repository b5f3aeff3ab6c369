// ---------------------------------------------------------------
// deep_clock_tree.v  Clock tree too deep for the insertion limit
// ---------------------------------------------------------------

module deep_clock_tree (core_clk, data_in, data_out);
  input  core_clk;
  input  data_in;
  output data_out;

  wire [40:0] clock_stage;
  wire        capture;
  wire        ram_data;
  wire [62:0] ram_spare;

  assign clock_stage[0] = core_clk;

  // Buffer chain
  sg13g2_buf_1 u_clock_buffer_0 (.A(clock_stage[0]), .X(clock_stage[1]));
  sg13g2_buf_1 u_clock_buffer_1 (.A(clock_stage[1]), .X(clock_stage[2]));
  sg13g2_buf_1 u_clock_buffer_2 (.A(clock_stage[2]), .X(clock_stage[3]));
  sg13g2_buf_1 u_clock_buffer_3 (.A(clock_stage[3]), .X(clock_stage[4]));
  sg13g2_buf_1 u_clock_buffer_4 (.A(clock_stage[4]), .X(clock_stage[5]));
  sg13g2_buf_1 u_clock_buffer_5 (.A(clock_stage[5]), .X(clock_stage[6]));
  sg13g2_buf_1 u_clock_buffer_6 (.A(clock_stage[6]), .X(clock_stage[7]));
  sg13g2_buf_1 u_clock_buffer_7 (.A(clock_stage[7]), .X(clock_stage[8]));
  sg13g2_buf_1 u_clock_buffer_8 (.A(clock_stage[8]), .X(clock_stage[9]));
  sg13g2_buf_1 u_clock_buffer_9 (.A(clock_stage[9]), .X(clock_stage[10]));
  sg13g2_buf_1 u_clock_buffer_10 (.A(clock_stage[10]), .X(clock_stage[11]));
  sg13g2_buf_1 u_clock_buffer_11 (.A(clock_stage[11]), .X(clock_stage[12]));
  sg13g2_buf_1 u_clock_buffer_12 (.A(clock_stage[12]), .X(clock_stage[13]));
  sg13g2_buf_1 u_clock_buffer_13 (.A(clock_stage[13]), .X(clock_stage[14]));
  sg13g2_buf_1 u_clock_buffer_14 (.A(clock_stage[14]), .X(clock_stage[15]));
  sg13g2_buf_1 u_clock_buffer_15 (.A(clock_stage[15]), .X(clock_stage[16]));
  sg13g2_buf_1 u_clock_buffer_16 (.A(clock_stage[16]), .X(clock_stage[17]));
  sg13g2_buf_1 u_clock_buffer_17 (.A(clock_stage[17]), .X(clock_stage[18]));
  sg13g2_buf_1 u_clock_buffer_18 (.A(clock_stage[18]), .X(clock_stage[19]));
  sg13g2_buf_1 u_clock_buffer_19 (.A(clock_stage[19]), .X(clock_stage[20]));
  sg13g2_buf_1 u_clock_buffer_20 (.A(clock_stage[20]), .X(clock_stage[21]));
  sg13g2_buf_1 u_clock_buffer_21 (.A(clock_stage[21]), .X(clock_stage[22]));
  sg13g2_buf_1 u_clock_buffer_22 (.A(clock_stage[22]), .X(clock_stage[23]));
  sg13g2_buf_1 u_clock_buffer_23 (.A(clock_stage[23]), .X(clock_stage[24]));
  sg13g2_buf_1 u_clock_buffer_24 (.A(clock_stage[24]), .X(clock_stage[25]));
  sg13g2_buf_1 u_clock_buffer_25 (.A(clock_stage[25]), .X(clock_stage[26]));
  sg13g2_buf_1 u_clock_buffer_26 (.A(clock_stage[26]), .X(clock_stage[27]));
  sg13g2_buf_1 u_clock_buffer_27 (.A(clock_stage[27]), .X(clock_stage[28]));
  sg13g2_buf_1 u_clock_buffer_28 (.A(clock_stage[28]), .X(clock_stage[29]));
  sg13g2_buf_1 u_clock_buffer_29 (.A(clock_stage[29]), .X(clock_stage[30]));
  sg13g2_buf_1 u_clock_buffer_30 (.A(clock_stage[30]), .X(clock_stage[31]));
  sg13g2_buf_1 u_clock_buffer_31 (.A(clock_stage[31]), .X(clock_stage[40]));
  sg13g2_buf_1 u_clock_buffer_32 (.A(clock_stage[32]), .X(clock_stage[33]));
  sg13g2_buf_1 u_clock_buffer_33 (.A(clock_stage[33]), .X(clock_stage[34]));
  sg13g2_buf_1 u_clock_buffer_34 (.A(clock_stage[34]), .X(clock_stage[35]));
  sg13g2_buf_1 u_clock_buffer_35 (.A(clock_stage[35]), .X(clock_stage[36]));
  sg13g2_buf_1 u_clock_buffer_36 (.A(clock_stage[36]), .X(clock_stage[37]));
  sg13g2_buf_1 u_clock_buffer_37 (.A(clock_stage[37]), .X(clock_stage[38]));
  sg13g2_buf_1 u_clock_buffer_38 (.A(clock_stage[38]), .X(clock_stage[39]));
  sg13g2_buf_1 u_clock_buffer_39 (.A(clock_stage[39]), .X(clock_stage[40]));

  // Registers near the root
  sg13g2_dfrbpq_1 u_capture (.CLK(clock_stage[1]), .D(data_in), .Q(capture));
  sg13g2_dfrbpq_1 u_output (.CLK(clock_stage[2]), .D(ram_data), .Q(data_out));

  // Memory at the end of the chain
  RM_IHPSG13_1P_256x64_c2_bm_bist u_ram (.A_CLK(clock_stage[40]), .A_DIN({63'b0, capture}), .A_DOUT({ram_spare, ram_data}));
endmodule
