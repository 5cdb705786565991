*SPEF "IEEE 1481-1998"
*DESIGN "enable_table"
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

*D_NET core_root 3.6
*CONN
*I core_buffer:Y O
*I launch_reg:CLK I
*I reference_reg:CLK I
*I bank_reg:CLK I
*I cross_gate:CLK I
*I port_gate:CLK I
*I bank_gate:CLK I
*I quiet_gate:CLK I
*I held_gate:CLK I
*CAP
1 core_root:1 1.2
2 core_root:2 1.2
3 core_root:3 1.2
*RES
1 core_buffer:Y core_root:1 30
2 core_root:1 launch_reg:CLK 10
3 core_root:1 core_root:2 40
4 core_root:2 bank_reg:CLK 10
5 core_root:2 cross_gate:CLK 10
6 core_root:2 port_gate:CLK 10
7 core_root:2 core_root:3 40
8 core_root:3 reference_reg:CLK 10
9 core_root:3 bank_gate:CLK 10
10 core_root:3 quiet_gate:CLK 10
11 core_root:3 held_gate:CLK 10
*END

*D_NET host_root 1.0
*CONN
*I host_buffer:Y O
*I host_reg:CLK I
*I held_reg:CLK I
*CAP
1 host_root:1 1.0
*RES
1 host_buffer:Y host_root:1 30
2 host_root:1 host_reg:CLK 10
3 host_root:1 held_reg:CLK 10
*END

*D_NET cross_enable 1.5
*CONN
*I cross_and:Y O
*I cross_gate:ENA I
*CAP
1 cross_enable:1 1.5
*RES
1 cross_and:Y cross_enable:1 50
2 cross_enable:1 cross_gate:ENA 50
*END
