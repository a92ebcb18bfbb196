VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ltj_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 16 ;
  - root BUFx4f_ASAP7_75t_R + PLACED ( 9018 5400 ) N ;
  - first_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 7992 5940 ) N ;
  - second_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 7992 4860 ) N ;
  - spare_x1_y0_flop SDFHx1_ASAP7_75t_L + PLACED ( 5022 4860 ) N ;
  - spare_x0_y0_tie TIELOx1_ASAP7_75t_R + PLACED ( 1026 1080 ) N ;
  - spare_x0_y0_inv0 INVx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
  - spare_x0_y0_inv1 INVx1_ASAP7_75t_R + PLACED ( 1350 1080 ) N ;
  - spare_x0_y0_nand2 NAND2xp5_ASAP7_75t_R + PLACED ( 1512 1080 ) N ;
  - spare_x0_y0_nor2 NOR2xp33_ASAP7_75t_R + PLACED ( 1728 1080 ) N ;
  - spare_x0_y0_oai22 OAI22xp5_ASAP7_75t_R + PLACED ( 1944 1080 ) N ;
  - spare_x0_y0_xor2 XOR2xp5_ASAP7_75t_R + PLACED ( 2268 1080 ) N ;
  - spare_x0_y0_buf BUFx2_ASAP7_75t_R + PLACED ( 2754 1080 ) N ;
  - spare_x0_y0_hold HB1xp67_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
  - spare_x0_y0_flop SDFHx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
  - idle_tie TIELOx1_ASAP7_75t_R + PLACED ( 1026 2160 ) N ;
  - idle_flop SDFHx1_ASAP7_75t_L + PLACED ( 1188 2160 ) N ;
END COMPONENTS
PINS 4 ;
  - clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 10800 5400 ) N ;
  - d + NET d + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 10800 7000 ) N ;
  - q_first + NET q_first + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 10800 8000 ) N ;
  - q_second + NET q_second + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 10800 9000 ) N ;
END PINS
NETS 7 ;
  - clk ( PIN clk ) ( root A ) + USE CLOCK ;
  - d ( PIN d ) ( first_flop D ) ( second_flop D ) ( spare_x1_y0_flop D ) ;
  - q_first ( PIN q_first ) ( first_flop QN ) ;
  - q_second ( PIN q_second ) ( second_flop QN ) ;
  - leaf_clk ( root Y ) ( first_flop CLK ) ( second_flop CLK ) ( spare_x1_y0_flop CLK ) + USE CLOCK ;
  - spare_x0_y0_low ( spare_x0_y0_tie L ) ( spare_x0_y0_inv0 A ) ( spare_x0_y0_inv1 A ) ( spare_x0_y0_nand2 A ) ( spare_x0_y0_nand2 B ) ( spare_x0_y0_nor2 A ) ( spare_x0_y0_nor2 B ) ( spare_x0_y0_oai22 A1 ) ( spare_x0_y0_oai22 A2 ) ( spare_x0_y0_oai22 B1 ) ( spare_x0_y0_oai22 B2 ) ( spare_x0_y0_xor2 A ) ( spare_x0_y0_xor2 B ) ( spare_x0_y0_buf A ) ( spare_x0_y0_hold A ) ( spare_x0_y0_flop CLK ) ( spare_x0_y0_flop D ) ( spare_x0_y0_flop SE ) ( spare_x0_y0_flop SI ) ;
  - idle_low ( idle_tie L ) ( idle_flop CLK ) ( idle_flop D ) ( idle_flop SE ) ( idle_flop SI ) ;
END NETS
END DESIGN
