module attach_target_proof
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
  input logic [PEXT_BITS-1:0]                    fetch_done_pext,
  input logic                                    req_valid,
  input logic [SREQ_WIDTH-1:0]                   req_data,
  input logic                                    bist_sel,
  input logic                                    bist_we,
  input logic [7:0]                              bist_addr,
  input logic [63:0]                             bist_wdata,
  input logic                                    bist_sweep,
  input logic [31:0]                             dir_entry,
  input logic                                    lookup_room
);

  // functional mode (Taconite-TPE interface, section Clocks, resets and test)
  logic scan_en;

  assign scan_en = 1'b0;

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

  tpe_lookup lookup (.*, .rsp_valid(rsp_valid), .busy(lookup_busy));

  tpe_scoreboard scoreboard (.*, .idle(scoreboard_idle), .busy(scoreboard_busy));

  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // An attach names exactly one entry. A request creates an entry only when no live entry that has
  // not failed holds its extent, and the lookup one behind it sees the new entry through the bypass,
  // so such entries hold distinct extents, and the match vector of the request in the decision
  // stage is exactly the set of them that hold its extent.
  localparam int DEPTH = SCOREBOARD_DEPTH;

  logic [DEPTH-1:0] holder;
  logic             distinct;

  always_comb begin
    distinct = 1'b1;
    for (int i = 0; i < DEPTH; i++) begin
      holder[i] = scoreboard.live[i] && !scoreboard.failed[i]
               && entry_volume[i] == lookup_volume && entry_vext[i] == lookup_vext;
      for (int j = i + 1; j < DEPTH; j++) begin
        if (scoreboard.live[i] && !scoreboard.failed[i] && scoreboard.live[j] && !scoreboard.failed[j]
            && entry_volume[i] == entry_volume[j] && entry_vext[i] == entry_vext[j]) begin
          distinct = 1'b0;
        end
      end
    end
  end

  always_comb begin
    if (reset_seen) begin
      distinct_extents: assert (distinct);
    end
    if (reset_seen && lookup.s6_valid) begin
      match_is_holder: assert (scoreboard.match_vector == holder);
    end
    if (reset_seen && cmd_valid && cmd_attach) begin
      one_entry: assert (scoreboard.match_vector != '0
                         && (scoreboard.match_vector & (scoreboard.match_vector - 1'b1)) == '0);
    end
  end

endmodule
