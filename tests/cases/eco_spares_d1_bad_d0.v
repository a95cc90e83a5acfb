// ============================================================================
// eco_spares_d1_bad_d0.v  Gated counts before a faulty spare change
// ============================================================================

module hoiho_ctw (clk, a, y);
  input clk;
  input a;
  output y;

 ICGx1_ASAP7_75t_R \u_config.u_drop_gate.u_icg (.CLK(clk), .ENA(drop_enable), .SE(zero), .GCLK(drop_clk));
 BUFx4_ASAP7_75t_R clkbuf_0_drop_clk (.A(drop_clk), .Y(drop_leaf));
 SDFHx1_ASAP7_75t_R \u_config.drop_count[0]$_DFFE_PP_ (.CLK(drop_leaf), .D(drop_d), .QN(drop_n), .SE(zero), .SI(zero));
 SDFHx1_ASAP7_75t_R \u_config.error_count[0]$_DFF_P_ (.CLK(clk), .D(error_d), .QN(error_n), .SE(zero), .SI(drop_n));
 TIELOx1_ASAP7_75t_R tie_scan (.L(zero));
 NAND2x1_ASAP7_75t_R _1_ (.A(a), .B(drop_n), .Y(drop_d));
 NOR2x1_ASAP7_75t_R _2_ (.A(a), .B(error_n), .Y(error_d));
 INVx1_ASAP7_75t_R _3_ (.A(a), .Y(drop_enable));
 BUFx2_ASAP7_75t_R _4_ (.A(error_n), .Y(y));

 TIELOx1_ASAP7_75t_R spare_c1_tie (.L(spare_c1_zero));
 NAND2x1_ASAP7_75t_R spare_c1_nand2_0 (.A(spare_c1_zero), .B(spare_c1_zero));
 NOR2x1_ASAP7_75t_R spare_c1_nor2_1 (.A(spare_c1_zero), .B(spare_c1_zero));
endmodule
