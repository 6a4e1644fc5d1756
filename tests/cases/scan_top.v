module scan_top (clk, clk_other, scan_en, async_in, data_in, scan_in, scan_out);
  input clk;
  input clk_other;
  input scan_en;
  input async_in;
  input data_in;
  input [2:0] scan_in;
  output [2:0] scan_out;

  scan_demo u_block (.clk(clk), .clk_other(clk_other), .scan_en(scan_en), .async_in(async_in), .data_in(data_in),
                     .scan_in(scan_in[1:0]), .scan_out(scan_out[1:0]));
  SDFHx1_ASAP7_75t_R \top_q$_DFF_P_  (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
endmodule
