// Clock root, one gate and its registers, and a gated SRAM clock pin
module sram_clock (clk, test_en, start, data_in, data_out);
  input clk;
  input test_en;
  input start;
  input data_in;
  output data_out;
  wire clk_root, clk_gated, enable, enable_n, held_n, data_n;

  BUFx4_ASAP7_75t_R clock_root (.A(clk), .Y(clk_root));
  DFFHQNx1_ASAP7_75t_R enable_reg (.CLK(clk_root), .D(start), .QN(enable_n));
  INVx1_ASAP7_75t_R enable_inv (.A(enable_n), .Y(enable));
  ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_root), .ENA(enable), .SE(test_en), .GCLK(clk_gated));
  DFFHQNx1_ASAP7_75t_R data_reg (.CLK(clk_gated), .D(data_in), .QN(data_n));
  DFFHQNx1_ASAP7_75t_R hold_reg (.CLK(clk_gated), .D(data_n), .QN(held_n));
  INVx1_ASAP7_75t_R out_inv (.A(held_n), .Y(data_out));
  fakeram7_256x32 memory (.clk(clk_gated), .ce_in(enable), .we_in(data_n));
endmodule
