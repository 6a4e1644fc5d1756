module cells_demo (clk, enable, scan_en, data_in, data_out);
  input clk;
  input enable;
  input scan_en;
  input [8:0] data_in;
  output [9:0] data_out;
  wire gclk;
  wire gclk_n;
  wire gclk_buffered;
  wire [63:0] ram_out;

  ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gclk));
  INVx2_ASAP7_75t_SL clock_inverter (.A(gclk), .Y(gclk_n));
  INVx2_ASAP7_75t_SL clock_restore (.A(gclk_n), .Y(gclk_buffered));

  SDFHx1_ASAP7_75t_R \bank_q[0]$_DFF_P_  (.CLK(gclk_buffered), .D(data_in[0]), .SE(scan_en), .QN(data_out[0]));
  SDFHx1_ASAP7_75t_R \bank_q[1]$_DFF_P_  (.CLK(gclk_buffered), .D(data_in[1]), .SE(scan_en), .QN(data_out[1]));
  SDFHx1_ASAP7_75t_R \bank_q[2]$_DFF_P_  (.CLK(gclk_buffered), .D(data_in[2]), .SE(scan_en), .QN(data_out[2]));
  SDFHx1_ASAP7_75t_SL \bank_q[3]$_DFF_P_  (.CLK(gclk_buffered), .D(data_in[3]), .SE(scan_en), .QN(data_out[3]));
  SDFHx1_ASAP7_75t_SL \bank_q[4]$_DFF_P_  (.CLK(gclk_buffered), .D(data_in[4]), .SE(scan_en), .QN(data_out[4]));
  SDFHx1_ASAP7_75t_R \bank_q[5]$_DFF_P_  (.CLK(gclk), .D(data_in[5]), .SE(scan_en), .QN(data_out[5]));
  SDFHx1_ASAP7_75t_R \bank_q[6]$_DFF_P_  (.CLK(gclk), .D(data_in[6]), .SE(scan_en), .QN(data_out[6]));
  SDFHx1_ASAP7_75t_R \bank_q[7]$_DFF_P_  (.CLK(gclk), .D(data_in[7]), .SE(scan_en), .QN(data_out[7]));
  SDFHx1_ASAP7_75t_R \bank_q[8]$_DFF_P_  (.CLK(gclk), .D(data_in[8]), .SE(scan_en), .QN(data_out[8]));
  SDFHx1_ASAP7_75t_R \pulse_q$_DFF_P_  (.CLK(clk), .D(enable), .SE(scan_en), .QN(data_out[9]));

  NAND2xp5_ASAP7_75t_SL select_gate (.A(enable), .B(scan_en), .Y(select));
  TAPCELL_ASAP7_75t_R tap_0 ();
  TAPCELL_ASAP7_75t_R tap_1 ();
  fakeram_256x64 u_ram (.clk(gclk), .ce_in(select), .we_in(1'b0), .addr_in(8'h00), .wd_in(64'h0), .rd_out(ram_out));
endmodule
