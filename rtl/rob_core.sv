// The lclk datapath: tracker, slot table, arrival pipeline and release decision,
// release engine, response buffer, link memory, output stage and counters. A
// bypassed response reaches the FIFO write 5 cycles after the port, and a
// release decided in the same cycle reaches it at the same depth.
module rob_core
  import rob_pkg::*;
#(
  parameter int SLOTS = 256
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // link response port
  input  logic                    lnk_valid,
  input  logic [TAG_W-1:0]        lnk_tag,
  input  logic [STATUS_W-1:0]     lnk_status,
  input  logic [DATA_W-1:0]       lnk_data,
  output logic                    credit,

  // descriptors from the crossing
  input  logic                    desc_valid,
  output logic                    desc_pop,
  input  logic [TAG_W-1:0]        desc_tag,
  input  logic                    desc_ordered,
  input  logic [HASH_W-1:0]       desc_hash,
  output logic [1:0]              resv_return,

  // output FIFO write side
  output logic                    fifo_push,
  output logic [RSP_W-1:0]        fifo_data,
  input  logic [FIFO_PTR_W:0]     fifo_used,

  // configuration
  input  logic [CREDIT_W-1:0]     credit_limit,
  input  logic                    credit_limit_valid,
  input  logic                    nclk_in_reset,

  output logic [COUNTERS*32-1:0]  counters
);

  // slot table
  logic [SLOTS-1:0]      pending;
  logic [SLOTS-1:0]      linked;
  logic [TAG_W-1:0]      search_tag;
  logic [HASH_W-1:0]     search_hash;
  logic [SLOTS-1:0]      search_tag_match;
  logic [SLOTS-1:0]      search_line_match;
  logic                  alloc_take;
  logic                  alloc_write;
  logic [SLOT_W-1:0]     alloc_slot;
  logic [TAG_W-1:0]      alloc_tag;
  logic [HASH_W-1:0]     alloc_hash;
  logic [SLOT_W-1:0]     alloc_pred;
  logic                  alloc_pred_valid;
  logic [SLOTS-1:0]      tail_clear;
  logic                  arrival_valid;
  logic [TAG_W-1:0]      arrival_tag;
  logic [SLOTS-1:0]      arrival_match;
  logic [SLOTS-1:0]      read_match;
  logic [SLOT_W-1:0]     read_pred;
  logic                  read_pred_live;
  logic                  read_linked;
  logic                  retire_valid;
  logic [SLOT_W-1:0]     retire_slot;

  // decision and release
  logic                  grant;
  logic                  room;
  logic                  pipeline_full;
  logic [6:0]            owed;
  logic                  c4_valid;
  logic                  c4_wait;
  logic                  c4_retire;
  logic [SLOT_W-1:0]     c4_slot;
  logic [SLOT_W-1:0]     c4_pred;
  logic                  c4_linked;
  logic [31:0]           c4_record;
  logic                  cand_valid;
  logic [SLOT_W-1:0]     cand_slot;
  logic [15:0]           cand_high;
  logic [15:0]           cand_low;
  logic [TAG_W-1:0]      cand_tag;
  logic [STATUS_W-1:0]   cand_status;
  logic                  free_retire_valid;
  logic [SLOT_W-1:0]     free_retire_slot;
  logic                  free_walk_valid;
  logic [SLOT_W-1:0]     free_walk_slot;
  logic                  hold_credits;

  // memories
  logic                  buffer_write;
  logic [SLOT_W-1:0]     buffer_write_slot;
  logic [DATA_W-1:0]     buffer_write_data;
  logic [DATA_W-1:0]     buffer_data;
  logic                  link_write;
  logic [SLOT_W-1:0]     link_write_slot;
  logic                  link_read;
  logic [SLOT_W-1:0]     link_read_slot;
  logic [31:0]           link_record;

  // C5
  logic                  c5_valid;
  logic                  c5_release;
  logic [1:0]            c5_bank;
  logic [TAG_W-1:0]      c5_tag;
  logic [STATUS_W-1:0]   c5_status;
  logic [DATA_W-1:0]     c5_data;

  // counter events
  logic                  event_unordered;
  logic                  event_duplicate;
  logic                  event_credit_error;
  logic                  event_bypassed;
  logic                  event_buffered;
  logic                  event_released;
  logic                  event_bank_stall;

  rob_tracker #(
    .SLOTS (SLOTS)
  ) u_tracker (
    .clk               (clk),
    .reset             (reset),
    .desc_valid        (desc_valid),
    .desc_pop          (desc_pop),
    .desc_tag          (desc_tag),
    .desc_ordered      (desc_ordered),
    .desc_hash         (desc_hash),
    .search_tag        (search_tag),
    .search_hash       (search_hash),
    .search_tag_match  (search_tag_match),
    .search_line_match (search_line_match),
    .pending           (pending),
    .alloc_take        (alloc_take),
    .alloc_write       (alloc_write),
    .alloc_slot        (alloc_slot),
    .alloc_tag         (alloc_tag),
    .alloc_hash        (alloc_hash),
    .alloc_pred        (alloc_pred),
    .alloc_pred_valid  (alloc_pred_valid),
    .tail_clear        (tail_clear),
    .free_retire_valid (free_retire_valid),
    .free_retire_slot  (free_retire_slot),
    .free_walk_valid   (free_walk_valid),
    .free_walk_slot    (free_walk_slot),
    .resv_return       (resv_return),
    .event_unordered   (event_unordered),
    .event_duplicate   (event_duplicate)
  );

  rob_slot_table #(
    .SLOTS (SLOTS)
  ) u_slot_table (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .pending           (pending),
    .alloc_take        (alloc_take),
    .alloc_write       (alloc_write),
    .alloc_slot        (alloc_slot),
    .alloc_tag         (alloc_tag),
    .alloc_hash        (alloc_hash),
    .alloc_pred        (alloc_pred),
    .alloc_pred_valid  (alloc_pred_valid),
    .tail_clear        (tail_clear),
    .search_tag        (search_tag),
    .search_hash       (search_hash),
    .search_tag_match  (search_tag_match),
    .search_line_match (search_line_match),
    .arrival_valid     (arrival_valid),
    .arrival_tag       (arrival_tag),
    .arrival_match     (arrival_match),
    .read_match        (read_match),
    .read_pred         (read_pred),
    .read_pred_live    (read_pred_live),
    .read_linked       (read_linked),
    .link_set          (link_write),
    .link_slot         (link_write_slot),
    .linked            (linked),
    .retire_valid      (retire_valid),
    .retire_slot       (retire_slot)
  );

  rob_depcheck #(
    .SLOTS (SLOTS)
  ) u_depcheck (
    .clk                (clk),
    .reset              (reset),
    .lnk_valid          (lnk_valid),
    .lnk_tag            (lnk_tag),
    .lnk_status         (lnk_status),
    .lnk_data           (lnk_data),
    .owed               (owed),
    .credit_new         (credit),
    .arrival_valid      (arrival_valid),
    .arrival_tag        (arrival_tag),
    .arrival_match      (arrival_match),
    .read_match         (read_match),
    .read_pred          (read_pred),
    .read_pred_live     (read_pred_live),
    .read_linked        (read_linked),
    .retire_valid       (retire_valid),
    .retire_slot        (retire_slot),
    .alloc_write        (alloc_write),
    .alloc_slot         (alloc_slot),
    .pending            (pending),
    .cand_valid         (cand_valid),
    .cand_slot          (cand_slot),
    .cand_high          (cand_high),
    .cand_low           (cand_low),
    .cand_tag           (cand_tag),
    .cand_status        (cand_status),
    .room               (room),
    .grant              (grant),
    .pipeline_full      (pipeline_full),
    .c4_valid           (c4_valid),
    .c4_wait            (c4_wait),
    .c4_retire          (c4_retire),
    .c4_slot            (c4_slot),
    .c4_pred            (c4_pred),
    .c4_linked          (c4_linked),
    .c4_record          (c4_record),
    .buffer_write       (buffer_write),
    .buffer_write_slot  (buffer_write_slot),
    .buffer_write_data  (buffer_write_data),
    .link_write         (link_write),
    .link_write_slot    (link_write_slot),
    .c5_valid           (c5_valid),
    .c5_release         (c5_release),
    .c5_bank            (c5_bank),
    .c5_tag             (c5_tag),
    .c5_status          (c5_status),
    .c5_data            (c5_data),
    .event_credit_error (event_credit_error),
    .event_bypassed     (event_bypassed),
    .event_buffered     (event_buffered),
    .event_released     (event_released),
    .event_bank_stall   (event_bank_stall)
  );

  rob_release #(
    .SLOTS (SLOTS)
  ) u_release (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .grant             (grant),
    .room              (room),
    .pipeline_full     (pipeline_full),
    .c4_wait           (c4_wait),
    .c4_retire         (c4_retire),
    .c4_slot           (c4_slot),
    .c4_pred           (c4_pred),
    .c4_linked         (c4_linked),
    .c4_record         (c4_record),
    .linked            (linked),
    .read_enable       (link_read),
    .read_slot         (link_read_slot),
    .read_record       (link_record),
    .cand_valid        (cand_valid),
    .cand_slot         (cand_slot),
    .cand_high         (cand_high),
    .cand_low          (cand_low),
    .cand_tag          (cand_tag),
    .cand_status       (cand_status),
    .free_retire_valid (free_retire_valid),
    .free_retire_slot  (free_retire_slot),
    .free_walk_valid   (free_walk_valid),
    .free_walk_slot    (free_walk_slot),
    .hold_credits      (hold_credits)
  );

  rob_buffer u_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_valid (buffer_write),
    .write_slot  (buffer_write_slot),
    .write_data  (buffer_write_data),
    .read_valid  (cand_valid),
    .read_slot   (cand_slot),
    .select_bank (c5_bank),
    .read_data   (buffer_data)
  );

  rob_link_mem u_link_mem (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_valid  (link_write),
    .write_slot   (link_write_slot),
    .write_record (c4_record),
    .read_valid   (link_read),
    .read_slot    (link_read_slot),
    .read_record  (link_record)
  );

  rob_output_stage u_output_stage (
    .clk                (clk),
    .reset              (reset),
    .c4_valid           (c4_valid),
    .c4_wait            (c4_wait),
    .grant              (grant),
    .c5_valid           (c5_valid),
    .c5_release         (c5_release),
    .c5_tag             (c5_tag),
    .c5_status          (c5_status),
    .c5_data            (c5_data),
    .buffer_data        (buffer_data),
    .fifo_push          (fifo_push),
    .fifo_data          (fifo_data),
    .fifo_used          (fifo_used),
    .credit_limit       (credit_limit),
    .credit_limit_valid (credit_limit_valid),
    .nclk_in_reset      (nclk_in_reset),
    .hold_credits       (hold_credits),
    .credit             (credit),
    .owed               (owed),
    .room               (room)
  );

  rob_counters u_counters (
    .clk            (clk),
    .reset          (reset),
    .desc_ordered   (alloc_write),
    .desc_unordered (event_unordered),
    .dup_tag        (event_duplicate),
    .rsp_bypassed   (event_bypassed),
    .rsp_buffered   (event_buffered),
    .rsp_released   (event_released),
    .bank_stall     (event_bank_stall),
    .credit_error   (event_credit_error),
    .slots_freed    (2'(free_retire_valid) + 2'(free_walk_valid)),
    .counters       (counters)
  );

  // Bypass bound: a response that bypasses in C4 is pushed two cycles later
  // with its own tag, 5 cycles after it was at the port.
  assert property (@(posedge clk) disable iff (reset)
    $past(c4_valid && !c4_wait, 2)
    |-> fifo_push && $past(lnk_valid, 5) && fifo_data[DATA_W +: TAG_W] == $past(lnk_tag, 5));

  // S1: a waiting slot is always reachable. Its predecessor holds its link and
  // is pending, or has retired and is not yet free, unless the slot is the
  // candidate. Retired, linked slots that are not yet free and not being freed
  // are exactly those in the walk queue and its insert register, so no record
  // is lost. Slots in C3 and C4 have arrived but are not yet decided, and the
  // slot in A2 still carries the flags of its last use.
  for (genvar i = 0; i < SLOTS; i++) begin : g_reachable
    assert property (@(posedge clk) disable iff (reset)
      pending[i]
      && u_slot_table.arrived_q[i]
      && !(u_depcheck.c3_valid && u_depcheck.c3_hit && u_depcheck.c3_slot == SLOT_W'(i))
      && !(c4_valid && u_depcheck.c4_hit && c4_slot == SLOT_W'(i))
      && !(cand_valid && cand_slot == SLOT_W'(i))
      |-> linked[u_slot_table.pred_q[i]] && !u_tracker.free_q[u_slot_table.pred_q[i]]);
  end

  assert property (@(posedge clk) disable iff (reset)
    $countones(~pending & linked & ~u_tracker.free_q
               & ~({{(SLOTS-1){1'b0}}, free_retire_valid} << free_retire_slot)
               & ~({{(SLOTS-1){1'b0}}, free_walk_valid} << free_walk_slot)
               & ~({{(SLOTS-1){1'b0}}, u_tracker.a2_valid} << u_tracker.a2_slot))
    == int'(u_release.count_q) + int'(u_release.insert_q));

endmodule
