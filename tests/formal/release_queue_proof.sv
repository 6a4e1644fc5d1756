module release_queue_proof
  import tpe_pkg::*;
(
  input logic        clk,
  input logic        rst,
  input logic        alloc_take,
  input logic        free_valid,
  input logic [13:0] free_index,
  input logic        bist_sel,
  input logic        bist_we,
  input logic [7:0]  bist_addr,
  input logic [63:0] bist_wdata,
  input logic        bist_sweep,
  input logic [13:0] lost_value
);

  // functional mode (Taconite-TPE interface, section Clocks, resets and test)
  logic scan_en;

  assign scan_en = 1'b0;

  logic        alloc_avail;
  logic [13:0] alloc_index;
  logic        alloc_empty;
  logic        free_ready;
  logic        released;
  logic        busy;
  logic [63:0] bitmap_rdata;

  tpe_allocator dut (.*);

  logic reset_seen;
  logic last_change;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    last_change <= free_valid | alloc_take;
  end

  // releases and allocations as the scoreboard gives them, by the release spacing proof
  always_comb begin
    if (reset_seen) begin
      release_alone: assume (!(free_valid && alloc_take));
    end
`ifndef WITHOUT_SPACING
    if (reset_seen && last_change) begin
      release_spacing: assume (!free_valid);
    end
`endif
  end

  // A copy of the queue whose entry LOST reads a free value in every cycle stands for every change
  // that a mutant can make to that entry. The copy's other entries follow the queue's own pop, push
  // and push slot.
  logic [3:0][13:0] shadow;
  logic [3:0][13:0] shadow_read;

  always_comb begin
    shadow_read = shadow;
    shadow_read[`LOST] = lost_value;
  end

  always_ff @(posedge clk) begin
    if (dut.pop) begin
      for (int e = 0; e < 3; e++) begin
        shadow[e] <= shadow_read[e + 1];
      end
    end
    if (dut.push) begin
      shadow[dut.push_slot] <= free_index;
    end
  end

  logic agreement;

  always_comb begin
    agreement = 1'b1;
    for (int e = 0; e < 4; e++) begin
      if (e != `LOST && 3'(e) < dut.queue_count && shadow[e] != dut.queue_index[e]) begin
        agreement = 1'b0;
      end
    end
  end

  always_comb begin
    if (reset_seen) begin
`ifndef NO_BOUND
      queue_below_four: assert (dut.queue_count <= 3'(`LOST));
`endif
`ifndef WITHOUT_SPACING
      // Left out of the open case, whose one failing assertion is then the bound.
      entries_agree: assert (agreement);
      if (dut.queue_count != '0) begin
        head_unchanged: assert (shadow_read[0] == dut.queue_index[0]);
      end
`endif
    end
  end

endmodule
