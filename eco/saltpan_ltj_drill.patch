Drill of the metal-only ECO, top: metal revision 1.

Bit 0 of the metal revision in REVISION moves from the TIELO of its kept
pair to the TIEHI, so REVISION reads metal revision 1 after the partition's
drill. In the layout only that bit's net changes: it leaves the TIELO's
output for the TIEHI's, in the same round as the partition's change.

--- a/rtl/top/ltj_metal_revision.sv
+++ b/rtl/top/ltj_metal_revision.sv
@@ -30,7 +30,7 @@
   (* keep *) TIEHIx1_ASAP7_75t_L u_tie_high_7 (.H(tie_high[7]));
   (* keep *) TIELOx1_ASAP7_75t_L u_tie_low_7 (.L(tie_low[7]));
 
-  // Metal revision 0: every bit on its TIELO
-  assign metal_revision = tie_low;
+  // Metal revision 1: bit 0 on its TIEHI, the others on their TIELO
+  assign metal_revision = {tie_low[7:1], tie_high[0]};
 
 endmodule
