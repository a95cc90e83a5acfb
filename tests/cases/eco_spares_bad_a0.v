// ============================================================================
// eco_spares_bad_a0.v  Netlist before a faulty spare change
// ============================================================================

module hoiho_ctw (clk, a, y);
  input clk;
  input a;
  output y;

 SDFHx1_ASAP7_75t_R \u_hop.walking$_DFF_P_ (.CLK(clk), .D(walk_d), .QN(walk_n), .SE(zero), .SI(zero));
 SDFHx1_ASAP7_75t_R \u_config.report_word[63]$_DFFE_PP_ (.CLK(clk), .D(word_d), .QN(word_n), .SE(zero), .SI(walk_n));
 TIELOx1_ASAP7_75t_R tie_scan (.L(zero));
 NAND2x1_ASAP7_75t_R _1_ (.A(a), .B(a), .Y(walk_d));
 NOR2x1_ASAP7_75t_R _2_ (.A(word_n), .B(a), .Y(word_d));
 BUFx2_ASAP7_75t_R _3_ (.A(a), .Y(y));
 AND2x2_ASAP7_75t_R _4_ (.A(a), .B(walk_n), .Y(spare_load));

 TIELOx1_ASAP7_75t_R spare_c0_tie (.L(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_0 (.A(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_1 (.A(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_2 (.A(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_3 (.A(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_4 (.A(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_5 (.A(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_6 (.A(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_7 (.A(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_8 (.A(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_9 (.A(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_10 (.A(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_11 (.A(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_12 (.A(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_13 (.A(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_14 (.A(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_15 (.A(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_16 (.A(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_17 (.A(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_18 (.A(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_19 (.A(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_20 (.A(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_21 (.A(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_22 (.A(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_23 (.A(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_24 (.A(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_25 (.A(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_26 (.A(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_27 (.A(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_28 (.A(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_29 (.A(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_30 (.A(spare_c0_zero));
 TIELOx1_ASAP7_75t_R spare_c1_tie (.L(spare_c1_zero));
 NOR2x1_ASAP7_75t_R spare_c1_nor2_0 (.A(spare_c1_zero), .B(spare_c1_zero));
endmodule
