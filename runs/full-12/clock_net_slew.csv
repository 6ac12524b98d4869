net,driver,driver_master,fanout,hpwl_um,worst_load_slew_ps,worst_load
clknet_6_57__leaf_core_clk_regs,clkbuf_6_57__f_core_clk_regs,BUFx16f_ASAP7_75t_SL,9,91.7,91.8,clkbuf_leaf_178_core_clk_regs/A
clknet_3_7_0_core_clk_regs,clkbuf_3_7_0_core_clk_regs,BUFx12_ASAP7_75t_SL,5,102.9,89.9,clksplit_3/A
clknet_0__069318_,clkbuf_0__069318_,BUFx16f_ASAP7_75t_SL,4,71.2,85.7,clkbuf_2_1_0__069318_/A
clknet_0__069397_,clkbuf_0__069397_,BUFx16f_ASAP7_75t_SL,4,54.5,77.3,clkbuf_2_3_0__069397_/A
clknet_0__069343_,clkbuf_0__069343_,BUFx16f_ASAP7_75t_SL,4,74.7,73.7,clkbuf_2_0_0__069343_/A
clknet_0__069319_,clkbuf_0__069319_,BUFx16f_ASAP7_75t_SL,4,73.8,73.1,clkbuf_2_2_0__069319_/A
clknet_0__069328_,clkbuf_0__069328_,BUFx16f_ASAP7_75t_SL,4,54.2,67.9,clkbuf_2_3_0__069328_/A
clknet_5_28_0_core_clk_regs,clkbuf_5_28_0_core_clk_regs,BUFx12_ASAP7_75t_SL,3,110.3,66.1,clksplit_1/A
clknet_6_27__leaf_core_clk_regs,clkbuf_6_27__f_core_clk_regs,BUFx16f_ASAP7_75t_SL,6,81.6,60.4,clkbuf_leaf_83_core_clk_regs/A
clknet_2_0__leaf__069348_,clkbuf_2_0__f__069348_,BUFx16f_ASAP7_75t_SL,9,93.9,60.2,eco_clk_045100/A
