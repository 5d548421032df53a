// Bad netlist for the banned cell check, written by hand: two banned SLVT cells beside allowed ones
module banned_cells (clk, a, b, c, y);
 input clk;
 input a;
 input b;
 input c;
 output y;
 wire n1;
 wire \u_core.n2[0] ;
 wire q;

 AOI21xp33_ASAP7_75t_SL \u_core.g1[0]  (.A1(a),
    .A2(b),
    .B(c),
    .Y(n1));
 AOI21xp33_ASAP7_75t_L u_lvt (.A1(a), .A2(b), .B(c), .Y(\u_core.n2[0] ));
 AOI21xp5_ASAP7_75t_SL u_wider (.A1(a), .A2(b), .B(n1), .Y());
 DFFHQNx1_ASAP7_75t_SL \q_reg$_DFF_P_  (.CLK(clk), .D(\u_core.n2[0] ), .QN(q));
 DHLx1_ASAP7_75t_SL u_latch (.CLK(clk), .D(q), .Q(y));
endmodule
