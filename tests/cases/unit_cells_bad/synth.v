/* written by hand for unit-cells-cases */
module tiny_top(clk, enable, a, y, enable_seen);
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
  assign enable_seen = enable;
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.q$_DFF_P_  (
    .QN(_02_),
    .CLK(clk),
    .D(_01_)
  );
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_lane.q$_DFF_P_  (
    .QN(_04_),
    .CLK(clk),
    .D(_03_)
  );
  DFFHQNx1_ASAP7_75t_R \u_ctrl.state$_DFF_P_  (
    .QN(_06_),
    .CLK(clk),
    .D(_05_)
  );
  AND2x2_ASAP7_75t_R _10_ (
    .A(a[0]),
    .B(enable),
    .Y(_01_)
  );
  AND2x2_ASAP7_75t_R _11_ (
    .A(a[1]),
    .B(enable),
    .Y(_03_)
  );
  BUFx2_ASAP7_75t_R _12_ (
    .A(_02_),
    .Y(y[0])
  );
  BUFx2_ASAP7_75t_R _13_ (
    .A(_04_),
    .Y(y[1])
  );
  XOR2x2_ASAP7_75t_R _14_ (
    .A(_02_),
    .B(_04_),
    .Y(_05_)
  );
  INVx1_ASAP7_75t_R _15_ (
    .A(_06_),
    .Y(_07_)
  );
  BUFx2_ASAP7_75t_R _16_ (
    .A(enable),
    .Y(_08_)
  );
  TIELOx1_ASAP7_75t_R _17_ (
    .L(_09_)
  );
  fakeregfile_128x64 \u_ctrl.u_macro  (
    .rclk(clk),
    .ren_in(_07_),
    .raddr_in({ _09_, _09_, _09_, _09_, _09_, _09_, _09_ }),
    .wclk(clk),
    .wen_in(_08_),
    .waddr_in({ _09_, _09_, _09_, _09_, _09_, _09_, _09_ }),
    .wdata_in(64'h0000000000000000),
    .wmask_in(64'h0000000000000000)
  );
endmodule
