// Request tracker: gives every ordered descriptor a slot in two cycles. In A1 a
// precomputed free slot is taken while the slot table compares the tag and the
// line with every pending slot. In A2 the registered matches are reduced and the
// row is written, or the slot is handed back for a duplicate. A descriptor in A2
// is compared with the one in A1, since the slot table does not see it before
// its write.
module rob_tracker
  import rob_pkg::*;
#(
  parameter int SLOTS = 256
) (
  input  logic               clk,
  input  logic               reset,

  // descriptors from the crossing
  input  logic               desc_valid,
  output logic               desc_pop,
  input  logic [TAG_W-1:0]   desc_tag,
  input  logic               desc_ordered,
  input  logic [HASH_W-1:0]  desc_hash,

  // allocation search in the slot table
  output logic [TAG_W-1:0]   search_tag,
  output logic [HASH_W-1:0]  search_hash,
  input  logic [SLOTS-1:0]   search_tag_match,
  input  logic [SLOTS-1:0]   search_line_match,
  input  logic [SLOTS-1:0]   pending,

  // row write
  output logic               alloc_take,
  output logic               alloc_write,
  output logic [SLOT_W-1:0]  alloc_slot,
  output logic [TAG_W-1:0]   alloc_tag,
  output logic [HASH_W-1:0]  alloc_hash,
  output logic [SLOT_W-1:0]  alloc_pred,
  output logic               alloc_pred_valid,
  output logic [SLOTS-1:0]   tail_clear,

  // slots coming back
  input  logic               free_retire_valid,
  input  logic [SLOT_W-1:0]  free_retire_slot,
  input  logic               free_walk_valid,
  input  logic [SLOT_W-1:0]  free_walk_slot,
  output logic [1:0]         resv_return,

  // counter events
  output logic               event_unordered,
  output logic               event_duplicate
);

  localparam int GROUPS = (SLOTS + 15) / 16;
  localparam int QUARTER = SLOTS / 4;

  logic               a1_valid;
  logic               a1_ordered;
  logic [TAG_W-1:0]   a1_tag;
  logic [HASH_W-1:0]  a1_hash;

  logic               a2_valid;
  logic [SLOT_W-1:0]  a2_slot;
  logic [TAG_W-1:0]   a2_tag;
  logic [HASH_W-1:0]  a2_hash;
  logic [GROUPS-1:0]  a2_tag_group;
  logic               a2_same_tag;
  logic               a2_same_line;
  logic [SLOT_W-1:0]  a2_last_slot;
  logic [SLOTS-1:0]   a2_line_match;

  logic [SLOTS-1:0]   free_q;
  logic [3:0]         quarter_valid;
  logic [SLOT_W-3:0]  quarter_next [4];
  logic [QUARTER-1:0] quarter_onehot [4];
  logic [1:0]         turn_q;
  logic               any_free_q;
  logic               a1_stall_q;
  logic [3:0]         quarter_more;
  logic               next_free_valid;
  logic [SLOT_W-1:0]  next_free;
  logic [1:0]         next_quarter;

  logic               a1_stall;
  logic               take;
  logic               a2_duplicate;
  logic               a2_alloc;
  logic [SLOT_W-1:0]  a2_line_slot;
  logic [GROUPS-1:0]  tag_group;
  logic               same_line;
  logic               same_tag;
  logic [SLOTS-1:0]   take_mask;
  logic [SLOTS-1:0]   free_set;

  function automatic logic [SLOTS-1:0] decode(input logic [SLOT_W-1:0] slot);
    logic [SLOTS-1:0] onehot;
    for (int i = 0; i < SLOTS; i++) begin
      onehot[i] = slot == SLOT_W'(i);
    end
    return onehot;
  endfunction

  function automatic logic [SLOT_W-1:0] encode(input logic [SLOTS-1:0] onehot);
    logic [SLOT_W-1:0] index;
    index = '0;
    for (int i = 0; i < SLOTS; i++) begin
      index = index | (SLOT_W'(i) & {SLOT_W{onehot[i]}});
    end
    return index;
  endfunction

  // A1 register. The stall is also kept as a register of its own, so that
  // the pop of the crossing is one gate behind it.
  assign a1_stall = a1_valid && a1_ordered && !any_free_q;
  assign desc_pop = desc_valid && !a1_stall_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      a1_valid <= 1'b0;
    end else if (!a1_stall) begin
      a1_valid <= desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_pop) begin
      a1_ordered <= desc_ordered;
      a1_tag <= desc_tag;
      a1_hash <= desc_hash;
    end
  end

  assign search_tag = a1_tag;
  assign search_hash = a1_hash;

  // A1 take and compare with A2
  assign take = a1_valid && a1_ordered && next_free_valid;
  assign same_line = a2_alloc && (a2_hash == a1_hash);
  assign same_tag = a2_alloc && (a2_tag == a1_tag);

  // duplicate search reduced to groups of 16 slots in A1
  always_comb begin
    tag_group = '0;
    for (int i = 0; i < SLOTS; i++) begin
      tag_group[i / 16] = tag_group[i / 16] | search_tag_match[i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      a2_valid <= 1'b0;
    end else begin
      a2_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      a2_slot <= next_free;
      a2_tag <= a1_tag;
      a2_hash <= a1_hash;
      a2_tag_group <= tag_group;
      a2_same_tag <= same_tag;
      a2_same_line <= same_line;
      a2_last_slot <= a2_slot;
      a2_line_match <= search_line_match;
    end
  end

  // A2 row write. The predecessor bit is the line match gated with the
  // pending bits of A2, so a predecessor that retires during the search is
  // not taken.
  assign a2_duplicate = (|a2_tag_group) || a2_same_tag;
  assign a2_alloc = a2_valid && !a2_duplicate;
  assign a2_line_slot = encode(a2_line_match);

  assign alloc_take = a2_valid;
  assign alloc_write = a2_alloc;
  assign alloc_slot = a2_slot;
  assign alloc_tag = a2_tag;
  assign alloc_hash = a2_hash;
  assign alloc_pred = a2_same_line ? a2_last_slot : a2_line_slot;
  assign alloc_pred_valid = a2_same_line || |(a2_line_match & pending);
  assign tail_clear = !a2_alloc ? '0 : (a2_same_line ? decode(a2_last_slot) : a2_line_match);

  // free vector
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      take_mask[i] = take && (next_quarter == 2'(i % 4)) && quarter_onehot[i % 4][i / 4];
    end
  end

  assign free_set = (free_retire_valid ? decode(free_retire_slot) : '0)
                  | (free_walk_valid ? decode(free_walk_slot) : '0)
                  | (a2_valid && a2_duplicate ? decode(a2_slot) : '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      free_q <= '1;
    end else begin
      free_q <= (free_q & ~take_mask) | free_set;
    end
  end

  // Next free slot. The free vector is split into four quarters by slot[1:0],
  // each with its lowest free slot worked out one cycle ahead (as an index and
  // one-hot), so a search spans a quarter of the slots. Quarters take turns.
  // Each quarter searches with and without its own slot, and the take chooses
  // at the end, because the free vector drops a taken slot only at the next
  // edge.
  always_comb begin
    next_quarter = turn_q;
    for (int k = 3; k >= 0; k--) begin
      if (quarter_valid[2'(turn_q + 2'(k))]) begin
        next_quarter = 2'(turn_q + 2'(k));
      end
    end
  end

  assign next_free_valid = |quarter_valid;
  assign next_free = {quarter_next[next_quarter], next_quarter};

  for (genvar k = 0; k < 4; k++) begin : g_quarter
    logic               taken;
    logic [QUARTER-1:0] search_all;
    logic [QUARTER-1:0] search_rest;
    logic [QUARTER-1:0] lowest_all;
    logic [QUARTER-1:0] lowest_rest;
    logic [SLOT_W-3:0]  index_all;
    logic [SLOT_W-3:0]  index_rest;

    assign taken = take && (next_quarter == 2'(k));

    always_comb begin
      for (int j = 0; j < QUARTER; j++) begin
        search_all[j] = free_q[4*j + k];
        search_rest[j] = free_q[4*j + k] && !quarter_onehot[k][j];
      end
    end

    assign lowest_all = search_all & (~search_all + 1'b1);
    assign lowest_rest = search_rest & (~search_rest + 1'b1);

    always_comb begin
      index_all = '0;
      index_rest = '0;
      for (int j = 0; j < QUARTER; j++) begin
        index_all = index_all | ((SLOT_W-2)'(j) & {(SLOT_W-2){lowest_all[j]}});
        index_rest = index_rest | ((SLOT_W-2)'(j) & {(SLOT_W-2){lowest_rest[j]}});
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        quarter_valid[k] <= 1'b0;
        quarter_onehot[k] <= '0;
      end else begin
        quarter_valid[k] <= taken ? |search_rest : |search_all;
        quarter_onehot[k] <= taken ? lowest_rest : lowest_all;
      end
    end

    always_ff @(posedge clk) begin
      quarter_next[k] <= taken ? index_rest : index_all;
    end

    assign quarter_more[k] = taken ? |search_rest : |search_all;
  end

  // Any quarter with a free slot in the next cycle, as a register of its own
  // for the pop of the crossing.
  always_ff @(posedge clk) begin
    if (reset) begin
      any_free_q <= 1'b0;
      a1_stall_q <= 1'b0;
    end else begin
      any_free_q <= |quarter_more;
      a1_stall_q <= (a1_stall ? a1_ordered : (desc_valid && desc_ordered)) && !(|quarter_more);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      turn_q <= 2'd0;
    end else if (take) begin
      turn_q <= next_quarter + 2'd1;
    end
  end

  // reservations returned
  always_ff @(posedge clk) begin
    if (reset) begin
      resv_return <= 2'd0;
    end else begin
      resv_return <= 2'(free_retire_valid) + 2'(free_walk_valid) + 2'(a2_valid && a2_duplicate);
    end
  end

  assign event_unordered = a1_valid && !a1_ordered;
  assign event_duplicate = a2_valid && a2_duplicate;

  assert property (@(posedge clk) disable iff (reset) take |-> free_q[next_free]);
  assert property (@(posedge clk) disable iff (reset) any_free_q == next_free_valid);
  assert property (@(posedge clk) disable iff (reset) a1_stall_q == a1_stall);
  assert property (@(posedge clk) disable iff (reset) (free_set & free_q) == '0);

endmodule
