pin,net,cell,slew_ps,limit_ps
eco_clksplit_20/A,core_clk_regs,BUFx16f_ASAP7_75t_SL,80.8,60
eco_clksplit_0/A,clknet_0__069849_,BUFx12_ASAP7_75t_SL,78.3,60
eco_clksplit_9/A,_069858_,BUFx16f_ASAP7_75t_SL,71.9,60
clksplit_68/A,core_clk_regs,BUFx16f_ASAP7_75t_SL,68.8,60
clksplit_41/A,_069852_,BUFx16f_ASAP7_75t_SL,68.7,60
clkbuf_0__069852_/A,_069852_,BUFx16f_ASAP7_75t_SL,66.0,60
clkbuf_2_2_0__069849_/A,clknet_0__069849_,BUFx12_ASAP7_75t_SL,64.2,60
clkbuf_2_3_0__069849_/A,clknet_0__069849_,BUFx12_ASAP7_75t_SL,62.5,60
eco_clksplit_15/A,delaynet_30_core_clk,BUFx12_ASAP7_75t_SL,61.3,60
clkbuf_0__069858_/A,_069858_,BUFx16f_ASAP7_75t_SL,61.1,60
_129947_/GCLK,_069858_,ICGx4_ASAP7_75t_SL,60.7,60
clkbuf_leaf_27_core_clk/A,clknet_2_0_0_core_clk,BUFx12_ASAP7_75t_SL,56.0,60
eco_clksplit_17/A,clknet_2_0_0_core_clk,BUFx16f_ASAP7_75t_SL,51.8,60
clkbuf_leaf_16_core_clk/A,delaynet_30_core_clk,BUFx12_ASAP7_75t_SL,51.4,60
clkbuf_0_core_clk_regs/A,core_clk_regs,BUFx16f_ASAP7_75t_SL,50.3,60
u_lookup_pipe.l1_result[4]$_DFFE_PP_/CLK,clknet_2_0__leaf__069852_,SDFHx1_ASAP7_75t_L,50.1,60
u_fabric_port.w_slot_data[1][49]$_DFFE_PP_/CLK,clknet_4_6__leaf__069857_,SDFHx1_ASAP7_75t_L,49.6,60
u_walker.gen_context[2].addr[0]$_DFFE_PP_/CLK,clknet_2_2__leaf__069902_,SDFHx1_ASAP7_75t_L,49.6,60
u_fabric_port.w_slot_data[1][39]$_DFFE_PP_/CLK,clknet_4_6__leaf__069857_,SDFHx1_ASAP7_75t_L,49.5,60
u_fabric_port.w_slot_data[1][50]$_DFFE_PP_/CLK,clknet_4_6__leaf__069857_,SDFHx1_ASAP7_75t_L,49.5,60
