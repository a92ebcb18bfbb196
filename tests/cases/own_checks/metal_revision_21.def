VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metal_revision_21 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 2700 ) ;
COMPONENTS 24 ;
  - u_csr.u_metal_revision/u_tie_high_0 TIEHIx1_ASAP7_75t_L + FIXED ( 1080 270 ) N ;
  - u_csr.u_metal_revision/u_tie_low_0 TIELOx1_ASAP7_75t_L + FIXED ( 1242 270 ) N ;
  - u_csr.read_mux_0 BUFx2_ASAP7_75t_R + PLACED ( 3024 270 ) N ;
  - u_csr.u_metal_revision/u_tie_high_1 TIEHIx1_ASAP7_75t_L + FIXED ( 1080 540 ) N ;
  - u_csr.u_metal_revision/u_tie_low_1 TIELOx1_ASAP7_75t_L + FIXED ( 1242 540 ) N ;
  - u_csr.read_mux_1 BUFx2_ASAP7_75t_R + PLACED ( 3024 540 ) N ;
  - u_csr.u_metal_revision/u_tie_high_2 TIEHIx1_ASAP7_75t_L + FIXED ( 1080 810 ) N ;
  - u_csr.u_metal_revision/u_tie_low_2 TIELOx1_ASAP7_75t_L + FIXED ( 1242 810 ) N ;
  - u_csr.read_mux_2 BUFx2_ASAP7_75t_R + PLACED ( 3024 810 ) N ;
  - u_csr.u_metal_revision/u_tie_high_3 TIEHIx1_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
  - u_csr.u_metal_revision/u_tie_low_3 TIELOx1_ASAP7_75t_L + FIXED ( 1242 1080 ) N ;
  - u_csr.read_mux_3 BUFx2_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
  - u_csr.u_metal_revision/u_tie_high_4 TIEHIx1_ASAP7_75t_L + FIXED ( 1080 1350 ) N ;
  - u_csr.u_metal_revision/u_tie_low_4 TIELOx1_ASAP7_75t_L + FIXED ( 1242 1350 ) N ;
  - u_csr.read_mux_4 BUFx2_ASAP7_75t_R + PLACED ( 3024 1350 ) N ;
  - u_csr.u_metal_revision/u_tie_high_5 TIEHIx1_ASAP7_75t_L + FIXED ( 1080 1620 ) N ;
  - u_csr.u_metal_revision/u_tie_low_5 TIELOx1_ASAP7_75t_L + FIXED ( 1242 1620 ) N ;
  - u_csr.read_mux_5 BUFx2_ASAP7_75t_R + PLACED ( 3024 1620 ) N ;
  - u_csr.u_metal_revision/u_tie_high_6 TIEHIx1_ASAP7_75t_L + FIXED ( 1080 1890 ) N ;
  - u_csr.u_metal_revision/u_tie_low_6 TIELOx1_ASAP7_75t_L + FIXED ( 1242 1890 ) N ;
  - u_csr.read_mux_6 BUFx2_ASAP7_75t_R + PLACED ( 3024 1890 ) N ;
  - u_csr.u_metal_revision/u_tie_high_7 TIEHIx1_ASAP7_75t_L + FIXED ( 1080 2160 ) N ;
  - u_csr.u_metal_revision/u_tie_low_7 TIELOx1_ASAP7_75t_L + FIXED ( 1242 2160 ) N ;
  - u_csr.read_mux_7 BUFx2_ASAP7_75t_R + PLACED ( 3024 2160 ) N ;
END COMPONENTS
NETS 12 ;
  - u_csr.metal_revision[0] ( u_csr.u_metal_revision/u_tie_high_0 H ) ( u_csr.read_mux_0 A ) ;
  - u_csr.metal_revision[1] ( u_csr.u_metal_revision/u_tie_low_1 L ) ( u_csr.read_mux_1 A ) ;
  - u_csr.u_metal_revision/tie_high[1] ( u_csr.u_metal_revision/u_tie_high_1 H ) ;
  - u_csr.metal_revision[2] ( u_csr.u_metal_revision/u_tie_low_2 L ) ( u_csr.read_mux_2 A ) ;
  - u_csr.metal_revision[3] ( u_csr.u_metal_revision/u_tie_low_3 L ) ( u_csr.read_mux_3 A ) ;
  - u_csr.u_metal_revision/tie_high[3] ( u_csr.u_metal_revision/u_tie_high_3 H ) ;
  - u_csr.metal_revision[4] ( u_csr.u_metal_revision/u_tie_low_4 L ) ( u_csr.read_mux_4 A ) ;
  - u_csr.metal_revision[5] ( u_csr.u_metal_revision/u_tie_high_5 H ) ( u_csr.read_mux_5 A ) ;
  - u_csr.u_metal_revision/tie_low[5] ( u_csr.u_metal_revision/u_tie_low_5 L ) ;
  - u_csr.metal_revision[6] ( u_csr.u_metal_revision/u_tie_low_6 L ) ( u_csr.read_mux_6 A ) ;
  - u_csr.metal_revision[7] ( u_csr.u_metal_revision/u_tie_low_7 L ) ( u_csr.read_mux_7 A ) ;
  - u_csr.u_metal_revision/tie_high[7] ( u_csr.u_metal_revision/u_tie_high_7 H ) ;
END NETS
END DESIGN
