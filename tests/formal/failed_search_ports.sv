module failed_search_ports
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


  // the mutant's copy of the scoreboard and fill block
  logic                                    mutant_match_any;
  logic                                    mutant_idle;
  logic                                    mutant_room;
  logic [POOLS-1:0]                        mutant_alloc_take;
  logic [POOLS-1:0]                        mutant_free_valid;
  logic [13:0]                             mutant_free_index;
  logic                                    mutant_install_valid;
  logic [7:0]                              mutant_install_set;
  logic [1:0]                              mutant_install_way;
  logic [63:0]                             mutant_install_word;
  logic                                    mutant_replay_rsp_valid;
  logic [11:0]                             mutant_replay_rsp_tag;
  logic [3:0]                              mutant_replay_rsp_status;
  logic [PEXT_BITS-1:0]                    mutant_replay_rsp_pext;
  logic [SCOREBOARD_DEPTH-1:0]             mutant_fetch_want;
  logic [SCOREBOARD_DEPTH-1:0]             mutant_mapwr_want;
  logic [SCOREBOARD_DEPTH-1:0][7:0]        mutant_entry_volume;
  logic [SCOREBOARD_DEPTH-1:0][31:0]       mutant_entry_vext;
  logic [SCOREBOARD_DEPTH-1:0]             mutant_entry_mapped;
  logic [SCOREBOARD_DEPTH-1:0][PEXT_BITS-1:0] mutant_entry_pext;
  logic                                    mutant_scoreboard_busy;
  logic [SCOREBOARD_DEPTH-1:0]             mutant_fetch_issue;
  logic [SCOREBOARD_DEPTH-1:0]             mutant_mapwr_issue;
  logic [SCOREBOARD_DEPTH-1:0]             mutant_fetch_busy;
  logic [SCOREBOARD_DEPTH-1:0]             mutant_mapwr_busy;
  logic [SCOREBOARD_DEPTH-1:0]             mutant_fetch_lost;
  logic [SCOREBOARD_DEPTH-1:0]             mutant_mapwr_retry;
  logic                                    mutant_fetch_done;
  logic [$clog2(SCOREBOARD_DEPTH)-1:0]     mutant_fetch_done_entry;
  logic                                    mutant_fetch_done_error;
  logic                                    mutant_fetch_done_mapped;
  logic [PEXT_BITS-1:0]                    mutant_fetch_done_pext;
  logic                                    mutant_fetch_valid;
  logic [FETCH_WIDTH-1:0]                  mutant_fetch_data;
  logic                                    mutant_mapwr_valid;
  logic [MAPWR_WIDTH-1:0]                  mutant_mapwr_data;
  logic                                    mutant_fill_busy;

  tpe_lookup lookup (.*, .rsp_valid(rsp_valid), .busy(lookup_busy));

  tpe_scoreboard scoreboard (.*, .idle(scoreboard_idle), .busy(scoreboard_busy));

  tpe_slice_fill fill (.*, .busy(fill_busy));

  tpe_scoreboard_mutant mutant_scoreboard (
    .*,
    .match_any(mutant_match_any), .idle(mutant_idle), .room(mutant_room), .alloc_take(mutant_alloc_take),
    .free_valid(mutant_free_valid), .free_index(mutant_free_index), .install_valid(mutant_install_valid),
    .install_set(mutant_install_set), .install_way(mutant_install_way), .install_word(mutant_install_word),
    .replay_rsp_valid(mutant_replay_rsp_valid), .replay_rsp_tag(mutant_replay_rsp_tag),
    .replay_rsp_status(mutant_replay_rsp_status), .replay_rsp_pext(mutant_replay_rsp_pext),
    .fetch_want(mutant_fetch_want), .mapwr_want(mutant_mapwr_want), .entry_volume(mutant_entry_volume),
    .entry_vext(mutant_entry_vext), .entry_mapped(mutant_entry_mapped), .entry_pext(mutant_entry_pext),
    .fetch_issue(mutant_fetch_issue), .mapwr_issue(mutant_mapwr_issue), .fetch_busy(mutant_fetch_busy),
    .mapwr_busy(mutant_mapwr_busy), .fetch_lost(mutant_fetch_lost), .mapwr_retry(mutant_mapwr_retry),
    .fetch_done(mutant_fetch_done), .fetch_done_entry(mutant_fetch_done_entry),
    .fetch_done_error(mutant_fetch_done_error), .fetch_done_mapped(mutant_fetch_done_mapped),
    .fetch_done_pext(mutant_fetch_done_pext), .busy(mutant_scoreboard_busy)
  );

  tpe_slice_fill mutant_fill (
    .*,
    .fetch_valid(mutant_fetch_valid), .fetch_data(mutant_fetch_data), .mapwr_valid(mutant_mapwr_valid),
    .mapwr_data(mutant_mapwr_data), .fetch_want(mutant_fetch_want), .mapwr_want(mutant_mapwr_want),
    .entry_volume(mutant_entry_volume), .entry_vext(mutant_entry_vext), .entry_mapped(mutant_entry_mapped),
    .entry_pext(mutant_entry_pext), .fetch_issue(mutant_fetch_issue), .mapwr_issue(mutant_mapwr_issue),
    .fetch_busy(mutant_fetch_busy), .mapwr_busy(mutant_mapwr_busy), .fetch_lost(mutant_fetch_lost),
    .mapwr_retry(mutant_mapwr_retry), .fetch_done(mutant_fetch_done), .fetch_done_entry(mutant_fetch_done_entry),
    .fetch_done_error(mutant_fetch_done_error), .fetch_done_mapped(mutant_fetch_done_mapped),
    .fetch_done_pext(mutant_fetch_done_pext), .busy(mutant_fill_busy)
  );

  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // no fabric reset, so the entry fails by an error answer
  always_comb begin
    no_abort: assume (!fill_abort);
  end

  // One lookup serves both copies, which is faithful while the two answer it alike, so only such
  // traces are searched for the first difference at the fill port.
  always_comb begin
    if (reset_seen) begin
      lookup_sees_one: assume (mutant_match_any == match_any && mutant_idle == scoreboard_idle
                               && mutant_install_valid == install_valid
                               && (!install_valid || (mutant_install_set == install_set
                                                      && mutant_install_way == install_way
                                                      && mutant_install_word == install_word)));
      fetch_stream_unchanged: assert (mutant_fetch_valid == fetch_valid
                                      && (!fetch_valid || mutant_fetch_data == fetch_data));
    end
  end

endmodule
