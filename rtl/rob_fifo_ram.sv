// One 64x64 register file of the response FIFO
module rob_fifo_ram
  import rob_pkg::*;
(
  input  logic                    write_clk,
  input  logic                    write_enable,
  input  logic [FIFO_PTR_W-1:0]   write_address,
  input  logic [FIFO_MACRO_W-1:0] write_data,

  input  logic                    read_clk,
  input  logic                    read_enable,
  input  logic [FIFO_PTR_W-1:0]   read_address,
  output logic [FIFO_MACRO_W-1:0] read_data
);

  // Whole words are written, so every mask bit is set
  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({FIFO_MACRO_W{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
