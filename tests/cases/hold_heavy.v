// Netlist with too many hold cells

module hold_heavy (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  wire n3;
  HB4xp67_ASAP7_75t_R hold1 (
    .Y(n1),
    .A(d)
  );
  HB4xp67_ASAP7_75t_R hold2 (
    .Y(n2),
    .A(n1)
  );
  BUFx2_ASAP7_75t_R u_buf (
    .Y(n3),
    .A(n2)
  );
  DFFHQNx1_ASAP7_75t_R u_flop (
    .QN(q),
    .D(n3),
    .CLK(clk)
  );
endmodule
