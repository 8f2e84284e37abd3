// Link memory: one 128x64 register file, two slots per word (slot 2k in bits
// 31:0, slot 2k+1 in bits 63:32), written by half-word with the bit mask. The
// read data leaves without a register.
module rob_link_mem
  import rob_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               write_valid,
  input  logic [SLOT_W-1:0]  write_slot,
  input  logic [31:0]        write_record,
  input  logic               read_valid,
  input  logic [SLOT_W-1:0]  read_slot,
  output logic [31:0]        read_record
);

  logic        write_clk;
  logic        read_clk;
  logic        read_high;
  logic [63:0] read_word;

  rob_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  rob_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  fakeregfile_128x64 u_ram (
    .wclk      (write_clk),
    .wen_in    (write_valid),
    .waddr_in  (write_slot[7:1]),
    .wdata_in  ({write_record, write_record}),
    .wmask_in  (write_slot[0] ? {32'hffff_ffff, 32'h0} : {32'h0, 32'hffff_ffff}),
    .rclk      (read_clk),
    .ren_in    (read_valid),
    .raddr_in  (read_slot[7:1]),
    .rdata_out (read_word)
  );

  // half-word of the last read
  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_high <= read_slot[0];
    end
  end

  assign read_record = read_high ? read_word[63:32] : read_word[31:0];

endmodule
