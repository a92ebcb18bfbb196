module ltj_engine (clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire chain_link;
 wire spare_link;
 wire data_low;
 wire spare_x0_y0_low;
 wire idle_low;

 TIELOx1_ASAP7_75t_R data_tie (.L(data_low));
 SDFHx1_ASAP7_75t_L chain_first (.CLK(clk),
    .D(data_low),
    .QN(chain_link),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L spare_x1_y0_flop (.CLK(clk),
    .D(data_low),
    .QN(spare_link),
    .SE(scan_en),
    .SI(chain_link));
 SDFHx1_ASAP7_75t_L chain_second (.CLK(clk),
    .D(data_low),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(spare_link));
 TIELOx1_ASAP7_75t_R spare_x0_y0_tie (.L(spare_x0_y0_low));
 INVx1_ASAP7_75t_R spare_x0_y0_inv0 (.A(spare_x0_y0_low));
 INVx1_ASAP7_75t_R spare_x0_y0_inv1 (.A(spare_x0_y0_low));
 NAND2xp5_ASAP7_75t_R spare_x0_y0_nand2 (.A(spare_x0_y0_low),
    .B(spare_x0_y0_low));
 NOR2xp33_ASAP7_75t_R spare_x0_y0_nor2 (.A(spare_x0_y0_low),
    .B(spare_x0_y0_low));
 OAI22xp5_ASAP7_75t_R spare_x0_y0_oai22 (.A1(spare_x0_y0_low),
    .A2(spare_x0_y0_low),
    .B1(spare_x0_y0_low),
    .B2(spare_x0_y0_low));
 XOR2xp5_ASAP7_75t_R spare_x0_y0_xor2 (.A(spare_x0_y0_low),
    .B(spare_x0_y0_low));
 BUFx2_ASAP7_75t_R spare_x0_y0_buf (.A(spare_x0_y0_low));
 HB1xp67_ASAP7_75t_R spare_x0_y0_hold (.A(spare_x0_y0_low));
 SDFHx1_ASAP7_75t_L spare_x0_y0_flop (.CLK(spare_x0_y0_low),
    .D(spare_x0_y0_low),
    .SE(spare_x0_y0_low),
    .SI(spare_x0_y0_low));
 TIELOx1_ASAP7_75t_R idle_tie (.L(idle_low));
 SDFHx1_ASAP7_75t_L idle_flop (.CLK(idle_low),
    .D(idle_low),
    .SE(idle_low),
    .SI(idle_low));
endmodule
