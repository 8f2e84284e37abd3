// Root clock mux, scan_mode selects the test clock
module rob_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic select,
  output logic clk
);

  // ASAP7 has no clock mux cell, so this stays a plain mux and synthesis keeps it whole
  assign clk = select ? test_clk : functional_clk;

endmodule
