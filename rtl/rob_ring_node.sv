// Ring node: one hop of the register ring and the block's registers
//
// Every message on ring_in is handled in one rclk cycle and leaves from the
// ring_out register. A message that is not done and has hop 0 is performed
// here and leaves with done set, any other message leaves with its hop
// decremented unless it is done. Idle cycles and the reset leave zeros.
module rob_ring_node
  import rob_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  input  logic                        ring_in_valid,
  input  logic                        ring_in_write,
  input  logic                        ring_in_done,
  input  logic [RING_HOP_W-1:0]       ring_in_hop,
  input  logic [RING_ADDR_W-1:0]      ring_in_addr,
  input  logic [RING_DATA_W-1:0]      ring_in_data,

  output logic                        ring_out_valid,
  output logic                        ring_out_write,
  output logic                        ring_out_done,
  output logic [RING_HOP_W-1:0]       ring_out_hop,
  output logic [RING_ADDR_W-1:0]      ring_out_addr,
  output logic [RING_DATA_W-1:0]      ring_out_data,

  output logic [CLASSES-1:0]          class_map,
  output logic [CREDIT_W-1:0]         credit_limit,
  input  logic [COUNTERS*32-1:0]      counters
);

  localparam logic [RING_ADDR_W-1:0] ADDR_CLASS_MAP = 8'h00;
  localparam logic [RING_ADDR_W-1:0] ADDR_CREDIT_LIMIT = 8'h01;
  localparam logic [RING_ADDR_W-1:0] ADDR_COUNTERS = 8'h10;

  logic [31:0]            counter_words [COUNTERS];
  logic                   for_node;
  logic                   counter_hit;
  logic [RING_ADDR_W-1:0] counter_index;
  logic [RING_DATA_W-1:0] read_data;
  logic [CREDIT_W-1:0]    credit_written;

  assign for_node = ring_in_valid && !ring_in_done && ring_in_hop == '0;

  // Register read
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign counter_words[i] = counters[32*i +: 32];
  end

  assign counter_index = ring_in_addr - ADDR_COUNTERS;
  assign counter_hit = ring_in_addr >= ADDR_COUNTERS && counter_index < RING_ADDR_W'(COUNTERS);

  always_comb begin
    read_data = '0;
    if (ring_in_addr == ADDR_CLASS_MAP)
      read_data[CLASSES-1:0] = class_map;
    if (ring_in_addr == ADDR_CREDIT_LIMIT)
      read_data[CREDIT_W-1:0] = credit_limit;
    // Each counter word is chosen by its own compare, so no index reads
    // past the array.
    for (int i = 0; i < COUNTERS; i++)
      if (counter_hit && counter_index == RING_ADDR_W'(i))
        read_data = counter_words[i];
  end

  // Register write, a credit limit of 0 becomes 1
  assign credit_written = (ring_in_data[CREDIT_W-1:0] == '0) ? CREDIT_W'(1) : ring_in_data[CREDIT_W-1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      class_map <= '1;
      credit_limit <= CREDIT_W'(CREDIT_RESET);
    end else if (for_node && ring_in_write) begin
      if (ring_in_addr == ADDR_CLASS_MAP)
        class_map <= ring_in_data[CLASSES-1:0];
      if (ring_in_addr == ADDR_CREDIT_LIMIT)
        credit_limit <= credit_written;
    end
  end

  // Hop and output register
  always_ff @(posedge clk) begin
    if (reset || !ring_in_valid) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_done <= 1'b0;
      ring_out_hop <= '0;
      ring_out_addr <= '0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= 1'b1;
      ring_out_write <= ring_in_write;
      ring_out_addr <= ring_in_addr;
      if (for_node) begin
        ring_out_done <= 1'b1;
        ring_out_hop <= ring_in_hop;
        ring_out_data <= ring_in_write ? ring_in_data : read_data;
      end else begin
        ring_out_done <= ring_in_done;
        ring_out_hop <= ring_in_done ? ring_in_hop : ring_in_hop - 1'b1;
        ring_out_data <= ring_in_data;
      end
    end
  end

endmodule
