module saltpan_ltj (clk);
  input clk;
  wire spare_x00_y00_tie_lo;
  wire spare_x01_y00_tie_lo;

  INVx1_ASAP7_75t_R spare_x00_y00_inv0 (.A(spare_x00_y00_tie_lo));
  NAND2x1_ASAP7_75t_R spare_x00_y00_nand2 (.A(spare_x00_y00_tie_lo), .B(spare_x00_y00_tie_lo));
  TIELOx1_ASAP7_75t_L spare_x00_y00_tie (.L(spare_x00_y00_tie_lo));
  INVx1_ASAP7_75t_R spare_x01_y00_inv0 (.A(spare_x01_y00_tie_lo));
endmodule
