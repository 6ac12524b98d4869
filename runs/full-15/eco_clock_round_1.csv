net,pin,slew_ps,change,cell,from,to
core_clk_regs,eco_clksplit_20/A,80.8,driver resized,clkbuf_regs_0_core_clk,BUFx16f_ASAP7_75t_SL,BUFx24_ASAP7_75t_SL
core_clk_regs,eco_clksplit_20/A,80.8,moved halfway to the driver 117.7 um away,eco_clksplit_20,36.180 101.790,85.860 92.610
clknet_0__069849_,eco_clksplit_0/A,78.2,driver resized,clkbuf_0__069849_,BUFx16f_ASAP7_75t_SL,BUFx24_ASAP7_75t_SL
clknet_0__069849_,eco_clksplit_0/A,78.2,moved halfway to the driver 42.1 um away,eco_clksplit_0,84.294 67.500,68.795 73.035
_069858_,eco_clksplit_9/A,71.9,driver resized,_129947_,ICGx4_ASAP7_75t_SL,ICGx8DC_ASAP7_75t_SL
_069858_,eco_clksplit_9/A,71.9,moved halfway to the driver 52.9 um away,eco_clksplit_9,106.812 8.910,131.365 10.813
core_clk_regs,clksplit_68/A,68.8,moved halfway to the driver 63.5 um away,clksplit_68,88.236 99.630,111.888 91.530
_069852_,clksplit_41/A,68.8,moved halfway to the driver 53.5 um away,clksplit_41,138.780 108.540,116.731 103.828
_069852_,clkbuf_0__069852_/A,66.1,moved halfway to the driver 41.5 um away,clkbuf_0__069852_,133.704 96.660,114.193 97.888
clknet_0__069849_,clkbuf_2_2_0__069849_/A,64.1,moved halfway to the driver 23.7 um away,clkbuf_2_2_0__069849_,66.420 89.100,59.858 83.835
clknet_0__069849_,clkbuf_2_3_0__069849_/A,62.4,moved halfway to the driver 25.5 um away,clkbuf_2_3_0__069849_,66.420 90.990,59.858 84.780
delaynet_30_core_clk,eco_clksplit_15/A,61.3,driver resized,delaybuf_30_core_clk,BUFx16f_ASAP7_75t_SL,BUFx24_ASAP7_75t_SL
delaynet_30_core_clk,eco_clksplit_15/A,61.3,moved halfway to the driver 72.9 um away,eco_clksplit_15,134.892 99.900,108.836 89.505
clknet_2_0_0_core_clk,clkbuf_leaf_27_core_clk/A,56.0,driver resized,clkbuf_2_0_0_core_clk,BUFx12_ASAP7_75t_SL,BUFx24_ASAP7_75t_SL
clknet_2_0_0_core_clk,clkbuf_leaf_27_core_clk/A,56.0,moved halfway to the driver 69.4 um away,clkbuf_leaf_27_core_clk,114.426 2.430,100.493 23.220
