// Gate-level development block with two clocks and a clock mux
module regate_dev (clk_core, clk_host, host_mode, scan_en, din, en_in, host_wr, host_din, dout, host_dout, mem_dout);
  input clk_core;
  input clk_host;
  input host_mode;
  input scan_en;
  input [7:0] din;
  input [3:0] en_in;
  input host_wr;
  input [3:0] host_din;
  output [7:0] dout;
  output [3:0] host_dout;
  output [3:0] mem_dout;

  wire host_mode_n, clk_mux, core_clk, core_clk_n;
  wire [3:0] en_qn;
  wire en_top, en_row0, en_row1, en_neg, en_wide;
  wire gclk_array, gclk_row0, gclk_row1, gclk_neg, gclk_wide, gclk_mem, gclk_keep, gclk_host, gclk_div;
  wire tie_array, tie_row0, tie_row1, tie_neg, tie_mem, tie_keep, tie_host, tie_div;
  wire [5:0] row0_d, row0_qn, row1_qn;
  wire [3:0] neg_qn;
  wire [11:0] wide_d, wide_qn;
  wire [3:0] mem_qn;
  wire [31:0] mem_rd;
  wire [1:0] keep_qn;
  wire host_wr_qn, host_en, div_qn, clk_div;
  wire [3:0] host_qn;
  wire [1:0] div_r_qn;

  // Clock mux
  INVx1_ASAP7_75t_R u_mode_inv (.A(host_mode), .Y(host_mode_n));
  AO22x1_ASAP7_75t_R u_clk_mux (.A1(clk_core), .A2(host_mode_n), .B1(clk_host), .B2(host_mode), .Y(clk_mux));
  BUFx2_ASAP7_75t_R u_clk_buf (.A(clk_mux), .Y(core_clk));
  INVx1_ASAP7_75t_R u_clk_inv (.A(core_clk), .Y(core_clk_n));

  // Enable registers
  DFFHQNx1_ASAP7_75t_R en_r0 (.CLK(core_clk), .D(en_in[0]), .QN(en_qn[0]));
  DFFHQNx1_ASAP7_75t_R en_r1 (.CLK(core_clk), .D(en_in[1]), .QN(en_qn[1]));
  DFFHQNx1_ASAP7_75t_R en_r2 (.CLK(core_clk), .D(en_in[2]), .QN(en_qn[2]));
  DFFHQNx1_ASAP7_75t_R en_r3 (.CLK(core_clk), .D(en_in[3]), .QN(en_qn[3]));

  // Enable logic
  AND2x2_ASAP7_75t_R u_en_top (.A(en_qn[0]), .B(en_qn[1]), .Y(en_top));
  INVx1_ASAP7_75t_R u_en_row0 (.A(en_qn[2]), .Y(en_row0));
  NAND2xp5_ASAP7_75t_R u_en_row1 (.A(en_qn[2]), .B(en_qn[2]), .Y(en_row1));
  XOR2xp5_ASAP7_75t_R u_en_neg (.A(en_qn[3]), .B(en_qn[0]), .Y(en_neg));
  OR2x2_ASAP7_75t_R u_en_wide (.A(en_qn[1]), .B(en_qn[3]), .Y(en_wide));
  INVx1_ASAP7_75t_R u_host_en (.A(host_wr_qn), .Y(host_en));

  // Test-enable ties
  TIELOx1_ASAP7_75t_R u_tie_array (.L(tie_array));
  TIELOx1_ASAP7_75t_R u_tie_row0 (.L(tie_row0));
  TIELOx1_ASAP7_75t_R u_tie_row1 (.L(tie_row1));
  TIELOx1_ASAP7_75t_R u_tie_neg (.L(tie_neg));
  TIELOx1_ASAP7_75t_R u_tie_mem (.L(tie_mem));
  TIELOx1_ASAP7_75t_R u_tie_keep (.L(tie_keep));
  TIELOx1_ASAP7_75t_R u_tie_host (.L(tie_host));
  TIELOx1_ASAP7_75t_R u_tie_div (.L(tie_div));

  // Clock gates
  ICGx1_ASAP7_75t_R g_array (.CLK(core_clk), .ENA(en_top), .SE(tie_array), .GCLK(gclk_array));
  ICGx1_ASAP7_75t_R g_row0 (.CLK(gclk_array), .ENA(en_row0), .SE(tie_row0), .GCLK(gclk_row0));
  ICGx1_ASAP7_75t_R g_row1 (.CLK(gclk_array), .ENA(en_row1), .SE(tie_row1), .GCLK(gclk_row1));
  ICGx1_ASAP7_75t_R g_neg (.CLK(core_clk_n), .ENA(en_neg), .SE(tie_neg), .GCLK(gclk_neg));
  ICGx1_ASAP7_75t_R g_wide (.CLK(core_clk), .ENA(en_wide), .SE(scan_en), .GCLK(gclk_wide));
  ICGx1_ASAP7_75t_R g_mem (.CLK(core_clk), .ENA(en_qn[0]), .SE(tie_mem), .GCLK(gclk_mem));
  ICGx1_ASAP7_75t_R g_keep (.CLK(core_clk), .ENA(en_qn[1]), .SE(tie_keep), .GCLK(gclk_keep));
  ICGx1_ASAP7_75t_R g_host (.CLK(clk_host), .ENA(host_en), .SE(tie_host), .GCLK(gclk_host));
  ICGx1_ASAP7_75t_R g_div (.CLK(clk_div), .ENA(host_wr_qn), .SE(tie_div), .GCLK(gclk_div));

  // Row 0 registers, fed across from the host registers
  XOR2xp5_ASAP7_75t_R u_row0_x0 (.A(din[0]), .B(host_qn[0]), .Y(row0_d[0]));
  XOR2xp5_ASAP7_75t_R u_row0_x1 (.A(din[1]), .B(host_qn[1]), .Y(row0_d[1]));
  XOR2xp5_ASAP7_75t_R u_row0_x2 (.A(din[2]), .B(host_qn[2]), .Y(row0_d[2]));
  XOR2xp5_ASAP7_75t_R u_row0_x3 (.A(din[3]), .B(host_qn[3]), .Y(row0_d[3]));
  XOR2xp5_ASAP7_75t_R u_row0_x4 (.A(din[4]), .B(row1_qn[0]), .Y(row0_d[4]));
  XOR2xp5_ASAP7_75t_R u_row0_x5 (.A(din[5]), .B(row1_qn[1]), .Y(row0_d[5]));
  DFFHQNx1_ASAP7_75t_R row0_r0 (.CLK(gclk_row0), .D(row0_d[0]), .QN(row0_qn[0]));
  DFFHQNx1_ASAP7_75t_R row0_r1 (.CLK(gclk_row0), .D(row0_d[1]), .QN(row0_qn[1]));
  DFFHQNx1_ASAP7_75t_R row0_r2 (.CLK(gclk_row0), .D(row0_d[2]), .QN(row0_qn[2]));
  DFFHQNx1_ASAP7_75t_R row0_r3 (.CLK(gclk_row0), .D(row0_d[3]), .QN(row0_qn[3]));
  DFFHQNx1_ASAP7_75t_R row0_r4 (.CLK(gclk_row0), .D(row0_d[4]), .QN(row0_qn[4]));
  DFFHQNx1_ASAP7_75t_R row0_r5 (.CLK(gclk_row0), .D(row0_d[5]), .QN(row0_qn[5]));

  // Row 1 registers
  DFFHQNx1_ASAP7_75t_R row1_r0 (.CLK(gclk_row1), .D(row0_qn[0]), .QN(row1_qn[0]));
  DFFHQNx1_ASAP7_75t_R row1_r1 (.CLK(gclk_row1), .D(row0_qn[1]), .QN(row1_qn[1]));
  DFFHQNx1_ASAP7_75t_R row1_r2 (.CLK(gclk_row1), .D(row0_qn[2]), .QN(row1_qn[2]));
  DFFHQNx1_ASAP7_75t_R row1_r3 (.CLK(gclk_row1), .D(row0_qn[3]), .QN(row1_qn[3]));
  DFFHQNx1_ASAP7_75t_R row1_r4 (.CLK(gclk_row1), .D(row0_qn[4]), .QN(row1_qn[4]));
  DFFHQNx1_ASAP7_75t_R row1_r5 (.CLK(gclk_row1), .D(row0_qn[5]), .QN(row1_qn[5]));

  // Registers on the inverted clock
  DFFHQNx1_ASAP7_75t_R neg_r0 (.CLK(gclk_neg), .D(row1_qn[2]), .QN(neg_qn[0]));
  DFFHQNx1_ASAP7_75t_R neg_r1 (.CLK(gclk_neg), .D(row1_qn[3]), .QN(neg_qn[1]));
  DFFHQNx1_ASAP7_75t_R neg_r2 (.CLK(gclk_neg), .D(row1_qn[4]), .QN(neg_qn[2]));
  DFFHQNx1_ASAP7_75t_R neg_r3 (.CLK(gclk_neg), .D(row1_qn[5]), .QN(neg_qn[3]));

  // Wide gate, a shift chain spread over the block
  XOR2xp5_ASAP7_75t_R u_wide_x0 (.A(din[6]), .B(neg_qn[0]), .Y(wide_d[0]));
  XOR2xp5_ASAP7_75t_R u_wide_x1 (.A(wide_qn[0]), .B(din[7]), .Y(wide_d[1]));
  XOR2xp5_ASAP7_75t_R u_wide_x2 (.A(wide_qn[1]), .B(neg_qn[1]), .Y(wide_d[2]));
  XOR2xp5_ASAP7_75t_R u_wide_x3 (.A(wide_qn[2]), .B(neg_qn[2]), .Y(wide_d[3]));
  XOR2xp5_ASAP7_75t_R u_wide_x4 (.A(wide_qn[3]), .B(neg_qn[3]), .Y(wide_d[4]));
  XOR2xp5_ASAP7_75t_R u_wide_x5 (.A(wide_qn[4]), .B(mem_qn[0]), .Y(wide_d[5]));
  XOR2xp5_ASAP7_75t_R u_wide_x6 (.A(wide_qn[5]), .B(mem_qn[1]), .Y(wide_d[6]));
  XOR2xp5_ASAP7_75t_R u_wide_x7 (.A(wide_qn[6]), .B(mem_qn[2]), .Y(wide_d[7]));
  XOR2xp5_ASAP7_75t_R u_wide_x8 (.A(wide_qn[7]), .B(mem_qn[3]), .Y(wide_d[8]));
  XOR2xp5_ASAP7_75t_R u_wide_x9 (.A(wide_qn[8]), .B(keep_qn[0]), .Y(wide_d[9]));
  XOR2xp5_ASAP7_75t_R u_wide_x10 (.A(wide_qn[9]), .B(keep_qn[1]), .Y(wide_d[10]));
  XOR2xp5_ASAP7_75t_R u_wide_x11 (.A(wide_qn[10]), .B(din[0]), .Y(wide_d[11]));
  DFFHQNx1_ASAP7_75t_R wide_r0 (.CLK(gclk_wide), .D(wide_d[0]), .QN(wide_qn[0]));
  DFFHQNx1_ASAP7_75t_R wide_r1 (.CLK(gclk_wide), .D(wide_d[1]), .QN(wide_qn[1]));
  DFFHQNx1_ASAP7_75t_R wide_r2 (.CLK(gclk_wide), .D(wide_d[2]), .QN(wide_qn[2]));
  DFFHQNx1_ASAP7_75t_R wide_r3 (.CLK(gclk_wide), .D(wide_d[3]), .QN(wide_qn[3]));
  DFFHQNx1_ASAP7_75t_R wide_r4 (.CLK(gclk_wide), .D(wide_d[4]), .QN(wide_qn[4]));
  DFFHQNx1_ASAP7_75t_R wide_r5 (.CLK(gclk_wide), .D(wide_d[5]), .QN(wide_qn[5]));
  DFFHQNx1_ASAP7_75t_R wide_r6 (.CLK(gclk_wide), .D(wide_d[6]), .QN(wide_qn[6]));
  DFFHQNx1_ASAP7_75t_R wide_r7 (.CLK(gclk_wide), .D(wide_d[7]), .QN(wide_qn[7]));
  DFFHQNx1_ASAP7_75t_R wide_r8 (.CLK(gclk_wide), .D(wide_d[8]), .QN(wide_qn[8]));
  DFFHQNx1_ASAP7_75t_R wide_r9 (.CLK(gclk_wide), .D(wide_d[9]), .QN(wide_qn[9]));
  DFFHQNx1_ASAP7_75t_R wide_r10 (.CLK(gclk_wide), .D(wide_d[10]), .QN(wide_qn[10]));
  DFFHQNx1_ASAP7_75t_R wide_r11 (.CLK(gclk_wide), .D(wide_d[11]), .QN(wide_qn[11]));

  // Memory with its own gate on the clock pin and read registers
  fakeram7_256x32 u_mem (.clk(gclk_mem), .ce_in(en_qn[0]), .we_in(en_qn[1]),
    .addr_in({row0_qn[5:0], row1_qn[1:0]}),
    .wd_in({wide_qn[11:0], wide_qn[11:0], row1_qn[5:2], neg_qn[3:0]}),
    .rd_out(mem_rd));
  DFFHQNx1_ASAP7_75t_R mem_r0 (.CLK(gclk_mem), .D(mem_rd[0]), .QN(mem_qn[0]));
  DFFHQNx1_ASAP7_75t_R mem_r1 (.CLK(gclk_mem), .D(mem_rd[1]), .QN(mem_qn[1]));
  DFFHQNx1_ASAP7_75t_R mem_r2 (.CLK(gclk_mem), .D(mem_rd[2]), .QN(mem_qn[2]));
  DFFHQNx1_ASAP7_75t_R mem_r3 (.CLK(gclk_mem), .D(mem_rd[3]), .QN(mem_qn[3]));

  // Gate kept dont_touch by the place script
  DFFHQNx1_ASAP7_75t_R keep_r0 (.CLK(gclk_keep), .D(wide_qn[11]), .QN(keep_qn[0]));
  DFFHQNx1_ASAP7_75t_R keep_r1 (.CLK(gclk_keep), .D(keep_qn[0]), .QN(keep_qn[1]));

  // Host registers
  DFFHQNx1_ASAP7_75t_R host_wr_r (.CLK(clk_host), .D(host_wr), .QN(host_wr_qn));
  DFFHQNx1_ASAP7_75t_R host_r0 (.CLK(gclk_host), .D(host_din[0]), .QN(host_qn[0]));
  DFFHQNx1_ASAP7_75t_R host_r1 (.CLK(gclk_host), .D(host_din[1]), .QN(host_qn[1]));
  DFFHQNx1_ASAP7_75t_R host_r2 (.CLK(gclk_host), .D(host_din[2]), .QN(host_qn[2]));
  DFFHQNx1_ASAP7_75t_R host_r3 (.CLK(gclk_host), .D(host_din[3]), .QN(host_qn[3]));

  // Divided host clock below the host gate, with its own gate
  DFFHQNx1_ASAP7_75t_R div_r (.CLK(gclk_host), .D(div_qn), .QN(div_qn));
  BUFx2_ASAP7_75t_R u_div_buf (.A(div_qn), .Y(clk_div));
  DFFHQNx1_ASAP7_75t_R div_r0 (.CLK(gclk_div), .D(host_qn[0]), .QN(div_r_qn[0]));
  DFFHQNx1_ASAP7_75t_R div_r1 (.CLK(gclk_div), .D(div_r_qn[0]), .QN(div_r_qn[1]));

  // Output buffers
  BUFx2_ASAP7_75t_R u_dout7 (.A(wide_qn[11]), .Y(dout[7]));
  BUFx2_ASAP7_75t_R u_dout6 (.A(wide_qn[10]), .Y(dout[6]));
  BUFx2_ASAP7_75t_R u_dout5 (.A(wide_qn[9]), .Y(dout[5]));
  BUFx2_ASAP7_75t_R u_dout4 (.A(wide_qn[8]), .Y(dout[4]));
  BUFx2_ASAP7_75t_R u_dout3 (.A(row1_qn[3]), .Y(dout[3]));
  BUFx2_ASAP7_75t_R u_dout2 (.A(row1_qn[2]), .Y(dout[2]));
  BUFx2_ASAP7_75t_R u_dout1 (.A(row1_qn[1]), .Y(dout[1]));
  BUFx2_ASAP7_75t_R u_dout0 (.A(row1_qn[0]), .Y(dout[0]));
  BUFx2_ASAP7_75t_R u_host_dout3 (.A(div_r_qn[1]), .Y(host_dout[3]));
  BUFx2_ASAP7_75t_R u_host_dout2 (.A(host_qn[2]), .Y(host_dout[2]));
  BUFx2_ASAP7_75t_R u_host_dout1 (.A(host_qn[1]), .Y(host_dout[1]));
  BUFx2_ASAP7_75t_R u_host_dout0 (.A(host_qn[0]), .Y(host_dout[0]));
  BUFx2_ASAP7_75t_R u_mem_dout0 (.A(mem_rd[4]), .Y(mem_dout[0]));
  BUFx2_ASAP7_75t_R u_mem_dout1 (.A(mem_rd[5]), .Y(mem_dout[1]));
  BUFx2_ASAP7_75t_R u_mem_dout2 (.A(mem_rd[6]), .Y(mem_dout[2]));
  BUFx2_ASAP7_75t_R u_mem_dout3 (.A(mem_rd[7]), .Y(mem_dout[3]));
endmodule
