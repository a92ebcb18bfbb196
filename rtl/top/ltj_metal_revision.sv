// Metal revision number, each bit from a kept pair of tie cells.
(* keep_hierarchy *)
module ltj_metal_revision (
  output logic [7:0] metal_revision
);

  // Outputs of the open ties are left unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] tie_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0] tie_low;

  // TIE PAIRS
  // Both cells of every pair are kept and placed side by side, so that a change
  // of metal alone moves a bit's net to the other cell of its pair.
  (* keep *) TIEHIx1_ASAP7_75t_L u_tie_high_0 (.H(tie_high[0]));
  (* keep *) TIELOx1_ASAP7_75t_L u_tie_low_0 (.L(tie_low[0]));
  (* keep *) TIEHIx1_ASAP7_75t_L u_tie_high_1 (.H(tie_high[1]));
  (* keep *) TIELOx1_ASAP7_75t_L u_tie_low_1 (.L(tie_low[1]));
  (* keep *) TIEHIx1_ASAP7_75t_L u_tie_high_2 (.H(tie_high[2]));
  (* keep *) TIELOx1_ASAP7_75t_L u_tie_low_2 (.L(tie_low[2]));
  (* keep *) TIEHIx1_ASAP7_75t_L u_tie_high_3 (.H(tie_high[3]));
  (* keep *) TIELOx1_ASAP7_75t_L u_tie_low_3 (.L(tie_low[3]));
  (* keep *) TIEHIx1_ASAP7_75t_L u_tie_high_4 (.H(tie_high[4]));
  (* keep *) TIELOx1_ASAP7_75t_L u_tie_low_4 (.L(tie_low[4]));
  (* keep *) TIEHIx1_ASAP7_75t_L u_tie_high_5 (.H(tie_high[5]));
  (* keep *) TIELOx1_ASAP7_75t_L u_tie_low_5 (.L(tie_low[5]));
  (* keep *) TIEHIx1_ASAP7_75t_L u_tie_high_6 (.H(tie_high[6]));
  (* keep *) TIELOx1_ASAP7_75t_L u_tie_low_6 (.L(tie_low[6]));
  (* keep *) TIEHIx1_ASAP7_75t_L u_tie_high_7 (.H(tie_high[7]));
  (* keep *) TIELOx1_ASAP7_75t_L u_tie_low_7 (.L(tie_low[7]));

  // Metal revision 0: every bit on its TIELO
  assign metal_revision = tie_low;

endmodule
