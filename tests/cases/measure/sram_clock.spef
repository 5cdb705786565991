*SPEF "IEEE 1481-1998"
*DESIGN "sram_clock"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clk I

*D_NET clk 0.8
*CONN
*P clk I
*I clock_root:A I
*CAP
1 clk:1 0.8
*RES
1 clk clk:1 20
2 clk:1 clock_root:A 20
*END

*D_NET clk_root 2.4
*CONN
*I clock_root:Y O
*I enable_reg:CLK I
*I clock_gate:CLK I
*CAP
1 clk_root:1 1.2
2 clk_root:2 1.2
*RES
1 clock_root:Y clk_root:1 30
2 clk_root:1 enable_reg:CLK 15
3 clk_root:1 clk_root:2 30
4 clk_root:2 clock_gate:CLK 15
*END

*D_NET clk_gated 3.0
*CONN
*I clock_gate:GCLK O
*I data_reg:CLK I
*I hold_reg:CLK I
*I memory:clk I
*CAP
1 clk_gated:1 1.0
2 clk_gated:2 2.0
*RES
1 clock_gate:GCLK clk_gated:1 25
2 clk_gated:1 data_reg:CLK 10
3 clk_gated:1 hold_reg:CLK 10
4 clk_gated:1 clk_gated:2 40
5 clk_gated:2 memory:clk 10
*END
