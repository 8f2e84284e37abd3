// Slot table: tag, line hash and predecessor of every slot, with their compares.
// A row is written once at allocation. The tag CAM matches an arriving tag against
// the pending slots, and the allocation search looks for a pending slot with the
// same tag and for the pending tail of the descriptor's line. The match vectors
// are passed out unencoded, and their users register and encode them a cycle
// later.
module rob_slot_table
  import rob_pkg::*;
#(
  parameter int SLOTS = 256
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic [SLOTS-1:0]   pending,

  // allocation write: fields on every slot taken, state only when allocated
  input  logic               alloc_take,
  input  logic               alloc_write,
  input  logic [SLOT_W-1:0]  alloc_slot,
  input  logic [TAG_W-1:0]   alloc_tag,
  input  logic [HASH_W-1:0]  alloc_hash,
  input  logic [SLOT_W-1:0]  alloc_pred,
  input  logic               alloc_pred_valid,
  input  logic [SLOTS-1:0]   tail_clear,

  // allocation search
  input  logic [TAG_W-1:0]   search_tag,
  input  logic [HASH_W-1:0]  search_hash,
  output logic [SLOTS-1:0]   search_tag_match,
  output logic [SLOTS-1:0]   search_line_match,

  // arrival tag lookup
  input  logic               arrival_valid,
  input  logic [TAG_W-1:0]   arrival_tag,
  output logic [SLOTS-1:0]   arrival_match,

  // row read by a one-hot slot
  input  logic [SLOTS-1:0]   read_match,
  output logic [SLOT_W-1:0]  read_pred,
  output logic               read_pred_live,
  output logic               read_linked,

  // link flags
  input  logic               link_set,
  input  logic [SLOT_W-1:0]  link_slot,
  output logic [SLOTS-1:0]   linked,

  // slot retired in the previous cycle
  input  logic               retire_valid,
  input  logic [SLOT_W-1:0]  retire_slot
);

  // Row contents, in packed arrays: each row is written on clocks of its own
  // (below), and a reader that takes an unpacked array for a memory can't
  // map one whose rows are written on several clocks.
  logic [SLOTS-1:0][TAG_W-1:0]  tag_q;
  logic [SLOTS-1:0][HASH_W-1:0] hash_q;
  logic [SLOTS-1:0][SLOT_W-1:0] pred_q;
  logic [SLOTS-1:0]  pred_live_q;
  logic [SLOTS-1:0]  tail_q;
  logic [SLOTS-1:0]  linked_q;
  logic [SLOTS-1:0]  arrived_q;

  logic [SLOTS-1:0]  tag_match;
  logic [SLOTS-1:0]  line_match;
  logic [SLOT_W-1:0] pred_read;

  for (genvar i = 0; i < SLOTS; i++) begin : g_row
    logic row_take;
    logic row_write;
    logic link_row;
    logic pred_retired;
    logic tag_clk;
    logic hash_clk;
    logic pred_clk;

    assign row_take = alloc_take && (alloc_slot == SLOT_W'(i));
    assign row_write = alloc_write && (alloc_slot == SLOT_W'(i));
    assign link_row = link_set && (link_slot == SLOT_W'(i));
    assign pred_retired = retire_valid && (pred_q[i] == retire_slot);

    // Row contents. They are also written for a slot that the duplicate check
    // hands back, which is free and not pending, so that the row enable does
    // not wait for that check. The tag, hash and predecessor of a row sit
    // beside their own compares, far apart, so each has a clock gate of its
    // own, opened by the row enable, which the flops keep as well.
    rob_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (row_take),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    rob_clock_gate u_hash_gate (
      .clk         (clk),
      .enable      (row_take),
      .test_enable (scan_en),
      .gated_clk   (hash_clk)
    );

    rob_clock_gate u_pred_gate (
      .clk         (clk),
      .enable      (row_take),
      .test_enable (scan_en),
      .gated_clk   (pred_clk)
    );

    always_ff @(posedge tag_clk) begin
      if (row_take) begin
        tag_q[i] <= alloc_tag;
      end
    end

    always_ff @(posedge hash_clk) begin
      if (row_take) begin
        hash_q[i] <= alloc_hash;
      end
    end

    always_ff @(posedge pred_clk) begin
      if (row_take) begin
        pred_q[i] <= alloc_pred;
      end
    end

    // State bits. The predecessor bit stays set while the predecessor is
    // pending and is cleared by the compare with the slot that retired in the
    // previous cycle, so a slot that is freed and reused is never taken for
    // an old predecessor.
    always_ff @(posedge clk) begin
      if (reset) begin
        pred_live_q[i] <= 1'b0;
        tail_q[i] <= 1'b0;
        linked_q[i] <= 1'b0;
        arrived_q[i] <= 1'b0;
      end else if (row_write) begin
        pred_live_q[i] <= alloc_pred_valid;
        tail_q[i] <= 1'b1;
        linked_q[i] <= 1'b0;
        arrived_q[i] <= 1'b0;
      end else begin
        if (pred_retired) begin
          pred_live_q[i] <= 1'b0;
        end
        if (tail_clear[i]) begin
          tail_q[i] <= 1'b0;
        end
        if (link_row) begin
          linked_q[i] <= 1'b1;
        end
        if (arrival_valid && arrival_match[i]) begin
          arrived_q[i] <= 1'b1;
        end
      end
    end

    // compares
    assign arrival_match[i] = pending[i] && !arrived_q[i] && (tag_q[i] == arrival_tag);
    assign tag_match[i] = pending[i] && (tag_q[i] == search_tag);
    assign line_match[i] = pending[i] && tail_q[i] && (hash_q[i] == search_hash);
  end

  assign search_tag_match = tag_match;
  assign search_line_match = line_match;

  // one-hot row read
  always_comb begin
    pred_read = '0;
    for (int i = 0; i < SLOTS; i++) begin
      pred_read = pred_read | (pred_q[i] & {SLOT_W{read_match[i]}});
    end
  end

  assign read_pred = pred_read;
  assign read_pred_live = |(pred_live_q & read_match);
  assign read_linked = |(linked_q & read_match);

  assign linked = linked_q;

  // A second pending slot with one tag or a second pending tail of one line
  // would make the encoders return a wrong slot.
  assert property (@(posedge clk) disable iff (reset) $onehot0(arrival_match));
  assert property (@(posedge clk) disable iff (reset) $onehot0(line_match));

endmodule
