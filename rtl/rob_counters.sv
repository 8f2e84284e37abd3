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

  logic [CNT_SLOTS_IN_USE-1:0] event_q;
  logic [1:0]            freed_q;
  logic [31:0]           count_q [CNT_SLOTS_PEAK];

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

  for (genvar i = 0; i < CNT_SLOTS_IN_USE; i++) begin : g_event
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

  // greatest number of slots in use since the reset
  // SLOTS_IN_USE rises by one a cycle at most, so the peak can only be passed by a rise of the
  // count while it stands at the peak. Such a rise is registered, and in the cycle after it the
  // count itself is the peak, which the register then copies. The word that the snapshot takes
  // is the peak of the present cycle, so it is never below the count taken at the same edge. This
  // keeps an adder and a magnitude compare off the path: a compare and select missed lclk by
  // 119 ps, and an increment of the register by 182 ps, on the released placement.
  logic [31:0] peak_q;
  logic        peak_rise_q;
  logic [31:0] peak;
  logic        at_peak;

  assign peak = peak_rise_q ? count_q[CNT_SLOTS_IN_USE] : peak_q;
  assign at_peak = peak_rise_q || count_q[CNT_SLOTS_IN_USE] == peak_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      peak_q <= '0;
      peak_rise_q <= 1'b0;
    end else begin
      peak_q <= peak;
      peak_rise_q <= at_peak && event_q[CNT_DESC_ORDERED] && freed_q == 2'd0;
    end
  end

  assert property (@(posedge clk) disable iff (reset)
    peak >= count_q[CNT_SLOTS_IN_USE]);

  for (genvar i = 0; i < CNT_SLOTS_PEAK; i++) begin : g_out
    assign counters[32*i +: 32] = count_q[i];
  end
  assign counters[32*CNT_SLOTS_PEAK +: 32] = peak;

endmodule
