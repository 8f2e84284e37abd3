// Reset synchronizer: asserted at once, released after two edges of clk
module rob_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      stages <= 2'b11;
    else
      stages <= {stages[0], 1'b0};
  end

  assign reset = stages[1];

endmodule
