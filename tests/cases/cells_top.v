module cells_top (clk, enable, scan_en, data_in, data_out);
  input clk;
  input enable;
  input scan_en;
  input [8:0] data_in;
  output [20:0] data_out;
  wire gclk;

  ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gclk));
  SDFHx1_ASAP7_75t_R \merge_q$_DFF_P_  (.CLK(gclk), .D(enable), .SE(scan_en), .QN(data_out[20]));

  cells_demo \g_block[0].u_block  (.clk(clk), .enable(enable), .scan_en(scan_en), .data_in(data_in), .data_out(data_out[9:0]));
  cells_demo \g_block[1].u_block  (.clk(clk), .enable(enable), .scan_en(scan_en), .data_in(data_in), .data_out(data_out[19:10]));
endmodule
