// Release engine: holds one candidate, a waiting slot whose predecessor has
// retired, and reads one link record per cycle to find the next one. While the
// candidate waits, the record read is its own half-word if it is linked, or else
// the oldest slot of the walk queue, so the record needed in the cycle in which
// the candidate goes is already on the read port. Retired slots whose record
// has not been read wait in the walk queue and are served oldest first.
module rob_release
  import rob_pkg::*;
#(
  parameter int SLOTS = 256,
  // checks only: bounds in cycles
  parameter int WALK_BOUND = 20 * SLOTS + 16,
  parameter int CAND_BOUND = 96
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // decision of this cycle
  input  logic                  grant,
  input  logic                  room,
  input  logic                  pipeline_full,
  input  logic                  c4_wait,
  input  logic                  c4_retire,
  input  logic [SLOT_W-1:0]     c4_slot,
  input  logic [SLOT_W-1:0]     c4_pred,
  input  logic                  c4_linked,
  input  logic [31:0]           c4_record,
  input  logic [SLOTS-1:0]      linked,

  // link memory read port
  output logic                  read_enable,
  output logic [SLOT_W-1:0]     read_slot,
  input  logic [31:0]           read_record,

  // candidate
  output logic                  cand_valid,
  output logic [SLOT_W-1:0]     cand_slot,
  output logic [15:0]           cand_high,
  output logic [15:0]           cand_low,
  output logic [TAG_W-1:0]      cand_tag,
  output logic [STATUS_W-1:0]   cand_status,

  // slots freed in this cycle
  output logic                  free_retire_valid,
  output logic [SLOT_W-1:0]     free_retire_slot,
  output logic                  free_walk_valid,
  output logic [SLOT_W-1:0]     free_walk_slot,

  output logic                  hold_credits
);

  // record fields
  localparam int REC_HINT = 30;
  localparam int REC_SLOT = 20;
  localparam int REC_TAG = 4;

  // candidate
  logic                  cand_valid_q;
  logic [SLOT_W-1:0]     cand_slot_q;
  logic [15:0]           cand_high_q;
  logic [15:0]           cand_low_q;
  logic [TAG_W-1:0]      cand_tag_q;
  logic [STATUS_W-1:0]   cand_status_q;
  logic [3:0]            chain_q;
  logic [4:0]            wait_q;
  logic [1:0]            gap_wait_q;

  // read port state
  logic                  read_chain_q;
  logic                  read_walk_q;

  // forward of last cycle's link
  logic                  forward_valid_q;
  logic [SLOT_W-1:0]     forward_pred_q;
  logic [31:0]           forward_record_q;

  // walk queue
  // A packed array: each block of eight entries has a clock gate of its own,
  // and a reader that takes an unpacked array for a memory can't map one
  // whose rows are written on several clocks.
  logic [SLOTS-1:0][SLOT_W-1:0] queue_q;
  logic [SLOT_W-1:0]     head_third_q;
  logic [SLOT_W-1:0]     queue_third;
  logic [SLOT_W-1:0]     tail_q;
  logic [SLOT_W:0]       count_q;
  logic [SLOT_W-1:0]     walk_next_q;
  logic [SLOT_W-1:0]     walk_after_q;
  logic                  walk_next_valid;
  logic                  walk_after_valid;
  logic                  insert_q;
  logic [SLOT_W-1:0]     insert_slot_q;

  logic                  cand_linked;
  logic                  forward_now;
  logic                  forward_last;
  logic                  chain_open;
  logic                  chain_ready;
  logic                  follow;
  logic                  follow_guess;
  logic                  take_walk;
  logic                  advance;
  logic                  use_forward;
  logic [31:0]           forward_record;
  logic [31:0]           next_record;
  logic                  next_valid;
  logic [SLOT_W-1:0]     next_slot;
  logic [3:0]            next_chain;
  logic                  insert_cand;
  logic                  insert_bypass;
  logic                  insert;
  logic [SLOT_W-1:0]     insert_slot;
  logic                  hold_chain;
  logic                  follow_open;
  logic                  now_chain;
  logic                  last_chain;
  logic                  data_chain;
  logic [SLOT_W-1:0]     now_address;
  logic [SLOT_W-1:0]     last_address;
  logic [SLOT_W-1:0]     data_address;
  logic                  follow_chain;
  logic                  walk_chain;
  logic                  walk_pick_valid;
  logic [SLOT_W-1:0]     walk_pick;
  logic [SLOT_W-1:0]     follow_address;
  logic [SLOT_W-1:0]     walk_address;
  logic [SLOT_W-1:0]     hold_address;
  logic                  read_chain_d;
  logic                  read_walk_d;
  logic                  gap_request;

  function automatic logic [15:0] decode16(input logic [3:0] value);
    logic [15:0] onehot;
    for (int i = 0; i < 16; i++) begin
      onehot[i] = value == 4'(i);
    end
    return onehot;
  endfunction

  function automatic logic [SLOT_W-1:0] wrap(input logic [SLOT_W-1:0] index);
    if (index == SLOT_W'(SLOTS - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  // Retiring candidate. Its linked bit is read through two predecoded halves
  // of the slot number, which is quicker than a choice by slot number.
  always_comb begin
    cand_linked = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      cand_linked = cand_linked | (linked[i] && cand_high_q[i / 16] && cand_low_q[i % 16]);
    end
  end

  assign forward_now = cand_valid_q && c4_wait && (c4_pred == cand_slot_q);
  assign forward_last = cand_valid_q && forward_valid_q && (forward_pred_q == cand_slot_q);
  assign chain_open = (chain_q != 4'd15) || !walk_next_valid;
  assign chain_ready = forward_now || forward_last || (read_chain_q && cand_linked);
  assign follow = grant && chain_ready && chain_open;
  assign follow_guess = grant && chain_open && (forward_now || forward_last || read_chain_q);
  assign advance = !cand_valid_q || grant;

  // A walk read excludes a chain read, so only the forwards can make the
  // candidate follow in a cycle that has a walk record.
  assign take_walk = read_walk_q && advance && !(grant && chain_open && (forward_now || forward_last));

  // Next candidate. The read data reaches the candidate register through one
  // 2:1 choice, and the read address below through its hint gate and three
  // 2:1 choices, since it leaves the macro 218 ps after the edge.
  assign forward_record = forward_now ? c4_record : forward_record_q;
  assign use_forward = (forward_now || forward_last) && chain_open;
  assign next_record = use_forward ? forward_record : read_record;
  assign next_valid = follow || take_walk;
  assign next_slot = next_record[REC_SLOT +: SLOT_W];

  always_comb begin
    if (!follow) begin
      next_chain = 4'd0;
    end else if (chain_q == 4'd15) begin
      next_chain = 4'd15;
    end else begin
      next_chain = chain_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cand_valid_q <= 1'b0;
      cand_slot_q <= '0;
      cand_high_q <= '0;
      cand_low_q <= '0;
      chain_q <= 4'd0;
    end else if (advance) begin
      cand_valid_q <= next_valid;
      cand_slot_q <= next_slot;
      cand_high_q <= next_valid ? decode16(next_slot[7:4]) : '0;
      cand_low_q <= decode16(next_slot[3:0]);
      chain_q <= next_chain;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      cand_tag_q <= next_record[REC_TAG +: TAG_W];
      cand_status_q <= next_record[STATUS_W-1:0];
    end
  end

  assign cand_valid = cand_valid_q;
  assign cand_slot = cand_slot_q;
  assign cand_high = cand_high_q;
  assign cand_low = cand_low_q;
  assign cand_tag = cand_tag_q;
  assign cand_status = cand_status_q;

  // Link made last cycle: the macro took it at the same edge as this cycle's
  // read, so the read still returns the old half-word.
  always_ff @(posedge clk) begin
    if (reset) begin
      forward_valid_q <= 1'b0;
    end else begin
      forward_valid_q <= c4_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (c4_wait) begin
      forward_pred_q <= c4_pred;
      forward_record_q <= c4_record;
    end
  end

  // Gap request
  // Under full load the link spends each credit as it comes, so one withheld
  // credit leaves the gap that the candidate needs in C4 five cycles later.
  // No request follows for two cycles, since the gap reaches C2 only in the
  // third.
  assign gap_request = cand_valid_q && pipeline_full && gap_wait_q == 2'b00;

  always_ff @(posedge clk) begin
    if (reset) begin
      gap_wait_q <= 2'b00;
    end else begin
      gap_wait_q <= {gap_wait_q[0], gap_request};
    end
  end

  // credit hold after 16 cycles of waiting
  always_ff @(posedge clk) begin
    if (reset || advance) begin
      wait_q <= 5'd0;
    end else if (!wait_q[4]) begin
      wait_q <= wait_q + 5'd1;
    end
  end

  assign hold_credits = wait_q[4] || gap_request;

  // walk queue insert and free
  assign insert_cand = grant && (cand_linked || forward_now) && !follow;
  assign insert_bypass = c4_retire && c4_linked;
  assign insert = insert_cand || insert_bypass;
  assign insert_slot = grant ? cand_slot_q : c4_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_retire_valid <= 1'b0;
      free_walk_valid <= 1'b0;
    end else begin
      free_retire_valid <= (c4_retire || grant) && !insert;
      free_walk_valid <= take_walk;
    end
  end

  always_ff @(posedge clk) begin
    free_retire_slot <= insert_slot;
    free_walk_slot <= walk_next_q;
  end

  // The queue takes an insert one cycle late, to keep its write enables off
  // the decision.
  always_ff @(posedge clk) begin
    if (reset) begin
      insert_q <= 1'b0;
    end else begin
      insert_q <= insert;
    end
  end

  always_ff @(posedge clk) begin
    insert_slot_q <= insert_slot;
  end

  // Walk queue. Every entry is written into the array; the first two are also
  // kept in registers, so that the read address never waits for the array.
  assign walk_next_valid = count_q != '0;
  assign walk_after_valid = count_q > (SLOT_W+1)'(1);

  // Each block of eight entries has its own clock gate, opened for the block
  // that the tail points into.
  localparam int QUEUE_BLOCKS = (SLOTS + 7) / 8;

  for (genvar b = 0; b < QUEUE_BLOCKS; b++) begin : g_queue_block
    logic block_clk;

    rob_clock_gate u_block_gate (
      .clk         (clk),
      .enable      (insert_q && tail_q[SLOT_W-1:3] == (SLOT_W-3)'(b)),
      .test_enable (scan_en),
      .gated_clk   (block_clk)
    );

    for (genvar i = 8 * b; i < 8 * b + 8 && i < SLOTS; i++) begin : g_queue
      always_ff @(posedge block_clk) begin
        if (insert_q && tail_q == SLOT_W'(i)) begin
          queue_q[i] <= insert_slot_q;
        end
      end
    end
  end

  // The third entry of the walk queue. The index stays below SLOTS; the
  // compare keeps a read past the array out of the logic.
  assign queue_third = (head_third_q < SLOT_W'(SLOTS)) ? queue_q[head_third_q] : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_third_q <= SLOT_W'(2);
      tail_q <= '0;
      count_q <= '0;
    end else begin
      if (take_walk) begin
        head_third_q <= wrap(head_third_q);
        count_q <= count_q + (SLOT_W+1)'(insert_q) - (SLOT_W+1)'(1);
      end else begin
        count_q <= count_q + (SLOT_W+1)'(insert_q);
      end
      if (insert_q) begin
        tail_q <= wrap(tail_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_walk) begin
      walk_next_q <= (count_q > (SLOT_W+1)'(1)) ? walk_after_q : insert_slot_q;
      walk_after_q <= (count_q > (SLOT_W+1)'(2)) ? queue_third : insert_slot_q;
    end else begin
      walk_next_q <= (count_q > (SLOT_W+1)'(0)) ? walk_next_q : insert_slot_q;
      walk_after_q <= (count_q > (SLOT_W+1)'(1)) ? walk_after_q : insert_slot_q;
    end
  end

  // Read for the next cycle. A candidate that stays reads its own half-word
  // when linked. For a new candidate the hint in its record decides, and with
  // the walk queue empty its half-word is read anyway. The address is worked
  // out for the three outcomes of the decision and chosen last, because grant
  // is the latest signal here. The choice takes a candidate whose own
  // half-word was read as followed without waiting for its linked bit: such a
  // read is only made for a linked slot or with the walk queue empty, so a
  // wrong guess costs one idle read and never a record. A candidate that stays
  // chooses by its exact linked bit: a new candidate held in its first cycle
  // (by a bank conflict, say) with a stale hint would otherwise lose its chain
  // to the walk queue, which cost a tenth of the rate on one busy line.
  assign hold_chain = cand_linked && chain_open;
  assign hold_address = hold_chain ? cand_slot_q : walk_next_q;

  // when following, for each source of the successor's record
  assign follow_open = (chain_q < 4'd14) || !walk_next_valid;
  assign now_chain = (c4_linked || !walk_next_valid) && follow_open;
  assign last_chain = (forward_record_q[REC_HINT] || !walk_next_valid) && follow_open;
  assign data_chain = (read_record[REC_HINT] || !walk_next_valid) && follow_open;
  assign now_address = now_chain ? c4_slot : walk_next_q;
  assign last_address = last_chain ? forward_record_q[REC_SLOT +: SLOT_W] : walk_next_q;
  assign data_address = data_chain ? read_record[REC_SLOT +: SLOT_W] : walk_next_q;

  always_comb begin
    if (forward_now) begin
      follow_address = now_address;
      follow_chain = now_chain;
    end else if (forward_last) begin
      follow_address = last_address;
      follow_chain = last_chain;
    end else begin
      follow_address = data_address;
      follow_chain = data_chain;
    end
  end

  // when taking the walk record, or with no candidate
  assign walk_pick_valid = read_walk_q ? walk_after_valid : walk_next_valid;
  assign walk_pick = read_walk_q ? walk_after_q : walk_next_q;
  assign walk_chain = read_walk_q && (read_record[REC_HINT] || !walk_pick_valid);
  assign walk_address = walk_chain ? read_record[REC_SLOT +: SLOT_W] : walk_pick;

  always_comb begin
    if (!advance) begin
      read_slot = hold_address;
      read_chain_d = hold_chain;
      read_walk_d = !hold_chain && walk_next_valid;
    end else if (follow_guess) begin
      read_slot = follow_address;
      read_chain_d = follow_chain;
      read_walk_d = !follow_chain && walk_next_valid;
    end else begin
      read_slot = walk_address;
      read_chain_d = walk_chain;
      read_walk_d = !walk_chain && walk_pick_valid;
    end
  end

  assign read_enable = cand_valid_q || read_walk_q || walk_next_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_chain_q <= 1'b0;
      read_walk_q <= 1'b0;
    end else begin
      read_chain_q <= read_enable && read_chain_d;
      read_walk_q <= read_enable && read_walk_d;
    end
  end

  // Walk wait check. One slot at a time is watched from its insert until its
  // record is used. Only cycles in which the engine is free to move count:
  // with at most 16 releases between two walk reads and at most SLOTS - 1
  // slots ahead in the queue, a slot is served within about 20 x SLOTS such
  // cycles.
  logic                  watch_valid;
  logic [SLOT_W-1:0]     watch_slot;
  logic [15:0]           watch_age;
  logic [7:0]            stall_age;

  always_ff @(posedge clk) begin
    if (reset) begin
      watch_valid <= 1'b0;
      watch_slot <= '0;
      watch_age <= '0;
    end else if (!watch_valid) begin
      watch_valid <= insert;
      watch_slot <= insert_slot;
      watch_age <= '0;
    end else if (take_walk && walk_next_q == watch_slot) begin
      watch_valid <= 1'b0;
    end else if (advance) begin
      watch_age <= watch_age + 16'd1;
    end
  end

  // A candidate can only be held by bypasses and bank conflicts while the
  // FIFO has room. Both need link credits, which stop after 16 cycles.
  always_ff @(posedge clk) begin
    if (reset || advance) begin
      stall_age <= '0;
    end else if (room && stall_age != 8'hff) begin
      stall_age <= stall_age + 8'd1;
    end
  end

  assert property (@(posedge clk) disable iff (reset) watch_age <= 16'(WALK_BOUND));
  assert property (@(posedge clk) disable iff (reset) stall_age <= 8'(CAND_BOUND));
  assert property (@(posedge clk) disable iff (reset) read_walk_q |-> walk_next_valid);
  assert property (@(posedge clk) disable iff (reset) count_q <= (SLOT_W+1)'(SLOTS));
  assert property (@(posedge clk) disable iff (reset) follow |-> follow_guess);
  assert property (@(posedge clk) disable iff (reset) take_walk == (read_walk_q && advance && !follow));
  assert property (@(posedge clk) disable iff (reset)
    cand_high_q == (cand_valid_q ? decode16(cand_slot_q[7:4]) : '0) && (!cand_valid_q || cand_low_q == decode16(cand_slot_q[3:0])));
  assert property (@(posedge clk) disable iff (reset)
    walk_next_valid |-> walk_next_q == queue_q[head_third_q >= 2 ? head_third_q - 2 : head_third_q + SLOTS - 2]);

endmodule
