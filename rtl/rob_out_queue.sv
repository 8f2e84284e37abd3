// Output queue between the response FIFO and the noc_rsp port
//
// A FIFO read takes two nclk cycles to reach the read register, so the
// queue counts every response it has claimed: the one in the macros, the
// one in the read register and up to three in its own entries. It reads the
// FIFO while fewer than four are claimed at the start of the cycle. The
// decision reads registers only, so noc_rsp_ready never reaches the FIFO's
// read clock gate; the third entry pays for the cycle that the decision
// lags the take, and keeps noc_rsp_valid high at full rate. The head entry
// drives the port and holds until taken. A take is seen through one register,
// so the entries shift a cycle later and the port shows the second entry in
// that cycle.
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

  localparam int ENTRIES = 3;

  logic                  read_pending;
  logic                  data_valid;
  logic                  data_move;
  logic                  taken;
  logic [1:0]            entries;
  logic [1:0]            shown;
  logic [1:0]            write_index;
  logic [2:0]            claimed;
  logic [RSP_W-1:0]      entry [ENTRIES];

  // Take
  // nrst_n gates the port at once, at any point of a cycle, so only this
  // register takes the handshake. Every other register acts on it.
  always_ff @(posedge clk) begin
    if (flush)
      taken <= 1'b0;
    else
      taken <= head_valid && head_ready && port_enable;
  end

  // Refill
  // With at most four claimed, a response in the read register always has
  // an entry or leaves it in the cycle that the next read lands.
  assign shown = entries - 2'(taken);
  assign claimed = {2'b0, read_pending} + {2'b0, data_valid} + {1'b0, shown};
  assign fifo_read = fifo_not_empty && claimed < 3'd4;
  assign data_move = data_valid && shown != 2'(ENTRIES);
  assign write_index = shown;

  always_ff @(posedge clk) begin
    if (flush) begin
      read_pending <= 1'b0;
      data_valid <= 1'b0;
      entries <= '0;
    end else begin
      read_pending <= fifo_read;
      data_valid <= read_pending || (data_valid && !data_move);
      entries <= shown + 2'(data_move);
    end
  end

  // Entries, the head first
  // A take moves every entry one place towards the head; a response from
  // the read register goes to the first place left free.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (data_move && write_index == 2'(i))
        entry[i] <= fifo_data;
      else if (taken && i < ENTRIES - 1)
        entry[i] <= entry[(i < ENTRIES - 1) ? i + 1 : i];
    end
  end

  assign head_valid = shown != '0;
  assign {head_status, head_tag, head_data} = taken ? entry[1] : entry[0];

  // Checks
  a_read_register_free: assert property (@(posedge clk) disable iff (!port_enable) !read_pending || !data_valid || data_move);
  a_entries_bound: assert property (@(posedge clk) entries <= 2'(ENTRIES));
  a_head_held: assert property (@(posedge clk) disable iff (!port_enable) !$past(head_valid && !(head_ready && port_enable) && !flush) || (head_valid && {head_status, head_tag, head_data} == $past({head_status, head_tag, head_data})));

endmodule
