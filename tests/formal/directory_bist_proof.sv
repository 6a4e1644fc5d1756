module directory_bist_proof
  import tpe_pkg::*;
(
  input logic             clk,
  input logic             rst,
  input logic             bist_start,
  input logic [3:0]       bist_repeat,
  input logic [3:0][63:0] way_rdata,
  input logic [3:0][63:0] bitmap_rdata,
  input logic [2:0]       slice_id,
  input logic             read,
  input logic [7:0]       volume,
  input logic             cfg_write,
  input logic [1:0]       cfg_kind,
  input logic [7:0]       cfg_index,
  input logic [31:0]      cfg_payload
);

  // functional mode (Taconite-TPE interface, section Clocks, resets and test)
  logic scan_en;

  assign scan_en = 1'b0;

  logic                           bist_sel;
  logic                           bist_we;
  logic [7:0]                     bist_addr;
  logic [63:0]                    bist_wdata;
  logic                           bist_sweep;
  logic [31:0]                    dir_rdata;
  logic                           sweeping;
  logic                           testing;
  logic                           bist_done;
  logic [8:0]                     bist_fail;
  logic [POOLS-1:0][PEXT_BITS-1:0] pool_start;

  tpe_slice_bist bist (.*);

  tpe_directory directory (
    .clk(clk), .rst(rst), .scan_en(scan_en), .slice_id(slice_id), .read(read), .volume(volume),
    .cfg_write(cfg_write), .cfg_kind(cfg_kind), .cfg_index(cfg_index), .cfg_payload(cfg_payload),
    .entry(dir_rdata), .pool_start(pool_start), .bist_sel(bist_sel), .bist_we(bist_we),
    .bist_addr(bist_addr), .bist_wdata(bist_wdata[31:0]), .bist_sweep(bist_sweep)
  );

  // One row, chosen freely and then fixed, stands for every row. It holds written data when its
  // last write came through the functional port, where the mutant inverts bit 7.
  logic [7:0] row;
  logic       functional_data;
  logic       reset_seen;
  logic       macro_ce;
  logic       macro_we;
  logic [7:0] macro_addr;

  initial begin
    reset_seen = 1'b0;
    functional_data = 1'b0;
  end

  assign macro_ce = directory.sram.macro_ce;
  assign macro_we = directory.sram.macro_we;
  assign macro_addr = directory.sram.macro_addr;

  always_ff @(posedge clk) begin
    row <= row;
    if (rst) begin
      reset_seen <= 1'b1;
    end
    if (macro_ce && macro_we && macro_addr == row) begin
      functional_data <= !bist_sel;
    end
  end

  // A run and a sweep write every row before reading any, in ascending order, so a row with
  // functional data lies at or ahead of the run's row. The bundle registers carry the operation
  // of the row register.
  always_comb begin
    if (reset_seen && functional_data) begin
      run_ahead: assert (bist.mode == 2'd0 || (bist.element == 4'd0 && bist.row <= row)
                         || (bist.mode == 2'd2 && bist.row <= row));
    end
    if (reset_seen) begin
      bundle_follows: assert (bist_sel == (bist.mode != 2'd0)
                              && bist_sweep == (bist.mode == 2'd2)
                              && (bist.mode != 2'd1 || bist_we == bist.current_entry[2]));
    end
  end

  // the run compares the read data in the cycle after each read of its own
  always_comb begin
    if (reset_seen && bist_sel && !bist_we && !bist_sweep && bist_addr == row) begin
      read_after_own_write: assert (!functional_data);
    end
  end

endmodule
