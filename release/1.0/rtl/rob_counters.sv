// Event counters of the lclk side, read through the snapshot
module rob_counters
  import rob_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  desc_ordered,
  input  logic                  desc_unordered,
  input  logic                  dup_tag,
  input  logic                  rsp_bypassed,
  input  logic                  rsp_buffered,
  input  logic                  rsp_released,
  input  logic                  bank_stall,
  input  logic                  credit_error,
  input  logic [1:0]            slots_freed,
  output logic [COUNTERS*32-1:0] counters
);

  logic [COUNTERS-2:0]   event_q;
  logic [1:0]            freed_q;
  logic [31:0]           count_q [COUNTERS];

  // events are registered first to keep the adders off the decision paths
  always_ff @(posedge clk) begin
    if (reset) begin
      event_q <= '0;
      freed_q <= 2'd0;
    end else begin
      event_q[CNT_DESC_ORDERED] <= desc_ordered;
      event_q[CNT_DESC_UNORDERED] <= desc_unordered;
      event_q[CNT_DUP_TAG] <= dup_tag;
      event_q[CNT_RSP_BYPASSED] <= rsp_bypassed;
      event_q[CNT_RSP_BUFFERED] <= rsp_buffered;
      event_q[CNT_RSP_RELEASED] <= rsp_released;
      event_q[CNT_BANK_STALL] <= bank_stall;
      event_q[CNT_CREDIT_ERROR] <= credit_error;
      freed_q <= slots_freed;
    end
  end

  for (genvar i = 0; i < COUNTERS - 1; i++) begin : g_event
    always_ff @(posedge clk) begin
      if (reset) begin
        count_q[i] <= '0;
      end else if (event_q[i]) begin
        count_q[i] <= count_q[i] + 32'd1;
      end
    end
  end

  // slots allocated and not yet freed
  always_ff @(posedge clk) begin
    if (reset) begin
      count_q[CNT_SLOTS_IN_USE] <= '0;
    end else begin
      count_q[CNT_SLOTS_IN_USE] <= count_q[CNT_SLOTS_IN_USE] + 32'(event_q[CNT_DESC_ORDERED]) - 32'(freed_q);
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_out
    assign counters[32*i +: 32] = count_q[i];
  end

endmodule
