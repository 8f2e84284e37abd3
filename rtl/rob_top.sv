// Tongatapu-ROB top level
//
// Each functional clock passes a root mux that selects tclk in scan mode.
// The lclk datapath core takes descriptors from the nclk crossing and writes
// the two-clock response FIFO, which the nclk output queue drains to the
// NoC. The ring node holds the registers in rclk and copies them into lclk
// and nclk, and a snapshot brings the lclk counters back.
module rob_top
  import rob_pkg::*;
#(
  parameter int SLOTS = 188
) (
  input  logic                    lclk,
  input  logic                    nclk,
  input  logic                    rclk,
  input  logic                    tclk,
  input  logic                    lrst_n,
  input  logic                    nrst_n,
  input  logic                    rrst_n,

  // Response in, lclk
  input  logic                    lnk_rsp_valid,
  input  logic [TAG_W-1:0]        lnk_rsp_tag,
  input  logic [STATUS_W-1:0]     lnk_rsp_status,
  input  logic [DATA_W-1:0]       lnk_rsp_data,
  output logic                    lnk_rsp_credit,

  // Descriptors, nclk
  input  logic                    noc_desc_valid,
  input  logic [TAG_W-1:0]        noc_desc_tag,
  input  logic [CLASS_W-1:0]      noc_desc_class,
  input  logic [HASH_W-1:0]       noc_desc_hash,
  output logic                    noc_desc_ready,

  // Response out, nclk
  output logic                    noc_rsp_valid,
  output logic [TAG_W-1:0]        noc_rsp_tag,
  output logic [STATUS_W-1:0]     noc_rsp_status,
  output logic [DATA_W-1:0]       noc_rsp_data,
  input  logic                    noc_rsp_ready,

  // Register ring, rclk
  input  logic                    ring_in_valid,
  input  logic                    ring_in_write,
  input  logic                    ring_in_done,
  input  logic [RING_HOP_W-1:0]   ring_in_hop,
  input  logic [RING_ADDR_W-1:0]  ring_in_addr,
  input  logic [RING_DATA_W-1:0]  ring_in_data,
  output logic                    ring_out_valid,
  output logic                    ring_out_write,
  output logic                    ring_out_done,
  output logic [RING_HOP_W-1:0]   ring_out_hop,
  output logic [RING_ADDR_W-1:0]  ring_out_addr,
  output logic [RING_DATA_W-1:0]  ring_out_data,

  // Test
  input  logic                    scan_mode,
  input  logic                    scan_en,
  input  logic [15:0]             scan_in,
  output logic [15:0]             scan_out
);

  // Clock roots
  logic lclk_root;
  logic nclk_root;
  logic rclk_root;

  // Resets
  logic link_reset;
  logic lclk_reset;
  logic lclk_flush;
  logic nclk_in_reset;
  logic nclk_reset;
  logic nclk_flush;
  logic rclk_reset;
  logic counter_clear;
  logic nclk_port_enable;

  // Registers and copies
  logic [CLASSES-1:0]         class_map_ring;
  logic [CREDIT_W-1:0]        credit_limit_ring;
  logic [CLASSES-1:0]         class_map;
  logic                       class_map_valid;
  logic [CREDIT_W-1:0]        credit_limit;
  logic                       credit_limit_valid;
  logic [COUNTERS*32-1:0]     counters;
  logic [COUNTERS*32-1:0]     counters_ring;

  // Datapath
  logic                       core_credit;
  logic                       intake_ready;
  logic                       desc_valid;
  logic                       desc_pop;
  logic [TAG_W-1:0]           desc_tag;
  logic                       desc_ordered;
  logic [HASH_W-1:0]          desc_hash;
  logic [1:0]                 resv_return;
  logic                       fifo_push;
  logic [RSP_W-1:0]           fifo_data;
  logic [FIFO_PTR_W:0]        fifo_used;
  logic                       fifo_not_empty;
  logic                       fifo_read;
  logic [RSP_W-1:0]           fifo_read_data;
  logic                       head_valid;

  rob_clock_mux u_lclk_mux (
    .functional_clk (lclk),
    .test_clk       (tclk),
    .select         (scan_mode),
    .clk            (lclk_root)
  );

  rob_clock_mux u_nclk_mux (
    .functional_clk (nclk),
    .test_clk       (tclk),
    .select         (scan_mode),
    .clk            (nclk_root)
  );

  rob_clock_mux u_rclk_mux (
    .functional_clk (rclk),
    .test_clk       (tclk),
    .select         (scan_mode),
    .clk            (rclk_root)
  );

  rob_reset_ctrl u_reset_ctrl (
    .lclk            (lclk_root),
    .nclk            (nclk_root),
    .rclk            (rclk_root),
    .lrst_n          (lrst_n),
    .nrst_n          (nrst_n),
    .rrst_n          (rrst_n),
    .link_reset      (link_reset),
    .lclk_reset      (lclk_reset),
    .lclk_flush      (lclk_flush),
    .nclk_in_reset   (nclk_in_reset),
    .nclk_reset      (nclk_reset),
    .nclk_flush      (nclk_flush),
    .rclk_reset      (rclk_reset),
    .counter_clear   (counter_clear)
  );

  // Port handshakes
  // The reset synchronizer outputs are asserted at once, so these drop as
  // soon as the neighbour sharing the reset is in reset itself.
  assign lnk_rsp_credit = core_credit && !link_reset;
  assign nclk_port_enable = !nclk_reset && !nclk_flush;
  assign noc_desc_ready = intake_ready && nclk_port_enable;
  assign noc_rsp_valid = head_valid && nclk_port_enable;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Register ring
  rob_ring_node u_ring_node (
    .clk            (rclk_root),
    .reset          (rclk_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_done   (ring_in_done),
    .ring_in_hop    (ring_in_hop),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_done  (ring_out_done),
    .ring_out_hop   (ring_out_hop),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .class_map      (class_map_ring),
    .credit_limit   (credit_limit_ring),
    .counters       (counters_ring)
  );

  rob_cfg_copy #(.WIDTH(CLASSES)) u_class_map_copy (
    .source_clk   (rclk_root),
    .source_reset (rclk_reset),
    .source_data  (class_map_ring),
    .target_clk   (nclk_root),
    .target_reset (nclk_reset),
    .target_data  (class_map),
    .target_valid (class_map_valid)
  );

  rob_cfg_copy #(.WIDTH(CREDIT_W)) u_credit_limit_copy (
    .source_clk   (rclk_root),
    .source_reset (rclk_reset),
    .source_data  (credit_limit_ring),
    .target_clk   (lclk_root),
    .target_reset (lclk_reset),
    .target_data  (credit_limit),
    .target_valid (credit_limit_valid)
  );

  rob_snapshot #(.WIDTH(COUNTERS * 32)) u_counter_snapshot (
    .source_clk   (lclk_root),
    .source_data  (counters),
    .scan_en      (scan_en),
    .target_clk   (rclk_root),
    .target_reset (rclk_reset),
    .target_clear (counter_clear),
    .target_data  (counters_ring)
  );

  // Descriptors
  rob_desc_cross #(.SLOTS(SLOTS)) u_desc_cross (
    .nclk            (nclk_root),
    .nclk_reset      (nclk_reset),
    .nclk_flush      (nclk_flush),
    .class_map       (class_map),
    .class_map_valid (class_map_valid),
    .offer           (noc_desc_valid),
    .accept          (noc_desc_valid && noc_desc_ready),
    .noc_tag         (noc_desc_tag),
    .noc_class       (noc_desc_class),
    .noc_hash        (noc_desc_hash),
    .intake_ready    (intake_ready),
    .lclk            (lclk_root),
    .lclk_reset      (lclk_reset),
    .lclk_flush      (lclk_flush),
    .desc_valid      (desc_valid),
    .desc_pop        (desc_pop),
    .desc_tag        (desc_tag),
    .desc_ordered    (desc_ordered),
    .desc_hash       (desc_hash),
    .resv_return     (resv_return)
  );

  // Datapath core
  rob_core #(.SLOTS(SLOTS)) u_core (
    .clk                (lclk_root),
    .reset              (lclk_reset),
    .scan_en            (scan_en),
    .lnk_valid          (lnk_rsp_valid),
    .lnk_tag            (lnk_rsp_tag),
    .lnk_status         (lnk_rsp_status),
    .lnk_data           (lnk_rsp_data),
    .credit             (core_credit),
    .desc_valid         (desc_valid),
    .desc_pop           (desc_pop),
    .desc_tag           (desc_tag),
    .desc_ordered       (desc_ordered),
    .desc_hash          (desc_hash),
    .resv_return        (resv_return),
    .fifo_push          (fifo_push),
    .fifo_data          (fifo_data),
    .fifo_used          (fifo_used),
    .credit_limit       (credit_limit),
    .credit_limit_valid (credit_limit_valid),
    .nclk_in_reset      (nclk_in_reset),
    .counters           (counters)
  );

  // Responses
  rob_rsp_fifo u_rsp_fifo (
    .scan_en    (scan_en),
    .lclk       (lclk_root),
    .lclk_reset (lclk_reset),
    .lclk_flush (lclk_flush),
    .push       (fifo_push),
    .push_data  (fifo_data),
    .used       (fifo_used),
    .nclk       (nclk_root),
    .nclk_flush (nclk_flush),
    .not_empty  (fifo_not_empty),
    .read       (fifo_read),
    .read_data  (fifo_read_data)
  );

  rob_out_queue u_out_queue (
    .clk            (nclk_root),
    .flush          (nclk_flush),
    .port_enable    (nclk_port_enable),
    .fifo_not_empty (fifo_not_empty),
    .fifo_read      (fifo_read),
    .fifo_data      (fifo_read_data),
    .head_valid     (head_valid),
    .head_tag       (noc_rsp_tag),
    .head_status    (noc_rsp_status),
    .head_data      (noc_rsp_data),
    .head_ready     (noc_rsp_ready)
  );

endmodule
