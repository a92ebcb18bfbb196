module tie_pair(clk, a, y);
  input clk;
  input a;
  output y;
  wire low;
  wire high;
  wire d;
  wire q;
  TIELOx1_ASAP7_75t_L \u_rev.u_tie_low_0  (.L(low));
  TIEHIx1_ASAP7_75t_L \u_rev.u_tie_high_0  (.H(high));
  AND2x2_ASAP7_75t_R u_and (.A(a), .B(high), .Y(d));
  DFFHQNx1_ASAP7_75t_L \y_q$_DFF_P_  (.CLK(clk), .D(d), .QN(q));
  INVx1_ASAP7_75t_R u_out (.A(q), .Y(y));
endmodule
