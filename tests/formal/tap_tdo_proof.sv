module tap_tdo_proof (
  input logic        tck,
  input logic        tdi,
  input logic        scan_en,
  input logic [80:0] bist_status
);

  logic       risen;
  logic       fallen;
  logic       tdo;
  logic [4:0] bist_ctrl;

  // TMS held high, tck free, every TAP register free at the start
  initial begin
    risen = 1'b0;
    fallen = 1'b0;
  end

  always_ff @(posedge tck) begin
    risen <= 1'b1;
  end

  always_ff @(negedge tck) begin
    fallen <= fallen | risen;
  end

  tpe_tap dut (
    .tck(tck),
    .tms(1'b1),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .bist_status(bist_status),
    .bist_ctrl(bist_ctrl)
  );

  // With TMS high no state leads into Shift-DR or Shift-IR, which closes the induction.
  always_comb begin
    if (risen) begin
      assert (dut.state != 4'h4 && dut.state != 4'hB);
    end
    if (fallen) begin
      assert (risen);
    end
    if (`CHECKED) begin
      assert (tdo == 1'b0);
    end
  end

endmodule
