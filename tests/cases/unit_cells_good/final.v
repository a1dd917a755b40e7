module tiny_top (clk,
    enable,
    a,
    y,
    enable_seen);
 input clk;
 input enable;
 input [1:0] a;
 output [1:0] y;
 output enable_seen;

 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _05_;
 wire _06_;
 wire _07_;
 wire _08_;
 wire _09_;
 wire clknet_0_clk;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;

 TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Left_2 ();
 TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Right_0 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_0_4 ();
 DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.q$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_02_),
    .D(net2));
 DFFHQNx1_ASAP7_75t_R \g_lane[1].u_lane.q$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_04_),
    .D(_03_));
 DFFHQNx1_ASAP7_75t_R \u_ctrl.state$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_06_),
    .D(net5));
 AND2x2_ASAP7_75t_R _10_ (.A(net1),
    .B(enable),
    .Y(_01_));
 AND2x2_ASAP7_75t_R _11_ (.A(a[1]),
    .B(enable),
    .Y(_03_));
 BUFx2_ASAP7_75t_R _12_ (.A(_02_),
    .Y(net3));
 BUFx2_ASAP7_75t_R _13_ (.A(_04_),
    .Y(net4));
 XOR2x2_ASAP7_75t_R _14_ (.A(_02_),
    .B(_04_),
    .Y(_05_));
 INVx1_ASAP7_75t_R _15_ (.A(_06_),
    .Y(_07_));
 BUFx2_ASAP7_75t_R _16_ (.A(enable),
    .Y(_08_));
 TIELOx1_ASAP7_75t_R _17_ (.L(_09_));
 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx2_ASAP7_75t_R input1 (.A(a[0]),
    .Y(net1));
 BUFx2_ASAP7_75t_R hold1 (.A(_01_),
    .Y(net2));
 BUFx2_ASAP7_75t_R rebuffer1 (.A(net3),
    .Y(y[0]));
 BUFx2_ASAP7_75t_R output2 (.A(enable),
    .Y(enable_seen));
 fakeregfile_128x64 \u_ctrl.u_macro  (.rclk(clknet_0_clk),
    .ren_in(_07_),
    .wclk(clknet_0_clk),
    .wen_in(_08_),
    .raddr_in({_09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _09_}),
    .waddr_in({_09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _09_}));
 assign y[1] = net4;
 assign net5 = _05_;
endmodule
