net,driver,driver_master,fanout,hpwl_um,worst_load_slew_ps,worst_load
clknet_6_56__leaf_core_clk_regs,clkbuf_6_56__f_core_clk_regs,BUFx16f_ASAP7_75t_SL,9,115.1,140.1,clkbuf_leaf_298_core_clk_regs/A
clknet_6_61__leaf_core_clk_regs,clkbuf_6_61__f_core_clk_regs,BUFx16f_ASAP7_75t_SL,11,112.4,122.0,clkbuf_leaf_118_core_clk_regs/A
clknet_6_25__leaf_core_clk_regs,clkbuf_6_25__f_core_clk_regs,BUFx16f_ASAP7_75t_SL,4,117.6,114.7,clkbuf_leaf_63_core_clk_regs/A
clknet_6_60__leaf_core_clk_regs,clkbuf_6_60__f_core_clk_regs,BUFx16f_ASAP7_75t_SL,14,83.5,110.9,clkbuf_leaf_109_core_clk_regs/A
clknet_0__069334_,clkbuf_0__069334_,BUFx16f_ASAP7_75t_SL,4,53.8,104.5,clkbuf_2_3_0__069334_/A
clknet_0__069396_,clkbuf_0__069396_,BUFx16f_ASAP7_75t_SL,4,54.3,91.3,clkbuf_2_3_0__069396_/A
clknet_2_0_0_core_clk,clkbuf_2_0_0_core_clk,BUFx12_ASAP7_75t_SL,6,103.9,87.8,clkbuf_leaf_4_core_clk/A
clknet_0__069343_,clkbuf_0__069343_,BUFx16f_ASAP7_75t_SL,4,74.7,81.8,clkbuf_2_2_0__069343_/A
clknet_0__069319_,clkbuf_0__069319_,BUFx16f_ASAP7_75t_SL,4,73.8,72.1,clkbuf_2_0_0__069319_/A
clknet_2_1_0_core_clk_regs,clkbuf_2_1_0_core_clk_regs,BUFx12_ASAP7_75t_SL,2,57.6,70.4,clkbuf_3_2_0_core_clk_regs/A
net33360,wire33531,BUFx6f_ASAP7_75t_SL,1,76.6,69.9,wire33530/A
clknet_3_5_0__069342_,clkbuf_3_5_0__069342_,BUFx12_ASAP7_75t_SL,6,83.5,67.0,eco_clk_447249/A
clknet_0__069328_,clkbuf_0__069328_,BUFx16f_ASAP7_75t_SL,4,54.2,64.7,clkbuf_2_1_0__069328_/A
clknet_0__069316_,clkbuf_0__069316_,BUFx16f_ASAP7_75t_SL,4,51.9,62.4,clkbuf_2_1_0__069316_/A
clknet_5_30_0_core_clk_regs,clkbuf_5_30_0_core_clk_regs,BUFx12_ASAP7_75t_SL,4,92.3,60.8,sram_clkbuf_10/A
clknet_6_31__leaf_core_clk_regs,clkbuf_6_31__f_core_clk_regs,BUFx16f_ASAP7_75t_SL,6,63.3,60.3,clkbuf_leaf_84_core_clk_regs/A
