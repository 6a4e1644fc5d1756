module scan_demo (clk, clk_other, scan_en, async_in, data_in, scan_in, scan_out);
  input clk;
  input clk_other;
  input scan_en;
  input async_in;
  input data_in;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire gclk;
  wire enable_buffered;
  wire chain_start;
  wire data_n0;
  wire data_n1;
  wire hold_n;
  wire stage1_n;
  wire stage1;

  BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable_buffered));
  ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk), .ENA(data_in), .SE(enable_buffered), .GCLK(gclk));

  BUFx2_ASAP7_75t_R scan_in_buffer (.A(scan_in[0]), .Y(chain_start));
  SDFHx1_ASAP7_75t_R \data_q[0]$_DFF_P_  (.CLK(gclk), .D(data_in), .SE(enable_buffered), .SI(chain_start), .QN(data_n0));
  SDFHx1_ASAP7_75t_R \data_q[1]$_DFF_P_  (.CLK(gclk), .D(data_n0), .SE(enable_buffered), .SI(data_n0), .QN(data_n1));
  INVx1_ASAP7_75t_R scan_out_inverter (.A(data_n1), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R \hold_q$_DFF_P_  (.CLK(clk), .D(data_n1), .SE(1'b0), .SI(scan_in[1]), .QN(hold_n));
  SDFHx1_ASAP7_75t_R \u_req_sync.stage1$_DFF_P_  (.CLK(clk), .D(async_in), .SE(scan_en), .SI(hold_n), .QN(stage1_n));
  INVx1_ASAP7_75t_R sync_inverter (.A(stage1_n), .Y(stage1));
  SDFHx1_ASAP7_75t_R \u_req_sync.q$_DFF_P_  (.CLK(clk), .D(stage1), .SE(scan_en), .SI(stage1_n), .QN(scan_out[1]));
endmodule
