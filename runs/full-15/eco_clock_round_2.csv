net,pin,slew_ps,change,cell,from,to
clknet_leaf_27_core_clk,_129947_/CLK,61.5,driver resized,clkbuf_leaf_27_core_clk,BUFx12_ASAP7_75t_SL,BUFx24_ASAP7_75t_SL
clknet_2_0_0_core_clk,eco_clksplit_17/A,55.3,moved halfway to the driver 48.6 um away,eco_clksplit_17,52.272 55.080,71.307 49.815
