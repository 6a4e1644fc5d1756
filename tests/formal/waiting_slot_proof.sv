module waiting_slot_proof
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

  localparam int DEPTH = SCOREBOARD_DEPTH;
  localparam int SLOTS = 32;

  typedef struct packed {
    logic                               match_any;
    logic                               idle;
    logic                               room;
    logic [POOLS-1:0]                   alloc_take;
    logic [POOLS-1:0]                   free_valid;
    logic [13:0]                        free_index;
    logic                               install_valid;
    logic [7:0]                         install_set;
    logic [1:0]                         install_way;
    logic [63:0]                        install_word;
    logic                               replay_rsp_valid;
    logic [11:0]                        replay_rsp_tag;
    logic [3:0]                         replay_rsp_status;
    logic [PEXT_BITS-1:0]               replay_rsp_pext;
    logic [DEPTH-1:0]                   fetch_want;
    logic [DEPTH-1:0]                   mapwr_want;
    logic [DEPTH-1:0][7:0]              entry_volume;
    logic [DEPTH-1:0][31:0]             entry_vext;
    logic [DEPTH-1:0]                   entry_mapped;
    logic [DEPTH-1:0][PEXT_BITS-1:0]    entry_pext;
    logic                               busy;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  tpe_scoreboard a (
    .*,
    .match_any(original.match_any), .idle(original.idle), .room(original.room),
    .alloc_take(original.alloc_take), .free_valid(original.free_valid), .free_index(original.free_index),
    .install_valid(original.install_valid), .install_set(original.install_set),
    .install_way(original.install_way), .install_word(original.install_word),
    .replay_rsp_valid(original.replay_rsp_valid), .replay_rsp_tag(original.replay_rsp_tag),
    .replay_rsp_status(original.replay_rsp_status), .replay_rsp_pext(original.replay_rsp_pext),
    .fetch_want(original.fetch_want), .mapwr_want(original.mapwr_want),
    .entry_volume(original.entry_volume), .entry_vext(original.entry_vext),
    .entry_mapped(original.entry_mapped), .entry_pext(original.entry_pext), .busy(original.busy)
  );

  tpe_scoreboard_mutant b (
    .*,
    .match_any(mutant.match_any), .idle(mutant.idle), .room(mutant.room),
    .alloc_take(mutant.alloc_take), .free_valid(mutant.free_valid), .free_index(mutant.free_index),
    .install_valid(mutant.install_valid), .install_set(mutant.install_set),
    .install_way(mutant.install_way), .install_word(mutant.install_word),
    .replay_rsp_valid(mutant.replay_rsp_valid), .replay_rsp_tag(mutant.replay_rsp_tag),
    .replay_rsp_status(mutant.replay_rsp_status), .replay_rsp_pext(mutant.replay_rsp_pext),
    .fetch_want(mutant.fetch_want), .mapwr_want(mutant.mapwr_want),
    .entry_volume(mutant.entry_volume), .entry_vext(mutant.entry_vext),
    .entry_mapped(mutant.entry_mapped), .entry_pext(mutant.entry_pext), .busy(mutant.busy)
  );

  // The mutant takes slots in the order 1 to 31, then 0, so it runs as the original would with
  // every slot number one higher. The relation below holds all the registers of the two copies
  // together under that renaming, including those that the reset leaves alone.
  function automatic logic [4:0] renamed(input logic [4:0] slot);
    return slot + 5'd1;
  endfunction

  logic related;
  logic started;

  always_comb begin
    related = 1'b1;

    for (int s = 0; s < SLOTS; s++) begin
      related &= b.slot_valid[renamed(5'(s))] == a.slot_valid[s];
      related &= b.slot_next[renamed(5'(s))] == renamed(a.slot_next[s]);
    end
    related &= b.slot_count == a.slot_count;

    for (int i = 0; i < DEPTH; i++) begin
      related &= b.head[i] == renamed(a.head[i]);
      related &= b.tail[i] == renamed(a.tail[i]);
    end
    related &= b.engine_head == renamed(a.engine_head);

    related &= b.live == a.live && b.known == a.known && b.failed == a.failed;
    related &= b.fetch_pending == a.fetch_pending && b.install_pending == a.install_pending;
    related &= b.map_pending == a.map_pending && b.nonempty == a.nonempty && b.live_count == a.live_count;
    related &= b.match_q == a.match_q && b.bypass_q == a.bypass_q && b.bypass_entry_q == a.bypass_entry_q;
    related &= b.engine_active == a.engine_active && b.waiter_valid == a.waiter_valid;
    related &= b.range_valid == a.range_valid && b.engine_entry == a.engine_entry;
    related &= b.engine_pool == a.engine_pool && b.engine_failed == a.engine_failed;
    related &= b.engine_mapped == a.engine_mapped && b.engine_pext == a.engine_pext;
    related &= b.engine_changed == a.engine_changed && b.waiter_op == a.waiter_op && b.waiter_tag == a.waiter_tag;
    related &= b.range_inside == a.range_inside && b.range_offset == a.range_offset;
    related &= b.install_valid == a.install_valid && b.install_set == a.install_set;
    related &= b.install_way == a.install_way && b.install_word == a.install_word;
  end

  // per-slot and per-entry registers sit in generate blocks
  logic [SLOTS-1:0] slot_related;
  logic [DEPTH-1:0] entry_related;

  for (genvar s = 0; s < SLOTS; s++) begin : slot
    localparam int R = (s + 1) % SLOTS;
    assign slot_related[s] = b.waiter[R].op == a.waiter[s].op
                          && b.waiter[R].tag == a.waiter[s].tag;
  end

  for (genvar i = 0; i < DEPTH; i++) begin : entry
    assign entry_related[i] = b.entry[i].volume == a.entry[i].volume
                           && b.entry[i].vext == a.entry[i].vext
                           && b.entry[i].set == a.entry[i].set
                           && b.entry[i].pool == a.entry[i].pool
                           && b.entry[i].way == a.entry[i].way
                           && b.entry[i].mapped == a.entry[i].mapped
                           && b.entry[i].pext == a.entry[i].pext;
  end

  // Registers without a reset hold any value after the first reset. The two copies are taken to
  // hold related values then, which the renaming makes a free choice for either one.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
    started = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    started <= reset_seen;
  end

  always_comb begin
    if (reset_seen && !started) begin
      related_after_reset: assume (related && &slot_related && &entry_related);
    end
  end

  // environment
  // A request never finds the waiting table full (Taconite-TPE interface, section Requests that
  // meet). An attach finds at most one live entry for its extent, which the attach proof shows.
  always_comb begin
    if (cmd_valid) begin
      table_not_full: assume (!(&a.slot_valid));
    end
    if (cmd_valid && cmd_attach) begin
      attach_one_entry: assume ((a.match_vector & (a.match_vector - 1'b1)) == '0);
    end
  end

  always_comb begin
    if (reset_seen) begin
      outputs_equal: assert (mutant == original);
`ifndef OUTPUTS_ONLY
      registers_related: assert (related && &slot_related && &entry_related);
`endif
      engine_index_in_range: assert (!a.engine_active || a.engine_entry < DEPTH);
    end
  end

endmodule
