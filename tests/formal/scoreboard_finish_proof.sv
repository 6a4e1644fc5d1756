module scoreboard_finish_proof
  import tpe_pkg::*;
(
  input logic                                    clk,
  input logic                                    rst,
  input logic [POOLS-1:0][PEXT_BITS-1:0]         pool_start,
  input logic                                    search_valid,
  input logic [7:0]                              search_volume,
  input logic [31:0]                             search_vext,
  input logic [7:0]                              lookup_volume,
  input logic [31:0]                             lookup_vext,
  input logic                                    cmd_valid,
  input logic                                    cmd_attach,
  input logic [1:0]                              cmd_op,
  input logic [11:0]                             cmd_tag,
  input logic [7:0]                              cmd_set,
  input logic [1:0]                              cmd_pool,
  input logic [1:0]                              cmd_way,
  input logic                                    cmd_known,
  input logic                                    cmd_mapped,
  input logic [PEXT_BITS-1:0]                    cmd_pext,
  input logic [3:0]                              reserve,
  input logic [POOLS-1:0]                        alloc_avail,
  input logic [POOLS-1:0][13:0]                  alloc_index,
  input logic [POOLS-1:0]                        alloc_empty,
  input logic [POOLS-1:0]                        free_ready,
  input logic                                    replay_room,
  input logic [SCOREBOARD_DEPTH-1:0]             fetch_issue,
  input logic [SCOREBOARD_DEPTH-1:0]             mapwr_issue,
  input logic [SCOREBOARD_DEPTH-1:0]             fetch_busy,
  input logic [SCOREBOARD_DEPTH-1:0]             mapwr_busy,
  input logic [SCOREBOARD_DEPTH-1:0]             fetch_lost,
  input logic [SCOREBOARD_DEPTH-1:0]             mapwr_retry,
  input logic                                    fetch_done,
  input logic [$clog2(SCOREBOARD_DEPTH)-1:0]     fetch_done_entry,
  input logic                                    fetch_done_error,
  input logic                                    fetch_done_mapped,
  input logic [PEXT_BITS-1:0]                    fetch_done_pext
);

  // functional mode (Taconite-TPE interface, section Clocks, resets and test)
  logic scan_en;

  assign scan_en = 1'b0;

  logic                                    match_any;
  logic                                    idle;
  logic                                    room;
  logic [POOLS-1:0]                        alloc_take;
  logic [POOLS-1:0]                        free_valid;
  logic [13:0]                             free_index;
  logic                                    install_valid;
  logic [7:0]                              install_set;
  logic [1:0]                              install_way;
  logic [63:0]                             install_word;
  logic                                    replay_rsp_valid;
  logic [11:0]                             replay_rsp_tag;
  logic [3:0]                              replay_rsp_status;
  logic [PEXT_BITS-1:0]                    replay_rsp_pext;
  logic [SCOREBOARD_DEPTH-1:0]             fetch_want;
  logic [SCOREBOARD_DEPTH-1:0]             mapwr_want;
  logic [SCOREBOARD_DEPTH-1:0][7:0]        entry_volume;
  logic [SCOREBOARD_DEPTH-1:0][31:0]       entry_vext;
  logic [SCOREBOARD_DEPTH-1:0]             entry_mapped;
  logic [SCOREBOARD_DEPTH-1:0][PEXT_BITS-1:0] entry_pext;
  logic                                    busy;

  logic reset_seen;
  logic mutated_finish;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  tpe_scoreboard dut (.*);

  // finish with the waiter term of the mutant
  assign mutated_finish = dut.engine_active && !dut.nonempty[dut.engine_entry] && dut.waiter_done;

  always_comb begin
    if (reset_seen) begin
      finish_unchanged: assert (dut.finish == mutated_finish);
    end
  end

endmodule
