module failed_search_proof
  import tpe_pkg::*;
(
  input logic                                    clk,
  input logic                                    rst,
  input logic [POOLS-1:0][PEXT_BITS-1:0]         pool_start,
  input logic [3:0]                              reserve,
  input logic [POOLS-1:0]                        alloc_avail,
  input logic [POOLS-1:0][13:0]                  alloc_index,
  input logic [POOLS-1:0]                        alloc_empty,
  input logic [POOLS-1:0]                        free_ready,
  input logic                                    replay_room,
  input logic                                    req_valid,
  input logic [SREQ_WIDTH-1:0]                   req_data,
  input logic                                    bist_we,
  input logic [7:0]                              bist_addr,
  input logic [63:0]                             bist_wdata,
  input logic                                    bist_sweep,
  input logic [31:0]                             dir_entry,
  input logic                                    lookup_room,
  input logic                                    fetch_ready,
  input logic                                    mapwr_ready,
  input logic                                    fill_rsp_valid,
  input logic [ENTRY_BITS-1:0]                   fill_rsp_entry,
  input logic                                    fill_rsp_error,
  input logic                                    fill_rsp_mapped,
  input logic [PEXT_BITS-1:0]                    fill_rsp_pext,
  input logic                                    fill_ack_valid,
  input logic [ENTRY_BITS-1:0]                   fill_ack_entry,
  input logic                                    fill_ack_error,
  input logic                                    fill_abort
);

  // functional mode (Taconite-TPE interface, section Clocks, resets and test)
  logic scan_en;

  assign scan_en = 1'b0;

  // no BIST run
  logic bist_sel;

  assign bist_sel = 1'b0;

  logic                                    req_taken;
  logic [1:0]                              lookups_in_flight;
  logic [3:0][63:0]                        way_rdata;
  logic                                    dir_read;
  logic [7:0]                              dir_volume;
  logic                                    cfg_write;
  logic [1:0]                              cfg_kind;
  logic [7:0]                              cfg_index;
  logic [31:0]                             cfg_payload;
  logic                                    search_valid;
  logic [7:0]                              search_volume;
  logic [31:0]                             search_vext;
  logic [7:0]                              lookup_volume;
  logic [31:0]                             lookup_vext;
  logic                                    match_any;
  logic                                    scoreboard_idle;
  logic                                    cmd_valid;
  logic                                    cmd_attach;
  logic [1:0]                              cmd_op;
  logic [11:0]                             cmd_tag;
  logic [7:0]                              cmd_set;
  logic [1:0]                              cmd_pool;
  logic [1:0]                              cmd_way;
  logic                                    cmd_known;
  logic                                    cmd_mapped;
  logic [PEXT_BITS-1:0]                    cmd_pext;
  logic                                    install_valid;
  logic [7:0]                              install_set;
  logic [1:0]                              install_way;
  logic [63:0]                             install_word;
  logic                                    rsp_valid;
  logic [11:0]                             rsp_tag;
  logic [3:0]                              rsp_status;
  logic [PEXT_BITS-1:0]                    rsp_pext;
  logic                                    lookup_busy;
  logic                                    room;
  logic [POOLS-1:0]                        alloc_take;
  logic [POOLS-1:0]                        free_valid;
  logic [13:0]                             free_index;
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
  logic                                    scoreboard_busy;
  logic [SCOREBOARD_DEPTH-1:0]             fetch_issue;
  logic [SCOREBOARD_DEPTH-1:0]             mapwr_issue;
  logic [SCOREBOARD_DEPTH-1:0]             fetch_busy;
  logic [SCOREBOARD_DEPTH-1:0]             mapwr_busy;
  logic [SCOREBOARD_DEPTH-1:0]             fetch_lost;
  logic [SCOREBOARD_DEPTH-1:0]             mapwr_retry;
  logic                                    fetch_done;
  logic [$clog2(SCOREBOARD_DEPTH)-1:0]     fetch_done_entry;
  logic                                    fetch_done_error;
  logic                                    fetch_done_mapped;
  logic [PEXT_BITS-1:0]                    fetch_done_pext;
  logic                                    fetch_valid;
  logic [FETCH_WIDTH-1:0]                  fetch_data;
  logic                                    mapwr_valid;
  logic [MAPWR_WIDTH-1:0]                  mapwr_data;
  logic                                    fill_busy;

  tpe_lookup lookup (.*, .rsp_valid(rsp_valid), .busy(lookup_busy));

  tpe_scoreboard scoreboard (.*, .idle(scoreboard_idle), .busy(scoreboard_busy));

  tpe_slice_fill fill (.*, .busy(fill_busy));

  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // The mutant searches failed entries as well. Its search result differs from the original only
  // for a failed entry, and reaches the match vector, where failed entries are masked, and the
  // retirement of that entry.
  localparam int DEPTH = SCOREBOARD_DEPTH;

  logic [DEPTH-1:0] mutant_hit;
  logic [DEPTH-1:0] mutant_match_q;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      mutant_hit[i] = scoreboard.live[i] && entry_volume[i] == search_volume && entry_vext[i] == search_vext;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mutant_match_q <= '0;
    end else begin
      mutant_match_q <= search_valid ? mutant_hit : '0;
    end
  end

  always_comb begin
    if (reset_seen) begin
`ifdef RETIREMENT
      retirement_unchanged: assert ((scoreboard.retire_candidate & mutant_hit & {DEPTH{search_valid}}) == '0);
`else
`ifdef UNMASKED
      match_unchanged: assert ((mutant_match_q & scoreboard.live) == (scoreboard.match_q & scoreboard.live));
`else
      match_unchanged: assert ((mutant_match_q & scoreboard.live & ~scoreboard.failed)
                               == (scoreboard.match_q & scoreboard.live & ~scoreboard.failed));
`endif
`endif
    end
  end

endmodule
