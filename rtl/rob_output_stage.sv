// Output stage: merges bypassed and released responses into the FIFO write and
// keeps the credit count. Every credit given to the link and every response on
// its way into the FIFO holds one of the 64 entries, so a bypass always finds
// room; a release needs a free entry and a credit leaves one more spare, since
// both can take an entry in the same cycle.
module rob_output_stage
  import rob_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // C4 and C5
  input  logic                  c4_valid,
  input  logic                  c4_wait,
  input  logic                  grant,
  input  logic                  c5_valid,
  input  logic                  c5_release,
  input  logic [TAG_W-1:0]      c5_tag,
  input  logic [STATUS_W-1:0]   c5_status,
  input  logic [DATA_W-1:0]     c5_data,
  input  logic [DATA_W-1:0]     buffer_data,

  // FIFO write side
  output logic                  fifo_push,
  output logic [RSP_W-1:0]      fifo_data,
  input  logic [FIFO_PTR_W:0]   fifo_used,

  // credits
  input  logic [CREDIT_W-1:0]   credit_limit,
  input  logic                  credit_limit_valid,
  input  logic                  nclk_in_reset,
  input  logic                  hold_credits,
  output logic                  credit,
  output logic [6:0]            owed,
  output logic                  room
);

  logic                  c6_valid;
  logic [TAG_W-1:0]      c6_tag;
  logic [STATUS_W-1:0]   c6_status;
  logic [DATA_W-1:0]     c6_data;

  logic [6:0]            owed_q;
  logic                  credit_q;
  logic                  room_q;
  logic [7:0]            claimed;
  logic [7:0]            claimed_base;
  logic                  credit_next;

  // C6 register, next to the buffer macros
  always_ff @(posedge clk) begin
    if (reset) begin
      c6_valid <= 1'b0;
    end else begin
      c6_valid <= c5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (c5_valid) begin
      c6_tag <= c5_tag;
      c6_status <= c5_status;
      c6_data <= c5_release ? buffer_data : c5_data;
    end
  end

  assign fifo_push = c6_valid;
  assign fifo_data = {c6_status, c6_tag, c6_data};

  // entries claimed: in the FIFO, on their way to it, and owed to the link
  assign claimed = 8'(fifo_used) + 8'(c5_valid) + 8'(c6_valid) + 8'(owed_q);

  assign credit_next = credit_limit_valid
                    && !nclk_in_reset
                    && !hold_credits
                    && (owed_q < 7'(credit_limit))
                    && (claimed < 8'(FIFO_DEPTH - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      owed_q <= 7'd0;
      credit_q <= 1'b0;
    end else begin
      owed_q <= owed_q + 7'(credit_next) - 7'(c4_valid);
      credit_q <= credit_next;
    end
  end

  assign credit = credit_q;
  assign owed = owed_q;

  // Room for a release, registered. The next cycle's count can only grow by
  // this cycle's credit and release, less a response that waits; a FIFO read
  // is seen one cycle later than the exact count would see it. The decision
  // of this cycle only chooses among compares made without it.
  assign claimed_base = claimed + 8'(credit_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      room_q <= 1'b0;
    end else if (grant && !c4_wait) begin
      room_q <= claimed_base < 8'(FIFO_DEPTH - 1);
    end else if (grant || !c4_wait) begin
      room_q <= claimed_base < 8'(FIFO_DEPTH);
    end else begin
      room_q <= claimed_base < 8'(FIFO_DEPTH + 1);
    end
  end

  assign room = room_q;

  assert property (@(posedge clk) disable iff (reset) claimed <= 8'(FIFO_DEPTH));
  assert property (@(posedge clk) disable iff (reset) room_q |-> claimed < 8'(FIFO_DEPTH));
  assert property (@(posedge clk) disable iff (reset) fifo_push |-> fifo_used < 7'(FIFO_DEPTH));
  assert property (@(posedge clk) disable iff (reset) owed_q >= 7'(c4_valid));

endmodule
