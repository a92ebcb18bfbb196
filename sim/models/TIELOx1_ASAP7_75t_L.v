// Behavioural model of the kit's tie-low cell, for simulations outside sign-off.
module TIELOx1_ASAP7_75t_L (
  output L
);

  assign L = 1'b0;

endmodule
