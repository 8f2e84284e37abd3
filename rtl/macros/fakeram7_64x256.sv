// Simulation model of the fakeram7_64x256 macro (64 x 256, single port)
//
// Pin names and directions follow the PDK's LEF and Liberty, enables are
// active high. A write stores wd_in and leaves rd_out unchanged, so a read
// in the same cycle is not possible. rd_out holds its value between reads.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

endmodule
