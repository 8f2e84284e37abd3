// Four-state reset test of rob_top: every register starts unknown, and no control output may be
// unknown once the resets have been released; +powerup adds the power-up sequence and counter reads
`timescale 1ns/1ps

module xprop_tb;

  localparam real LCLK_PERIOD = 0.640;
  localparam real NCLK_PERIOD = 0.625;
  localparam real RCLK_PERIOD = 5.0;
  // Resets stay low for 8 rclk cycles, twice the minimum of the interface description, and
  // the run goes on for 60 rclk cycles after, past the 40 that the register copies take.
  localparam real RESET_TIME = 8 * RCLK_PERIOD;
  localparam real RUN_TIME = 60 * RCLK_PERIOD;

  // Power-up: rrst_n and nrst_n stay low for 12 rclk cycles, and lrst_n for only its minimum of
  // 4 lclk cycles inside them. lrst_n falls 0.2 ns after an rclk edge, clear of the lclk edges,
  // so that the lclk reset with its flush can end before the next rclk edge.
  localparam real POWERUP_RESET_TIME = 12 * RCLK_PERIOD;
  localparam int LINK_RESET_EDGE = 4;
  localparam real LINK_RESET_DELAY = 0.2;
  localparam real LINK_RESET_TIME = 4 * LCLK_PERIOD;
  localparam real RING_INPUT_DELAY = 1.0;
  localparam logic [7:0] SLOTS_IN_USE = 8'h18;
  localparam int READ_GAP = 8;

  logic lclk = 0;
  logic nclk = 0;
  logic rclk = 0;
  logic lrst_n = 0;
  logic nrst_n = 0;
  logic rrst_n = 0;

  logic ring_in_valid = 0;
  logic ring_in_write = 0;
  logic ring_in_done = 0;
  logic [3:0] ring_in_hop = '0;
  logic [7:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;

  always #(LCLK_PERIOD / 2) lclk = ~lclk;
  always #(NCLK_PERIOD / 2) nclk = ~nclk;
  always #(RCLK_PERIOD / 2) rclk = ~rclk;

  wire lnk_rsp_credit;
  wire noc_desc_ready;
  wire noc_rsp_valid;
  wire [15:0] noc_rsp_tag;
  wire [3:0] noc_rsp_status;
  wire [511:0] noc_rsp_data;
  wire ring_out_valid;
  wire ring_out_write;
  wire ring_out_done;
  wire [3:0] ring_out_hop;
  wire [7:0] ring_out_addr;
  wire [31:0] ring_out_data;
  wire [15:0] scan_out;

  // idle neighbours: nothing offered, every response taken, the ring idle but for the reads
  rob_top dut (
    .lclk(lclk),
    .nclk(nclk),
    .rclk(rclk),
    .tclk(1'b0),
    .lrst_n(lrst_n),
    .nrst_n(nrst_n),
    .rrst_n(rrst_n),
    .lnk_rsp_valid(1'b0),
    .lnk_rsp_tag(16'h0),
    .lnk_rsp_status(4'h0),
    .lnk_rsp_data(512'h0),
    .lnk_rsp_credit(lnk_rsp_credit),
    .noc_desc_valid(1'b0),
    .noc_desc_tag(16'h0),
    .noc_desc_class(4'h0),
    .noc_desc_hash(24'h0),
    .noc_desc_ready(noc_desc_ready),
    .noc_rsp_valid(noc_rsp_valid),
    .noc_rsp_tag(noc_rsp_tag),
    .noc_rsp_status(noc_rsp_status),
    .noc_rsp_data(noc_rsp_data),
    .noc_rsp_ready(1'b1),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_done(ring_in_done),
    .ring_in_hop(ring_in_hop),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_done(ring_out_done),
    .ring_out_hop(ring_out_hop),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  localparam int OUTPUTS = 7;
  string names [OUTPUTS] = '{"lnk_rsp_credit", "noc_desc_ready", "noc_rsp_valid", "ring_out_valid",
                             "ring_out_done", "ring_out_write", "scan_out"};
  int samples [OUTPUTS] = '{default: 0};
  int unknown [OUTPUTS] = '{default: 0};
  bit released = 0;

  task automatic sample(int index, logic [15:0] value);
    if (!released)
      return;
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        $display("xprop: %s first unknown at %0.3f ns, %0d bits", names[index], $realtime, $countbits(value, 1'bx, 1'bz));
      unknown[index]++;
    end
  endtask

  // each output sampled at the rising edges of its own clock
  always @(posedge lclk) begin
    sample(0, lnk_rsp_credit);
    sample(6, scan_out);
  end
  always @(posedge nclk) begin
    sample(1, noc_desc_ready);
    sample(2, noc_rsp_valid);
  end
  always @(posedge rclk) begin
    sample(3, ring_out_valid);
    sample(4, ring_out_done);
    sample(5, ring_out_write);
  end

  // Register read from the ring, performed here at the next rclk edge
  task automatic read_register(string name, logic [7:0] address);
    bit reply;
    realtime performed;
    #(RING_INPUT_DELAY);
    ring_in_valid = 1;
    ring_in_addr = address;
    @(posedge rclk);
    performed = $realtime;
    #(RING_INPUT_DELAY);
    ring_in_valid = 0;
    ring_in_addr = '0;
    @(negedge rclk);
    reply = ring_out_valid === 1 && ring_out_done === 1 && ring_out_write === 0 && ring_out_hop === 0
            && ring_out_addr === address;
    $display("xprop read %s at %0.3f ns: reply %0d, data %h", name, performed, reply, ring_out_data);
  endtask

  // Power-up reads
  // The node performs the first read in the second rclk cycle after rrst_n rises, the first
  // cycle that it performs at all.
  initial begin
    if ($test$plusargs("powerup")) begin
      @(posedge rrst_n);
      repeat (2) @(posedge rclk);
      read_register("SLOTS_IN_USE", SLOTS_IN_USE);
      repeat (READ_GAP) @(posedge rclk);
      read_register("SLOTS_IN_USE", SLOTS_IN_USE);
    end
  end

  initial begin
    int total;
    if ($test$plusargs("powerup")) begin
      lrst_n = 1;
      fork
        begin
          repeat (LINK_RESET_EDGE) @(posedge rclk);
          #(LINK_RESET_DELAY);
          lrst_n = 0;
          #(LINK_RESET_TIME);
          lrst_n = 1;
        end
      join_none
      #(POWERUP_RESET_TIME);
    end else
      #(RESET_TIME);
    lrst_n = 1;
    nrst_n = 1;
    rrst_n = 1;
    released = 1;
    #(RUN_TIME);
    total = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("xprop output %s: %0d samples, %0d unknown", names[index], samples[index], unknown[index]);
      total += unknown[index];
    end
    $display("xprop done: %0d outputs, %0.1f ns after the release, %0d unknown samples", OUTPUTS, RUN_TIME, total);
    $finish;
  end

endmodule
