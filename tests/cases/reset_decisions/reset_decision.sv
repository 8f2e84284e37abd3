// A flag set under the reset synchronizer's output but not cleared by it, beside a ready that is
module reset_decision (
  input  logic clk,
  input  logic reset_n,
  input  logic valid,
  output logic ready,
  output logic full
);

  logic [1:0] stages;
  logic       reset;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      stages <= 2'b11;
    else
      stages <= {stages[0], 1'b0};
  end

  assign reset = stages[1];

  always_ff @(posedge clk) begin
    if (reset)
      ready <= 1'b0;
    else
      ready <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (valid && ready && !reset)
      full <= 1'b1;
  end

endmodule
