module eco_banned (clk,
    a,
    b,
    c,
    d,
    q);
 input clk;
 input a;
 input b;
 input c;
 input d;
 output q;

 wire n1;
 wire n2;
 wire n3;
 wire n4;

 AOI21xp33_ASAP7_75t_L u_aoi (.A1(a),
    .A2(b),
    .B(c),
    .Y(n1));
 AOI21xp5_ASAP7_75t_L u_aoi_kept (.A1(b),
    .A2(c),
    .B(d),
    .Y(n2));
 A2O1A1Ixp33_ASAP7_75t_L u_compound (.A1(n1),
    .A2(n2),
    .B(a),
    .C(d),
    .Y(n3));
 NAND2xp33_ASAP7_75t_L u_nand (.A(n3),
    .B(b),
    .Y(n4));
 DFFHQNx1_ASAP7_75t_SL \u_state.q_reg  (.CLK(clk),
    .D(n4),
    .QN(q));
endmodule
