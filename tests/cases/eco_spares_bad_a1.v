// ============================================================================
// eco_spares_bad_a1.v  Faulty spare change of eco_spares_bad_a0.v
// ============================================================================

module hoiho_ctw (clk, a, y);
  input clk;
  input a;
  output y;

 SDFHx1_ASAP7_75t_R \u_hop.walking$_DFF_P_ (.CLK(clk), .D(walk_d), .QN(walk_n), .SE(zero), .SI(zero));
 SDFHx1_ASAP7_75t_R \u_config.report_word[63]$_DFFE_PP_ (.CLK(clk), .D(word_d), .QN(word_n), .SE(zero), .SI(walk_n));
 TIELOx1_ASAP7_75t_R tie_scan (.L(zero));
 NAND2x1_ASAP7_75t_R _1_ (.A(chain_30), .B(shared), .Y(walk_d));
 NOR2x1_ASAP7_75t_R _2_ (.A(word_n), .B(shared), .Y(word_d));
 BUFx2_ASAP7_75t_R _9_ (.A(a), .Y(y));
 AND2x4_ASAP7_75t_R _4_ (.A(a), .B(walk_n), .Y(spare_load));

 TIELOx1_ASAP7_75t_R spare_c0_tie (.L(spare_c0_zero));
 INVx1_ASAP7_75t_R spare_c0_inv_0 (.A(a), .Y(chain_0));
 INVx1_ASAP7_75t_R spare_c0_inv_1 (.A(chain_0), .Y(chain_1));
 INVx1_ASAP7_75t_R spare_c0_inv_2 (.A(chain_1), .Y(chain_2));
 INVx1_ASAP7_75t_R spare_c0_inv_3 (.A(chain_2), .Y(chain_3));
 INVx1_ASAP7_75t_R spare_c0_inv_4 (.A(chain_3), .Y(chain_4));
 INVx1_ASAP7_75t_R spare_c0_inv_5 (.A(chain_4), .Y(chain_5));
 INVx1_ASAP7_75t_R spare_c0_inv_6 (.A(chain_5), .Y(chain_6));
 INVx1_ASAP7_75t_R spare_c0_inv_7 (.A(chain_6), .Y(chain_7));
 INVx1_ASAP7_75t_R spare_c0_inv_8 (.A(chain_7), .Y(chain_8));
 INVx1_ASAP7_75t_R spare_c0_inv_9 (.A(chain_8), .Y(chain_9));
 INVx1_ASAP7_75t_R spare_c0_inv_10 (.A(chain_9), .Y(chain_10));
 INVx1_ASAP7_75t_R spare_c0_inv_11 (.A(chain_10), .Y(chain_11));
 INVx1_ASAP7_75t_R spare_c0_inv_12 (.A(chain_11), .Y(chain_12));
 INVx1_ASAP7_75t_R spare_c0_inv_13 (.A(chain_12), .Y(chain_13));
 INVx1_ASAP7_75t_R spare_c0_inv_14 (.A(chain_13), .Y(chain_14));
 INVx1_ASAP7_75t_R spare_c0_inv_15 (.A(chain_14), .Y(chain_15));
 INVx1_ASAP7_75t_R spare_c0_inv_16 (.A(chain_15), .Y(chain_16));
 INVx1_ASAP7_75t_R spare_c0_inv_17 (.A(chain_16), .Y(chain_17));
 INVx1_ASAP7_75t_R spare_c0_inv_18 (.A(chain_17), .Y(chain_18));
 INVx1_ASAP7_75t_R spare_c0_inv_19 (.A(chain_18), .Y(chain_19));
 INVx1_ASAP7_75t_R spare_c0_inv_20 (.A(chain_19), .Y(chain_20));
 INVx1_ASAP7_75t_R spare_c0_inv_21 (.A(chain_20), .Y(chain_21));
 INVx1_ASAP7_75t_R spare_c0_inv_22 (.A(chain_21), .Y(chain_22));
 INVx1_ASAP7_75t_R spare_c0_inv_23 (.A(chain_22), .Y(chain_23));
 INVx1_ASAP7_75t_R spare_c0_inv_24 (.A(chain_23), .Y(chain_24));
 INVx1_ASAP7_75t_R spare_c0_inv_25 (.A(chain_24), .Y(chain_25));
 INVx1_ASAP7_75t_R spare_c0_inv_26 (.A(chain_25), .Y(chain_26));
 INVx1_ASAP7_75t_R spare_c0_inv_27 (.A(chain_26), .Y(chain_27));
 INVx1_ASAP7_75t_R spare_c0_inv_28 (.A(chain_27), .Y(chain_28));
 INVx1_ASAP7_75t_R spare_c0_inv_29 (.A(chain_28), .Y(chain_29));
 INVx1_ASAP7_75t_R spare_c0_inv_30 (.A(chain_29), .Y(chain_30));
 TIELOx1_ASAP7_75t_R spare_c1_tie (.L(spare_c1_zero));
 NOR2x1_ASAP7_75t_R spare_c1_nor2_0 (.A(walk_n), .B(word_n), .Y(shared));
endmodule
