// Bad netlist for the SLVT check, written by hand: 2 of 7 cells SLVT (28.6%), with 3 LVT fill cells that do not count
module slvt_heavy (a, b, clk, y);
 input a;
 input b;
 input clk;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;

 NAND2xp5_ASAP7_75t_L u1 (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_L u2 (.A(n1), .Y(n2));
 AOI21xp5_ASAP7_75t_SL u3 (.A1(a), .A2(n2), .B(b), .Y(n3));
 OAI21xp5_ASAP7_75t_SL u4 (.A1(n3), .A2(n2), .B(a), .Y(n4));
 BUFx2_ASAP7_75t_L u5 (.A(n4), .Y(n5));
 DFFHQNx1_ASAP7_75t_L \u_state.q_reg[0] (.CLK(clk), .D(n5), .QN(y));
 TIELOx1_ASAP7_75t_L u7 ();
 TAPCELL_ASAP7_75t_L TAP_0 ();
 FILLERxp5_ASAP7_75t_L FILLER_0 ();
 DECAPx2_ASAP7_75t_L FILLER_1 ();
endmodule
