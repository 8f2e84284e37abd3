// Output queue between the response FIFO and the noc_rsp port
//
// A FIFO read takes two nclk cycles to reach the read register, so the
// queue counts every response it has claimed: the one in the macros, the
// one in the read register and up to two in its own entries. It reads the
// FIFO while fewer than three are claimed after this cycle's take, which
// keeps noc_rsp_valid high at full rate and never leaves a response
// without a place. The head entry drives the port and holds until taken.
module rob_out_queue
  import rob_pkg::*;
(
  input  logic                  clk,
  input  logic                  flush,
  input  logic                  port_enable,

  input  logic                  fifo_not_empty,
  output logic                  fifo_read,
  input  logic [RSP_W-1:0]      fifo_data,

  output logic                  head_valid,
  output logic [TAG_W-1:0]      head_tag,
  output logic [STATUS_W-1:0]   head_status,
  output logic [DATA_W-1:0]     head_data,
  input  logic                  head_ready
);

  logic                  read_pending;
  logic                  data_valid;
  logic                  data_move;
  logic                  second_valid;
  logic [RSP_W-1:0]      second;
  logic                  take;
  logic [1:0]            entries;
  logic [2:0]            claimed;

  // Take and refill
  // The read decision uses this cycle's take, so noc_rsp_ready reaches the
  // read clock gate's enable combinationally. The gate latches its enable
  // in the low phase, so this path still has the whole cycle.
  assign take = head_valid && head_ready && port_enable;
  assign entries = {1'b0, head_valid} + {1'b0, second_valid};
  assign claimed = {2'b0, read_pending} + {2'b0, data_valid} + {1'b0, entries};
  assign fifo_read = fifo_not_empty && (claimed < 3'd3 || (claimed == 3'd3 && take));
  assign data_move = data_valid && (entries != 2'd2 || take);

  always_ff @(posedge clk) begin
    if (flush) begin
      read_pending <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_pending <= fifo_read;
      data_valid <= read_pending || (data_valid && !data_move);
    end
  end

  // Head and second entry
  always_ff @(posedge clk) begin
    if (flush) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (!head_valid || take) begin
      head_valid <= second_valid || data_move;
      second_valid <= second_valid && data_move;
    end else begin
      second_valid <= second_valid || data_move;
    end
  end

  always_ff @(posedge clk) begin
    if ((!head_valid || take) && second_valid)
      {head_status, head_tag, head_data} <= second;
    else if ((!head_valid || take) && data_move)
      {head_status, head_tag, head_data} <= fifo_data;
  end

  always_ff @(posedge clk) begin
    if (data_move && (second_valid ? take : head_valid && !take))
      second <= fifo_data;
  end

  // Checks
  a_read_register_free: assert property (@(posedge clk) disable iff (!port_enable) !read_pending || !data_valid || data_move);
  a_head_held: assert property (@(posedge clk) disable iff (!port_enable) !$past(head_valid && !take && !flush) || (head_valid && {head_status, head_tag, head_data} == $past({head_status, head_tag, head_data})));

endmodule
