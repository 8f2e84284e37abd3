// Repeating copy of a register from the ring clock into a faster domain
//
// The source side loads a holding register as it raises its request, and
// the target side takes the holding register on the request's rising edge
// and echoes the request level back as the acknowledgement. Source and
// target run the four-phase handshake without pause, so a new value lands
// within one round trip and a copy lost to a target reset is replaced by
// the next one. Only the source side and the target's valid bit are reset,
// and neither register of the copy loads under a reset.
module rob_cfg_copy #(
  parameter int WIDTH = 16
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic [WIDTH-1:0] source_data,

  input  logic             target_clk,
  input  logic             target_reset,
  output logic [WIDTH-1:0] target_data,
  output logic             target_valid
);

  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] holding;
  logic             capture;

  // Source side
  // The source clock must be several times slower than the target clock:
  // a source reset can cut a request short, and the target must still have
  // taken the holding register before the source can load it again, one
  // source cycle later. The load does not look at the reset, which is
  // asserted at any point of a cycle and would load part of the bits.
  always_ff @(posedge source_clk) begin
    if (source_reset)
      request <= 1'b0;
    else if (request == acknowledge_seen)
      request <= !request;
  end

  always_ff @(posedge source_clk) begin
    if (!request && !acknowledge_seen)
      holding <= source_data;
  end

  rob_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (source_clk),
    .reset (1'b0),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Target side
  rob_sync #(.WIDTH(1)) u_request_sync (
    .clk   (target_clk),
    .reset (1'b0),
    .d     (request),
    .q     (request_seen)
  );

  assign capture = request_seen && !acknowledge;

  always_ff @(posedge target_clk) begin
    acknowledge <= request_seen;
  end

  // The holding register has been stable for two target cycles when it is
  // taken here, so this is the only place where it crosses.
  always_ff @(posedge target_clk) begin
    if (capture)
      target_data <= holding;
  end

  always_ff @(posedge target_clk) begin
    if (target_reset)
      target_valid <= 1'b0;
    else if (capture)
      target_valid <= 1'b1;
  end

endmodule
