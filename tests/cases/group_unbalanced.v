// Unbalanced stagger groups

module group_unbalanced (clk, select, d, q);
  input clk;
  input select;
  input d;
  output [12:0] q;
  wire gclk0;
  AO22x2_ASAP7_75t_R \u_clock_ctrl.u_group_mux_0.u_ao22  (
    .Y(gclk0),
    .A1(clk),
    .A2(select),
    .B1(clk),
    .B2(select)
  );
  wire gclk1;
  AO22x2_ASAP7_75t_R \u_clock_ctrl.u_group_mux_1.u_ao22  (
    .Y(gclk1),
    .A1(clk),
    .A2(select),
    .B1(clk),
    .B2(select)
  );
  wire gclk2;
  AO22x2_ASAP7_75t_R \u_clock_ctrl.u_group_mux_2.u_ao22  (
    .Y(gclk2),
    .A1(clk),
    .A2(select),
    .B1(clk),
    .B2(select)
  );
  wire gclk3;
  AO22x2_ASAP7_75t_R \u_clock_ctrl.u_group_mux_3.u_ao22  (
    .Y(gclk3),
    .A1(clk),
    .A2(select),
    .B1(clk),
    .B2(select)
  );
  wire qn0;
  DFFHQNx1_ASAP7_75t_R \q[0]$_DFF_P_  (
    .QN(qn0),
    .CLK(gclk0),
    .D(d)
  );
  INVx1_ASAP7_75t_R u_out_0 (
    .Y(q[0]),
    .A(qn0)
  );
  wire qn1;
  DFFHQNx1_ASAP7_75t_R \q[1]$_DFF_P_  (
    .QN(qn1),
    .CLK(gclk0),
    .D(d)
  );
  INVx1_ASAP7_75t_R u_out_1 (
    .Y(q[1]),
    .A(qn1)
  );
  wire qn2;
  DFFHQNx1_ASAP7_75t_R \q[2]$_DFF_P_  (
    .QN(qn2),
    .CLK(gclk0),
    .D(d)
  );
  INVx1_ASAP7_75t_R u_out_2 (
    .Y(q[2]),
    .A(qn2)
  );
  wire qn3;
  DFFHQNx1_ASAP7_75t_R \q[3]$_DFF_P_  (
    .QN(qn3),
    .CLK(gclk0),
    .D(d)
  );
  INVx1_ASAP7_75t_R u_out_3 (
    .Y(q[3]),
    .A(qn3)
  );
  wire qn4;
  DFFHQNx1_ASAP7_75t_R \q[4]$_DFF_P_  (
    .QN(qn4),
    .CLK(gclk0),
    .D(d)
  );
  INVx1_ASAP7_75t_R u_out_4 (
    .Y(q[4]),
    .A(qn4)
  );
  wire qn5;
  DFFHQNx1_ASAP7_75t_R \q[5]$_DFF_P_  (
    .QN(qn5),
    .CLK(gclk0),
    .D(d)
  );
  INVx1_ASAP7_75t_R u_out_5 (
    .Y(q[5]),
    .A(qn5)
  );
  wire qn6;
  DFFHQNx1_ASAP7_75t_R \q[6]$_DFF_P_  (
    .QN(qn6),
    .CLK(gclk0),
    .D(d)
  );
  INVx1_ASAP7_75t_R u_out_6 (
    .Y(q[6]),
    .A(qn6)
  );
  wire qn7;
  DFFHQNx1_ASAP7_75t_R \q[7]$_DFF_P_  (
    .QN(qn7),
    .CLK(gclk0),
    .D(d)
  );
  INVx1_ASAP7_75t_R u_out_7 (
    .Y(q[7]),
    .A(qn7)
  );
  wire qn8;
  DFFHQNx1_ASAP7_75t_R \q[8]$_DFF_P_  (
    .QN(qn8),
    .CLK(gclk0),
    .D(d)
  );
  INVx1_ASAP7_75t_R u_out_8 (
    .Y(q[8]),
    .A(qn8)
  );
  wire qn9;
  DFFHQNx1_ASAP7_75t_R \q[9]$_DFF_P_  (
    .QN(qn9),
    .CLK(gclk0),
    .D(d)
  );
  INVx1_ASAP7_75t_R u_out_9 (
    .Y(q[9]),
    .A(qn9)
  );
  wire qn10;
  DFFHQNx1_ASAP7_75t_R \q[10]$_DFF_P_  (
    .QN(qn10),
    .CLK(gclk1),
    .D(d)
  );
  INVx1_ASAP7_75t_R u_out_10 (
    .Y(q[10]),
    .A(qn10)
  );
  wire qn11;
  DFFHQNx1_ASAP7_75t_R \q[11]$_DFF_P_  (
    .QN(qn11),
    .CLK(gclk2),
    .D(d)
  );
  INVx1_ASAP7_75t_R u_out_11 (
    .Y(q[11]),
    .A(qn11)
  );
  wire qn12;
  DFFHQNx1_ASAP7_75t_R \q[12]$_DFF_P_  (
    .QN(qn12),
    .CLK(gclk3),
    .D(d)
  );
  INVx1_ASAP7_75t_R u_out_12 (
    .Y(q[12]),
    .A(qn12)
  );
endmodule
