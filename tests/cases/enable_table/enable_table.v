// Clock gates on clk_core with enables from core and host registers and from ports
module enable_table (clk_core, clk_host, test_en, start, host_start, go, quiet, data_in, data_out);
  input clk_core;
  input clk_host;
  input test_en;
  input start;
  input host_start;
  input go;
  input quiet;
  input data_in;
  output data_out;
  wire core_root, host_root;
  wire launch_n, launch_1, launch_2, launch_3, host_n, host_1, cross_enable, cross_clock, cross_n;
  wire reference_n, go_1, go_2, port_clock, port_n;
  wire bank_enable, bank_clock, bank_n;
  wire quiet_clock, quiet_n;
  wire held_n, held_1, held_enable, held_clock, held_sink_n;

  BUFx4_ASAP7_75t_R core_buffer (.A(clk_core), .Y(core_root));
  BUFx4_ASAP7_75t_R host_buffer (.A(clk_host), .Y(host_root));

  // Enable from a core register through three inverters, and across from a host register
  DFFHQNx1_ASAP7_75t_R launch_reg (.CLK(core_root), .D(start), .QN(launch_n));
  INVx1_ASAP7_75t_R launch_inv1 (.A(launch_n), .Y(launch_1));
  INVx1_ASAP7_75t_R launch_inv2 (.A(launch_1), .Y(launch_2));
  INVx1_ASAP7_75t_R launch_inv3 (.A(launch_2), .Y(launch_3));
  DFFHQNx1_ASAP7_75t_R host_reg (.CLK(host_root), .D(host_start), .QN(host_n));
  INVx1_ASAP7_75t_R host_inv (.A(host_n), .Y(host_1));
  AND2x2_ASAP7_75t_R cross_and (.A(launch_3), .B(host_1), .Y(cross_enable));
  ICGx1_ASAP7_75t_R cross_gate (.CLK(core_root), .ENA(cross_enable), .SE(test_en), .GCLK(cross_clock));
  DFFHQNx1_ASAP7_75t_R cross_sink (.CLK(cross_clock), .D(data_in), .QN(cross_n));

  // Enable from a port whose input delay counts from reference_reg's clock pin
  DFFHQNx1_ASAP7_75t_R reference_reg (.CLK(core_root), .D(data_in), .QN(reference_n));
  BUFx2_ASAP7_75t_R go_buffer1 (.A(go), .Y(go_1));
  BUFx2_ASAP7_75t_R go_buffer2 (.A(go_1), .Y(go_2));
  ICGx1_ASAP7_75t_R port_gate (.CLK(core_root), .ENA(go_2), .SE(test_en), .GCLK(port_clock));
  DFFHQNx1_ASAP7_75t_R port_sink (.CLK(port_clock), .D(data_in), .QN(port_n));

  DFFHQNx1_ASAP7_75t_R bank_reg (.CLK(core_root), .D(start), .QN(bank_enable));
  ICGx1_ASAP7_75t_R bank_gate (.CLK(core_root), .ENA(bank_enable), .SE(test_en), .GCLK(bank_clock));
  DFFHQNx1_ASAP7_75t_R bank_sink (.CLK(bank_clock), .D(data_in), .QN(bank_n));

  ICGx1_ASAP7_75t_R quiet_gate (.CLK(core_root), .ENA(quiet), .SE(test_en), .GCLK(quiet_clock));
  DFFHQNx1_ASAP7_75t_R quiet_sink (.CLK(quiet_clock), .D(data_in), .QN(quiet_n));

  // Enable from a host register alone
  DFFHQNx1_ASAP7_75t_R held_reg (.CLK(host_root), .D(host_start), .QN(held_n));
  INVx1_ASAP7_75t_R held_inv (.A(held_n), .Y(held_1));
  BUFx2_ASAP7_75t_R held_buffer (.A(held_1), .Y(held_enable));
  ICGx1_ASAP7_75t_R held_gate (.CLK(core_root), .ENA(held_enable), .SE(test_en), .GCLK(held_clock));
  DFFHQNx1_ASAP7_75t_R held_sink (.CLK(held_clock), .D(data_in), .QN(held_sink_n));

  INVx1_ASAP7_75t_R out_inverter (.A(cross_n), .Y(data_out));
endmodule
