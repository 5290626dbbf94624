// SLVT-heavy netlist

module slvt_heavy (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  NAND2x1_ASAP7_75t_SL u_nand (
    .Y(n1),
    .A(a),
    .B(b)
  );
  INVx2_ASAP7_75t_SL u_inv (
    .Y(n2),
    .A(n1)
  );
  BUFx2_ASAP7_75t_R u_buf (
    .Y(n3),
    .A(n2)
  );
  INVx1_ASAP7_75t_SL u_out (
    .Y(y),
    .A(n3)
  );
endmodule
