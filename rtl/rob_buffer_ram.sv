// One response buffer bank: two 64x256 macros side by side behind one clock gate
module rob_buffer_ram
  import rob_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               write,
  input  logic [5:0]         row,
  input  logic [DATA_W-1:0]  write_data,
  output logic [DATA_W-1:0]  read_data
);

  logic gated_clk;

  rob_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  fakeram7_64x256 u_low (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (write_data[255:0]),
    .rd_out  (read_data[255:0])
  );

  fakeram7_64x256 u_high (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (write_data[511:256]),
    .rd_out  (read_data[511:256])
  );

endmodule
