// Small gate-level case for the apply-stage tests
module regate_apply (
  input  clk_a,
  input  clk_b,
  input  scan_en,
  input  en_p,
  input  en_q,
  input  en_b,
  input  en_l,
  input  din_a,
  input  din_b,
  input  din_k,
  input  din_s,
  input  din_r,
  input  din_t,
  input  din_u,
  output dout_p,
  output dout_q,
  output dout_x,
  output dout_c,
  output dout_b
);

  wire gclk_p, gclk_q, gclk_x, gclk_b, gclk_l;
  wire qp, lq;
  wire [2:0] qq;
  wire qx, qb;
  wire ds, dr, du;

  // gate p, packed between its two registers
  DFFHQNx1_ASAP7_75t_R nl (.CLK(gclk_p), .D(din_a), .QN(qp));
  ICGx1_ASAP7_75t_R gp (.CLK(clk_a), .ENA(en_p), .SE(scan_en), .GCLK(gclk_p));
  DFFHQNx1_ASAP7_75t_R nr (.CLK(gclk_p), .D(qp), .QN(dout_p));

  // gate q and its four registers
  ICGx1_ASAP7_75t_R gq (.CLK(clk_a), .ENA(en_q), .SE(scan_en), .GCLK(gclk_q));
  DFFHQNx1_ASAP7_75t_R q0 (.CLK(gclk_q), .D(din_a), .QN(qq[0]));
  DFFHQNx1_ASAP7_75t_R q1 (.CLK(gclk_q), .D(qq[0]), .QN(qq[1]));
  DFFHQNx1_ASAP7_75t_R q2 (.CLK(gclk_q), .D(qq[1]), .QN(qq[2]));
  DFFHQNx1_ASAP7_75t_R q3 (.CLK(gclk_q), .D(qq[2]), .QN(dout_q));

  // register l below gate l feeds register c on clk_b and the enable of gate x
  ICGx1_ASAP7_75t_R gl (.CLK(clk_a), .ENA(en_l), .SE(scan_en), .GCLK(gclk_l));
  DFFHQNx1_ASAP7_75t_R l (.CLK(gclk_l), .D(din_a), .QN(lq));
  DFFHQNx1_ASAP7_75t_R c (.CLK(clk_b), .D(lq), .QN(dout_c));
  ICGx1_ASAP7_75t_R gx (.CLK(clk_a), .ENA(lq), .SE(scan_en), .GCLK(gclk_x));
  DFFHQNx1_ASAP7_75t_R x0 (.CLK(gclk_x), .D(din_a), .QN(qx));
  DFFHQNx1_ASAP7_75t_R x1 (.CLK(gclk_x), .D(qx), .QN(dout_x));

  // gate b on clk_b
  ICGx1_ASAP7_75t_R gb (.CLK(clk_b), .ENA(en_b), .SE(scan_en), .GCLK(gclk_b));
  DFFHQNx1_ASAP7_75t_R b0 (.CLK(gclk_b), .D(din_b), .QN(qb));
  DFFHQNx1_ASAP7_75t_R b1 (.CLK(gclk_b), .D(qb), .QN(dout_b));

  // ports counted from a root: din_k from clk_b into k on clk_a, din_s and
  // din_r from clk_a into s below gate l and r below gate b. The last two
  // pass a weak hold buffer, so a register move costs their paths tens of ps.
  DFFHQNx1_ASAP7_75t_R k (.CLK(clk_a), .D(din_k), .QN());
  HB1xp67_ASAP7_75t_R bs (.A(din_s), .Y(ds));
  DFFHQNx1_ASAP7_75t_R s (.CLK(gclk_l), .D(ds), .QN());
  HB1xp67_ASAP7_75t_R br (.A(din_r), .Y(dr));
  DFFHQNx1_ASAP7_75t_R r (.CLK(gclk_b), .D(dr), .QN());

  // ports whose delays name a reference pin: din_t counts from the clock pin
  // of b0 on clk_b into t on clk_a, and din_u from the clock pin of nl below
  // gate p into u below gate l, all three on clk_a. din_u passes a weak hold
  // buffer as din_s does.
  DFFHQNx1_ASAP7_75t_R t (.CLK(clk_a), .D(din_t), .QN());
  HB1xp67_ASAP7_75t_R bu (.A(din_u), .Y(du));
  DFFHQNx1_ASAP7_75t_R u (.CLK(gclk_l), .D(du), .QN());

endmodule
