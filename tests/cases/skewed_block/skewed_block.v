// Small placed block for the bad cases of the timing, SLVT and floorplan checks. Its lclk capture
// flop hangs eight clock buffers behind the launch flop, three hold buffers (hold0 to hold2) sit
// in the data path, every cell is SLVT, and the 24 x 12 um die is 2:1 and nearly empty.
module skewed_block (lclk, nclk, rclk, scan_en, d_in, q_out);
  input lclk;
  input nclk;
  input rclk;
  input scan_en;
  input d_in;
  output q_out;
  wire hold_net0;
  wire hold_net1;
  wire hold_net2;
  wire launch_qn;
  wire lclk_late0;
  wire lclk_late1;
  wire lclk_late2;
  wire lclk_late3;
  wire lclk_late4;
  wire lclk_late5;
  wire lclk_late6;
  wire lclk_late7;
  wire noc_qn;
  wire ring_qn;

  SDFHx1_ASAP7_75t_SL launch (.CLK(lclk), .D(d_in), .SI(d_in), .SE(scan_en), .QN(launch_qn));
  BUFx2_ASAP7_75t_SL hold0 (.A(launch_qn), .Y(hold_net0));
  BUFx2_ASAP7_75t_SL hold1 (.A(hold_net0), .Y(hold_net1));
  BUFx2_ASAP7_75t_SL hold2 (.A(hold_net1), .Y(hold_net2));
  BUFx2_ASAP7_75t_SL clock_buffer0 (.A(lclk), .Y(lclk_late0));
  BUFx2_ASAP7_75t_SL clock_buffer1 (.A(lclk_late0), .Y(lclk_late1));
  BUFx2_ASAP7_75t_SL clock_buffer2 (.A(lclk_late1), .Y(lclk_late2));
  BUFx2_ASAP7_75t_SL clock_buffer3 (.A(lclk_late2), .Y(lclk_late3));
  BUFx2_ASAP7_75t_SL clock_buffer4 (.A(lclk_late3), .Y(lclk_late4));
  BUFx2_ASAP7_75t_SL clock_buffer5 (.A(lclk_late4), .Y(lclk_late5));
  BUFx2_ASAP7_75t_SL clock_buffer6 (.A(lclk_late5), .Y(lclk_late6));
  BUFx2_ASAP7_75t_SL clock_buffer7 (.A(lclk_late6), .Y(lclk_late7));
  SDFHx1_ASAP7_75t_SL capture (.SE(scan_en), .SI(launch_qn), .D(hold_net2), .CLK(lclk_late7), .QN(q_out));
  SDFHx1_ASAP7_75t_SL noc_flop (.D(d_in), .SI(d_in), .SE(scan_en), .CLK(nclk), .QN(noc_qn));
  SDFHx1_ASAP7_75t_SL ring_flop (.D(d_in), .SI(d_in), .SE(scan_en), .CLK(rclk), .QN(ring_qn));
endmodule
