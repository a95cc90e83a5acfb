module hoiho_ctw (a, b, y, z);
  input a;
  input b;
  output y;
  output z;
  wire n1;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(y));
  NOR2x1_ASAP7_75t_R u_nor (.A(a), .B(n1), .Y(z));
  TIELOx1_ASAP7_75t_R u_tie (.L());
endmodule
