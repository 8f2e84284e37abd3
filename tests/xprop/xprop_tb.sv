// Four-state reset test of rob_top: every register starts unknown, and no control output may be
// unknown once the resets have been released
`timescale 1ns/1ps

module xprop_tb;

  localparam real LCLK_PERIOD = 0.640;
  localparam real NCLK_PERIOD = 0.625;
  localparam real RCLK_PERIOD = 5.0;
  // Resets stay low for 8 rclk cycles, twice the minimum of the interface description, and
  // the run goes on for 60 rclk cycles after, past the 40 that the register copies take.
  localparam real RESET_TIME = 8 * RCLK_PERIOD;
  localparam real RUN_TIME = 60 * RCLK_PERIOD;

  logic lclk = 0;
  logic nclk = 0;
  logic rclk = 0;
  logic resets_n = 0;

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

  // idle neighbours: nothing offered, every response taken
  rob_top dut (
    .lclk(lclk),
    .nclk(nclk),
    .rclk(rclk),
    .tclk(1'b0),
    .lrst_n(resets_n),
    .nrst_n(resets_n),
    .rrst_n(resets_n),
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
    .ring_in_valid(1'b0),
    .ring_in_write(1'b0),
    .ring_in_done(1'b0),
    .ring_in_hop(4'h0),
    .ring_in_addr(8'h0),
    .ring_in_data(32'h0),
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

  initial begin
    int total;
    #(RESET_TIME);
    resets_n = 1;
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
