module ltj_engine (clk);
  input clk;
  wire spare_x00_y00_tie_lo;

  SDFHx1_ASAP7_75t_L spare_x00_y00_flop (.CLK(spare_x00_y00_tie_lo), .D(spare_x00_y00_tie_lo), .SE(spare_x00_y00_tie_lo), .SI(spare_x00_y00_tie_lo));
  TIELOx1_ASAP7_75t_L spare_x00_y00_tie (.L(spare_x00_y00_tie_lo));
  INVx1_ASAP7_75t_R spare_x00_y00_inv0 (.A(spare_x00_y00_tie_lo));
endmodule
