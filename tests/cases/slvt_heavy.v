// Netlist with 3 SLVT cells of 5, for the SLVT share check
module slvt_heavy (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R u_inv_r (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_L u_inv_l (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
