module tap_reset_proof (
  input logic        tck,
  input logic        tms,
  input logic        tdi,
  input logic        scan_en,
  input logic [80:0] bist_status
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] SELECT_DR = 4'h2;
  localparam logic [3:0] EXIT1_DR = 4'h5;
  localparam logic [3:0] EXIT2_DR = 4'h7;
  localparam logic [3:0] UPDATE_DR = 4'h8;
  localparam logic [3:0] SELECT_IR = 4'h9;
  localparam logic [3:0] EXIT1_IR = 4'hC;
  localparam logic [3:0] EXIT2_IR = 4'hE;
  localparam logic [3:0] UPDATE_IR = 4'hF;

  logic [2:0] edges;
  logic       tdo;
  logic [4:0] bist_ctrl;

  // TMS and tck free, every TAP register free at the start
  initial begin
    edges = '0;
  end

  always_ff @(posedge tck) begin
    if (edges != 3'd7) begin
      edges <= edges + 3'd1;
    end
  end

  tpe_tap dut (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .bist_status(bist_status),
    .bist_ctrl(bist_ctrl)
  );

  // States that one to four rising edges with TMS high can reach from any state. Each set is the
  // image of the one before, which closes the induction.
  always_comb begin
    if (edges >= 3'd1 && dut.tms_history[0]) begin
      assert (dut.state inside {TEST_LOGIC_RESET, SELECT_DR, EXIT1_DR, EXIT2_DR, UPDATE_DR, SELECT_IR, EXIT1_IR,
                                EXIT2_IR, UPDATE_IR});
    end
    if (edges >= 3'd2 && (&dut.tms_history[1:0])) begin
      assert (dut.state inside {TEST_LOGIC_RESET, SELECT_DR, SELECT_IR, UPDATE_DR, UPDATE_IR});
    end
    if (edges >= 3'd3 && (&dut.tms_history[2:0])) begin
      assert (dut.state inside {TEST_LOGIC_RESET, SELECT_DR, SELECT_IR});
    end
    if (edges >= 3'd4 && (&dut.tms_history)) begin
      assert (dut.state inside {TEST_LOGIC_RESET, SELECT_IR});
    end

    // where the TMS history forces Test-Logic-Reset, the state diagram leads there too
    if (edges >= `FILLED && dut.tms_reset) begin
      assert (dut.state_next == TEST_LOGIC_RESET);
    end
  end

endmodule
