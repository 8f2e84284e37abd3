// Arrival pipeline and release decision. A response is registered at the port,
// its tag is matched in the slot table (C2), and the matching row is encoded and
// its predecessor read (C3). In C4 one cycle decides whether it bypasses or waits
// and whether the release candidate goes, and clears the pending bit of the slot
// that retires. C3 compares its predecessor with the slots retiring in that cycle
// and the one before, so a response to the same line one cycle behind already
// sees its predecessor gone.
module rob_depcheck
  import rob_pkg::*;
#(
  parameter int SLOTS = 256
) (
  input  logic                  clk,
  input  logic                  reset,

  // link response port
  input  logic                  lnk_valid,
  input  logic [TAG_W-1:0]      lnk_tag,
  input  logic [STATUS_W-1:0]   lnk_status,
  input  logic [DATA_W-1:0]     lnk_data,
  input  logic [6:0]            owed,
  input  logic                  credit_new,

  // tag lookup and predecessor read in the slot table
  output logic                  arrival_valid,
  output logic [TAG_W-1:0]      arrival_tag,
  input  logic [SLOTS-1:0]      arrival_match,
  output logic [SLOTS-1:0]      read_match,
  input  logic [SLOT_W-1:0]     read_pred,
  input  logic                  read_pred_live,
  input  logic                  read_linked,
  output logic                  retire_valid,
  output logic [SLOT_W-1:0]     retire_slot,

  // pending vector
  input  logic                  alloc_write,
  input  logic [SLOT_W-1:0]     alloc_slot,
  output logic [SLOTS-1:0]      pending,

  // release candidate
  input  logic                  cand_valid,
  input  logic [SLOT_W-1:0]     cand_slot,
  input  logic [15:0]           cand_high,
  input  logic [15:0]           cand_low,
  input  logic [TAG_W-1:0]      cand_tag,
  input  logic [STATUS_W-1:0]   cand_status,
  input  logic                  room,
  output logic                  grant,
  output logic                  pipeline_full,

  // C4 results for the release engine
  output logic                  c4_valid,
  output logic                  c4_wait,
  output logic                  c4_retire,
  output logic [SLOT_W-1:0]     c4_slot,
  output logic [SLOT_W-1:0]     c4_pred,
  output logic                  c4_linked,
  output logic [31:0]           c4_record,

  // buffer and link memory writes
  output logic                  buffer_write,
  output logic [SLOT_W-1:0]     buffer_write_slot,
  output logic [DATA_W-1:0]     buffer_write_data,
  output logic                  link_write,
  output logic [SLOT_W-1:0]     link_write_slot,

  // C5 towards the FIFO write
  output logic                  c5_valid,
  output logic                  c5_release,
  output logic [1:0]            c5_bank,
  output logic [TAG_W-1:0]      c5_tag,
  output logic [STATUS_W-1:0]   c5_status,
  output logic [DATA_W-1:0]     c5_data,

  // counter events
  output logic                  event_credit_error,
  output logic                  event_bypassed,
  output logic                  event_buffered,
  output logic                  event_released,
  output logic                  event_bank_stall
);

  logic                  c2_valid;
  logic [TAG_W-1:0]      c2_tag;
  logic [STATUS_W-1:0]   c2_status;
  logic [DATA_W-1:0]     c2_data;

  logic                  c3_valid;
  logic [SLOTS-1:0]      c3_match;
  logic                  c3_hit;
  logic [SLOT_W-1:0]     c3_slot;
  logic [TAG_W-1:0]      c3_tag;
  logic [STATUS_W-1:0]   c3_status;
  logic [DATA_W-1:0]     c3_data;

  logic                  c4_hit;
  logic                  c4_pred_pending;
  logic [TAG_W-1:0]      c4_tag;
  logic [STATUS_W-1:0]   c4_status;
  logic [DATA_W-1:0]     c4_data;

  logic [SLOTS-1:0]      pending_q;
  logic                  retire_valid_q;
  logic [SLOT_W-1:0]     retire_slot_q;
  logic                  link_valid_q;
  logic [SLOT_W-1:0]     link_slot_q;
  logic                  c4_linked_q;

  logic                  credit_held;
  logic                  accept;
  logic                  retired_now;
  logic                  retired_last;
  logic                  bypass;
  logic                  same_bank;
  logic [SLOTS-1:0]      retire_clear;
  logic [SLOTS-1:0]      grant_clear;
  logic [SLOTS-1:0]      alloc_set;

  function automatic logic [SLOT_W-1:0] encode(input logic [SLOTS-1:0] onehot);
    logic [SLOT_W-1:0] index;
    index = '0;
    for (int i = 0; i < SLOTS; i++) begin
      index = index | (SLOT_W'(i) & {SLOT_W{onehot[i]}});
    end
    return index;
  endfunction

  function automatic logic [SLOTS-1:0] decode(input logic [SLOT_W-1:0] slot);
    logic [SLOTS-1:0] onehot;
    for (int i = 0; i < SLOTS; i++) begin
      onehot[i] = slot == SLOT_W'(i);
    end
    return onehot;
  endfunction

  // C2 port register
  always_ff @(posedge clk) begin
    if (reset) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= lnk_valid;
    end
  end

  // The port register loads in every cycle, so no enable sits on the pin paths.
  always_ff @(posedge clk) begin
    c2_tag <= lnk_tag;
    c2_status <= lnk_status;
    c2_data <= lnk_data;
  end

  // C2 credit check and tag match. The owed count still holds the responses
  // in C3 and C4, so the link's own count is owed less those two. It also
  // holds the credit returned at the edge that sampled C2, which the link
  // could not yet see, so that credit pays only for a later response.
  assign credit_held = owed > (7'(c3_valid) + 7'(c4_valid) + 7'(credit_new));
  assign accept = c2_valid && credit_held;
  assign arrival_valid = accept;
  assign arrival_tag = c2_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    c3_match <= accept ? arrival_match : '0;
  end

  always_ff @(posedge clk) begin
    if (c2_valid) begin
      c3_tag <= c2_tag;
      c3_status <= c2_status;
      c3_data <= c2_data;
    end
  end

  // C3 encode and predecessor read. The row's predecessor bit does not yet
  // show the retires decided in this cycle and the one before, so both are
  // compared here and C4 starts from a register.
  assign c3_hit = |c3_match;
  assign c3_slot = encode(c3_match);
  assign read_match = c3_match;
  assign retired_now = (c4_retire && read_pred == c4_slot) || (grant && read_pred == cand_slot);
  assign retired_last = retire_valid_q && read_pred == retire_slot_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      c4_valid <= 1'b0;
    end else begin
      c4_valid <= c3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (c3_valid) begin
      c4_hit <= c3_hit;
      c4_slot <= c3_slot;
      c4_pred <= read_pred;
      c4_pred_pending <= read_pred_live && !retired_now && !retired_last;
      c4_linked_q <= read_linked;
      c4_tag <= c3_tag;
      c4_status <= c3_status;
      c4_data <= c3_data;
    end
  end

  // C4 release decision
  assign c4_wait = c4_valid && c4_hit && c4_pred_pending;
  assign bypass = c4_valid && !c4_wait;
  assign c4_retire = bypass && c4_hit;
  assign same_bank = c4_slot[1:0] == cand_slot[1:0];
  assign grant = cand_valid && room && (!c4_valid || (c4_wait && !same_bank));

  // C2 to C4 full, no gap for a release within two cycles
  assign pipeline_full = bypass && c3_valid && c2_valid;

  // pending vector
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      grant_clear[i] = grant && cand_high[i / 16] && cand_low[i % 16];
    end
  end

  assign retire_clear = (c4_retire ? decode(c4_slot) : '0) | grant_clear;
  assign alloc_set = alloc_write ? decode(alloc_slot) : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= '0;
    end else begin
      pending_q <= (pending_q & ~retire_clear) | alloc_set;
    end
  end

  assign pending = pending_q;

  // retiring slot
  always_ff @(posedge clk) begin
    if (reset) begin
      retire_valid_q <= 1'b0;
      retire_slot_q <= '0;
    end else begin
      retire_valid_q <= c4_retire || grant;
      retire_slot_q <= c4_retire ? c4_slot : cand_slot;
    end
  end

  assign retire_valid = retire_valid_q;
  assign retire_slot = retire_slot_q;

  // Every ordered response in C4 is written into its own buffer row, whether it
  // waits or not, so that the bank enables come from registers and not from the
  // decision. A row written by a bypass is never read.
  assign buffer_write = c4_valid && c4_hit;
  assign buffer_write_slot = c4_slot;
  assign buffer_write_data = c4_data;

  // Link record into the predecessor's half-word. The linked bit read in C3
  // misses a link made by the response one cycle ahead.
  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid_q <= 1'b0;
      link_slot_q <= '0;
    end else begin
      link_valid_q <= c4_wait;
      link_slot_q <= c4_pred;
    end
  end

  assign c4_linked = c4_linked_q || (link_valid_q && link_slot_q == c4_slot);
  assign c4_record = {1'b1, c4_linked, 2'b00, c4_slot, c4_tag, c4_status};
  assign link_write = c4_wait;
  assign link_write_slot = c4_pred;

  // C5
  always_ff @(posedge clk) begin
    if (reset) begin
      c5_valid <= 1'b0;
      c5_release <= 1'b0;
    end else begin
      c5_valid <= bypass || grant;
      c5_release <= grant;
    end
  end

  always_ff @(posedge clk) begin
    c5_bank <= cand_slot[1:0];
    c5_tag <= bypass ? c4_tag : cand_tag;
    c5_status <= bypass ? c4_status : cand_status;
  end

  always_ff @(posedge clk) begin
    if (c4_valid) begin
      c5_data <= c4_data;
    end
  end

  // counter events
  assign event_credit_error = c2_valid && !credit_held;
  assign event_bypassed = bypass;
  assign event_buffered = c4_wait;
  assign event_released = grant;
  assign event_bank_stall = cand_valid && room && c4_wait && same_bank;

  assert property (@(posedge clk) disable iff (reset) !(bypass && grant));
  assert property (@(posedge clk) disable iff (reset) grant |-> pending_q[cand_slot]);
  assert property (@(posedge clk) disable iff (reset) c4_retire |-> pending_q[c4_slot]);
  assert property (@(posedge clk) disable iff (reset) (alloc_set & pending_q) == '0);
  assert property (@(posedge clk) disable iff (reset) c4_wait |-> pending_q[c4_pred]);

endmodule
