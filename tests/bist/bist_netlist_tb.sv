`timescale 1ns/1ps

module bist_netlist_tb;

  import tpe_tb_ref::*;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST_CTRL = 4'b0100;
  localparam logic [3:0] BIST_STATUS = 4'b0101;
  localparam int SLICES = 8;
  localparam int MEMORIES = 9;
  localparam int ROWS = 256;
  localparam int SETTLE_CYCLES = 400;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic tck = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  logic host_req_valid = 1'b0;
  logic host_req_ready;
  logic [95:0] host_req_data = '0;
  logic host_rsp_valid;
  logic host_rsp_ready = 1'b0;
  logic [63:0] host_rsp_data;

  logic fill_awvalid;
  logic fill_awready = 1'b0;
  logic [7:0] fill_awid;
  logic [47:0] fill_awaddr;
  logic [7:0] fill_awlen;
  logic [2:0] fill_awsize;
  logic [1:0] fill_awburst;
  logic fill_wvalid;
  logic fill_wready = 1'b0;
  logic [127:0] fill_wdata;
  logic [15:0] fill_wstrb;
  logic fill_wlast;
  logic fill_bvalid = 1'b0;
  logic fill_bready;
  logic [7:0] fill_bid = '0;
  logic [1:0] fill_bresp = '0;
  logic fill_arvalid;
  logic fill_arready = 1'b0;
  logic [7:0] fill_arid;
  logic [47:0] fill_araddr;
  logic [7:0] fill_arlen;
  logic [2:0] fill_arsize;
  logic [1:0] fill_arburst;
  logic fill_rvalid = 1'b0;
  logic fill_rready;
  logic [7:0] fill_rid = '0;
  logic [127:0] fill_rdata = '0;
  logic [1:0] fill_rresp = '0;
  logic fill_rlast = 1'b0;

  logic tms;
  logic tdi;
  logic tdo;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  tpe_top dut (.*);

  tpe_tb_tap tap (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  `include "bist_memories.svh"

  // core clock of 1111 ps in whole picoseconds, or +period_ns, fabric clock of 1666 ps, test clock of 10 ns
  real period_ns = 1.111;
  int core_period_ps;
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period_ps = int'($rtoi(period_ns * 1000.0 + 0.5));
    if (core_period_ps < 2) $fatal(1, "core period of %0d ps", core_period_ps);
    $display("core clock period %0d ps", core_period_ps);
    forever begin
      #((core_period_ps / 2) / 1000.0) clk_core = 1'b1;
      #((core_period_ps - core_period_ps / 2) / 1000.0) clk_core = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever #0.833 clk_fabric = ~clk_fabric;
  end

  initial begin
    #1.9;
    forever #5 tck = ~tck;
  end

  longint core_cycle = 0;
  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  reference_model model;

  function automatic int memory_number(input string name);
    for (int m = 0; m < MEMORIES; m++) begin
      if (MEMORY_NAME[m] == name) return m;
    end
    return -1;
  endfunction

  // planted fault from the plusargs
  task automatic plant_from_plusargs();
    int slice;
    int memory;
    string name;
    int row = 147;
    int bit_index = 37;
    int value = 1;
    if (!$value$plusargs("fault_slice=%d", slice)) return;
    if (!$value$plusargs("fault_memory=%s", name)) $fatal(1, "+fault_slice needs +fault_memory");
    void'($value$plusargs("fault_row=%d", row));
    void'($value$plusargs("fault_bit=%d", bit_index));
    void'($value$plusargs("fault_value=%d", value));
    memory = memory_number(name);
    if (slice < 0 || slice >= SLICES) $fatal(1, "no slice %0d", slice);
    if (memory < 0) $fatal(1, "no memory %s", name);
    if (row < 0 || row >= ROWS || bit_index < 0 || bit_index >= MEMORY_WIDTH[memory] || !(value inside {0, 1})) begin
      $fatal(1, "no bit %0d of row %0d stuck at %0d in %s", bit_index, row, value, name);
    end
    plant_fault(slice, memory, row, bit_index, 1'(value));
    $display("planted fault: slice %0d memory %0d (%s) row %0d bit %0d stuck at %0d", slice, memory, name, row,
             bit_index, value);
  endtask

  function automatic void report(input logic [80:0] status);
    int passing = 0;
    string line;
    for (int s = 0; s < SLICES; s++) begin
      line = $sformatf("slice %0d: done %b, fail", s, status[72 + s]);
      for (int m = 0; m < MEMORIES; m++) begin
        line = {line, $sformatf(" %s %b", MEMORY_NAME[m], status[9 * s + m])};
        if (status[72 + s] === 1'b1 && status[9 * s + m] === 1'b0) passing++;
      end
      $display("%s", line);
    end
    $display("FIGURE bist_all_done %b", status[80]);
    $display("FIGURE bist_passing_memories %0d", passing);
  endfunction

  initial begin
    logic [127:0] value;
    int repeat_count;
    int run_cycles;
    int polls;
    longint started;

    $timeformat(-9, 1, " ns", 0);
    model = new();
    tap.model = model;
    if (!$value$plusargs("repeat=%d", repeat_count)) repeat_count = 1;
    if (repeat_count < 0 || repeat_count > 15) $fatal(1, "repeat count %0d", repeat_count);
    run_cycles = ROWS * (11 + 4 * (repeat_count == 0 ? 1 : repeat_count)) + ROWS;
    plant_from_plusargs();

    // the TAP has no reset pin, so it is reset by tms while the engine is held in reset
    tap.reset();
    tap.read_register(IDCODE, 32, value);
    if (value[31:0] !== 32'h0A7E_C001) model.fail($sformatf("IDCODE %08h", value[31:0]));
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    tap.read_register(BIST_STATUS, 81, value);
    if (value[80:0] !== '0) model.fail($sformatf("BIST_STATUS %021h after the reset", value[80:0]));

    // start edge
    tap.write_register(BIST_CTRL, 5, {123'd0, 1'b0, 4'(repeat_count)});
    tap.read_register(BIST_CTRL, 5, value);
    if (value[4:0] !== {1'b0, 4'(repeat_count)}) model.fail($sformatf("BIST_CTRL reads %05b", value[4:0]));
    tap.write_register(BIST_CTRL, 5, {123'd0, 1'b1, 4'(repeat_count)});
    started = core_cycle;

    // fail bits are valid only with their done bit
    polls = 0;
    do begin
      tap.read_register(BIST_STATUS, 81, value);
      polls++;
      for (int s = 0; s < SLICES; s++) begin
        if (value[72 + s] !== 1'b1 && value[9 * s +: 9] !== '0) begin
          model.fail($sformatf("slice %0d fail bits %09b with done %b", s, value[9 * s +: 9], value[72 + s]));
        end
      end
      if (value[80] === 1'b1 && core_cycle - started < run_cycles) begin
        model.fail($sformatf("all done after %0d cycles, a run takes %0d", core_cycle - started, run_cycles));
      end
    end while (value[80] !== 1'b1 && core_cycle - started < 2 * run_cycles);
    $display("BIST run with repeat count %0d: all done read after %0d core cycles (run %0d), %0d polls", repeat_count,
             core_cycle - started, run_cycles, polls);
    report(value[80:0]);
    if (value[80] !== 1'b1) model.fail($sformatf("not all done after %0d cycles", core_cycle - started));

    if (model.failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %0d failures", model.failures);
    end
    $finish;
  end

endmodule
