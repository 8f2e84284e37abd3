// Reset synchronizers for the three domains and the lclk/nclk flush handshake
//
// Each reset pin has its own synchronizer, asserted at once and released on
// its own clock. A link reset raises a flush request in lclk that reaches
// nclk through a plain synchronizer, so the nclk side flushes only on its
// own edges, and the request level comes back as the acknowledgement. The
// lclk side stays in reset until both the request and the acknowledgement
// have fallen again, which means the nclk flush is over. The counter
// snapshot is cleared in rclk while both the ring and the link are in reset.
module rob_reset_ctrl (
  input  logic lclk,
  input  logic nclk,
  input  logic rclk,
  input  logic lrst_n,
  input  logic nrst_n,
  input  logic rrst_n,

  output logic link_reset,
  output logic lclk_reset,
  output logic lclk_flush,
  output logic nclk_in_reset,

  output logic nclk_reset,
  output logic nclk_flush,

  output logic rclk_reset,
  output logic counter_clear
);

  localparam int LINK_HOLD = 16;

  logic       flush_request;
  logic [4:0] link_hold;
  logic       link_state;
  logic       rclk_link_reset;
  logic       rclk_reset_seen;

  // Pin synchronizers
  rob_reset_sync u_lclk_reset_sync (
    .clk     (lclk),
    .reset_n (lrst_n),
    .reset   (link_reset)
  );

  rob_reset_sync u_nclk_reset_sync (
    .clk     (nclk),
    .reset_n (nrst_n),
    .reset   (nclk_reset)
  );

  rob_reset_sync u_rclk_reset_sync (
    .clk     (rclk),
    .reset_n (rrst_n),
    .reset   (rclk_reset)
  );

  // Flush request, lclk
  always_ff @(posedge lclk) begin
    if (link_reset)
      flush_request <= 1'b1;
    else if (lclk_flush)
      flush_request <= 1'b0;
  end

  // No reset on either synchronizer: the handshake must keep running
  // whatever state nrst_n is in, and the request settles from lrst_n alone.
  rob_sync #(.WIDTH(1)) u_request_sync (
    .clk   (nclk),
    .reset (1'b0),
    .d     (flush_request),
    .q     (nclk_flush)
  );

  rob_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (lclk),
    .reset (1'b0),
    .d     (nclk_flush),
    .q     (lclk_flush)
  );

  assign lclk_reset = link_reset | flush_request | lclk_flush;

  // NoC reset seen in lclk, for the credit hold
  // The pin is synchronized straight into lclk rather than through the nclk
  // synchronizer, so the hold starts and ends within three lclk edges.
  rob_sync #(.WIDTH(1)) u_nclk_state_sync (
    .clk   (lclk),
    .reset (1'b0),
    .d     (!nrst_n),
    .q     (nclk_in_reset)
  );

  // Link reset held for rclk
  // lrst_n may be shorter than an rclk period, so the level is held for 16
  // lclk cycles after the link reset ends, two rclk periods at the stated
  // clocks, and rclk samples it whole at two edges at least.
  always_ff @(posedge lclk) begin
    if (link_reset) begin
      link_hold <= 5'(LINK_HOLD);
      link_state <= 1'b1;
    end else begin
      if (link_hold != '0)
        link_hold <= link_hold - 5'd1;
      link_state <= link_hold != '0;
    end
  end

  rob_sync #(.WIDTH(1)) u_link_state_sync (
    .clk   (rclk),
    .reset (1'b0),
    .d     (link_state),
    .q     (rclk_link_reset)
  );

  // Counter snapshot clear, rclk
  // The ring reset is asserted at any point of a cycle, so the clear takes
  // it through a synchronizer and every bit of the snapshot sees one value.
  rob_sync #(.WIDTH(1)) u_ring_reset_sync (
    .clk   (rclk),
    .reset (1'b0),
    .d     (rclk_reset),
    .q     (rclk_reset_seen)
  );

  assign counter_clear = rclk_reset_seen && rclk_link_reset;

  // A request is withdrawn only after it has been acknowledged, and the
  // acknowledgement only follows the request.
  a_request_held: assert property (@(posedge lclk) disable iff (link_reset) !$past(flush_request) || flush_request || $past(lclk_flush));

endmodule
