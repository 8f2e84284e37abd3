// Repeating snapshot of the lclk counters into the ring clock
//
// The ring side asks for a snapshot by raising its request. On the rising
// request the lclk side takes every counter at one edge into a holding
// register and acknowledges. The ring side then copies the holding register,
// drops its request and, once the acknowledgement has fallen, asks again.
// The lclk side has no reset, so a link reset never disturbs a transfer.
module rob_snapshot #(
  parameter int WIDTH = 288
) (
  input  logic             source_clk,
  input  logic [WIDTH-1:0] source_data,
  input  logic             scan_en,

  input  logic             target_clk,
  input  logic             target_reset,
  input  logic             target_clear,
  output logic [WIDTH-1:0] target_data
);

  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] holding;

  // Ring side
  always_ff @(posedge target_clk) begin
    if (target_reset)
      request <= 1'b0;
    else if (request == acknowledge_seen)
      request <= !request;
  end

  // A ring reset alone keeps the snapshot, so reads after it still return
  // values that the counters had. It is cleared only while the counters are
  // in reset as well, as at power-up. The clear comes from registers, and a
  // copy that is under way when the ring reset arrives still lands whole.
  always_ff @(posedge target_clk) begin
    if (target_clear)
      target_data <= '0;
    else if (request && acknowledge_seen)
      target_data <= holding;
  end

  rob_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (target_clk),
    .reset (1'b0),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Counter side
  rob_sync #(.WIDTH(1)) u_request_sync (
    .clk   (source_clk),
    .reset (1'b0),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge source_clk) begin
    acknowledge <= request_seen;
  end

  // one clock gate for each 32-bit word
  for (genvar w = 0; w < (WIDTH + 31) / 32; w++) begin : g_holding_word
    localparam int LOW = 32 * w;
    localparam int BITS = (WIDTH - LOW < 32) ? WIDTH - LOW : 32;
    logic word_clk;

    rob_clock_gate u_word_gate (
      .clk         (source_clk),
      .enable      (request_seen && !acknowledge),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (request_seen && !acknowledge)
        holding[LOW +: BITS] <= source_data[LOW +: BITS];
    end
  end

endmodule
