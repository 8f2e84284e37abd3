// A netlist of one packed array, a.q, of two rows of two bits, for the bad cases of
// scripts/register_rows.py (make register-rows-bad)
module top (clk, d);
  input clk;
  input [3:0] d;
  wire \a.q[0] ;
  DFFHQNx1_ASAP7_75t_R \a.q[0]$_DFF_P_ (.CLK(clk), .D(d[0]), .QN(\a.q[0] ));
  DFFHQNx1_ASAP7_75t_R \a.q[1]$_DFF_P_ (.CLK(clk), .D(d[1]));
  DFFHQNx1_ASAP7_75t_R \a.q[2]$_DFF_P_ (.CLK(clk), .D(d[2]));
  DFFHQNx1_ASAP7_75t_R \a.q[3]$_DFF_P_ (.CLK(clk), .D(d[3]));
endmodule
