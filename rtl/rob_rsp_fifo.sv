// Response FIFO from lclk to nclk, 64 entries of 532 bits
//
// Nine 64x64 register files side by side hold the entries, written on lclk
// and read on nclk, with Gray pointers synchronized in two stages each way.
// One clock gate opens all nine write ports and another all nine read
// ports, each only in a cycle with an access. The read data is registered
// beside the macros in the cycle after the read.
module rob_rsp_fifo
  import rob_pkg::*;
(
  input  logic                  scan_en,

  // Write side
  input  logic                  lclk,
  input  logic                  lclk_reset,
  input  logic                  lclk_flush,
  input  logic                  push,
  input  logic [RSP_W-1:0]      push_data,
  output logic [FIFO_PTR_W:0]   used,

  // Read side
  input  logic                  nclk,
  input  logic                  nclk_flush,
  output logic                  not_empty,
  input  logic                  read,
  output logic [RSP_W-1:0]      read_data
);

  localparam int WORD_W = FIFO_MACROS * FIFO_MACRO_W;

  logic [WORD_W-1:0]       write_word;
  logic [WORD_W-1:0]       read_word;
  logic                    write_clk;
  logic                    read_clk;

  logic [FIFO_PTR_W:0]     write_binary;
  logic [FIFO_PTR_W:0]     write_binary_next;
  logic [FIFO_PTR_W:0]     write_gray;
  logic [FIFO_PTR_W:0]     write_gray_seen;
  logic [FIFO_PTR_W:0]     read_binary;
  logic [FIFO_PTR_W:0]     read_binary_next;
  logic [FIFO_PTR_W:0]     read_gray;
  logic [FIFO_PTR_W:0]     read_gray_seen;
  logic [FIFO_PTR_W:0]     read_binary_seen;
  logic [FIFO_PTR_W:0]     read_count_seen;
  logic [FIFO_PTR_W:0]     write_count;
  logic                    read_done;

  // Macro clock gates
  rob_clock_gate u_write_gate (
    .clk         (lclk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  rob_clock_gate u_read_gate (
    .clk         (nclk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Macros, the top 44 bits are unused and written as zero
  assign write_word = {{(WORD_W - RSP_W){1'b0}}, push_data};

  for (genvar i = 0; i < FIFO_MACROS; i++) begin : g_macro
    rob_fifo_ram u_ram (
      .write_clk     (write_clk),
      .write_enable  (push),
      .write_address (write_binary[FIFO_PTR_W-1:0]),
      .write_data    (write_word[FIFO_MACRO_W*i +: FIFO_MACRO_W]),
      .read_clk      (read_clk),
      .read_enable   (read),
      .read_address  (read_binary[FIFO_PTR_W-1:0]),
      .read_data     (read_word[FIFO_MACRO_W*i +: FIFO_MACRO_W])
    );
  end

  // Write pointer
  // Cleared only while nclk flushes, so the read side never sees it jump.
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge lclk) begin
    if (lclk_flush) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Used entries for the credit accounting
  rob_sync #(.WIDTH(FIFO_PTR_W + 1)) u_read_pointer_sync (
    .clk   (lclk),
    .reset (lclk_reset),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  always_comb begin
    for (int i = 0; i <= FIFO_PTR_W; i++)
      read_binary_seen[i] = ^(read_gray_seen >> i);
  end

  assign write_count = push ? write_binary_next : write_binary;

  always_ff @(posedge lclk) begin
    if (lclk_reset) begin
      read_count_seen <= '0;
      used <= '0;
    end else begin
      read_count_seen <= read_binary_seen;
      used <= write_count - read_count_seen;
    end
  end

  // Read pointer
  rob_sync #(.WIDTH(FIFO_PTR_W + 1)) u_write_pointer_sync (
    .clk   (nclk),
    .reset (nclk_flush),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  assign not_empty = read_gray != write_gray_seen;
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge nclk) begin
    if (nclk_flush) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Read register beside the macros
  always_ff @(posedge nclk) begin
    if (nclk_flush)
      read_done <= 1'b0;
    else
      read_done <= read;
  end

  always_ff @(posedge nclk) begin
    if (read_done)
      read_data <= read_word[RSP_W-1:0];
  end

  // Check
  a_no_overflow: assert property (@(posedge lclk) disable iff (lclk_reset) !push || (write_binary - read_count_seen) < (FIFO_PTR_W + 1)'(FIFO_DEPTH));

endmodule
