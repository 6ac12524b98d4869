pin,net,cell,slew_ps,limit_ps
u_fabric_port.w_slot_data[1][49]$_DFFE_PP_/CLK,clknet_4_6__leaf__069857_,SDFHx1_ASAP7_75t_L,50.5,60
_129947_/CLK,clknet_leaf_27_core_clk,ICGx8DC_ASAP7_75t_SL,50.4,60
u_fabric_port.w_slot_data[1][39]$_DFFE_PP_/CLK,clknet_4_6__leaf__069857_,SDFHx1_ASAP7_75t_L,50.4,60
u_fabric_port.w_slot_data[1][50]$_DFFE_PP_/CLK,clknet_4_6__leaf__069857_,SDFHx1_ASAP7_75t_L,50.4,60
u_fabric_port.w_slot_data[1][42]$_DFFE_PP_/CLK,clknet_4_6__leaf__069857_,SDFHx1_ASAP7_75t_L,50.2,60
u_fabric_port.w_slot_data[1][48]$_DFFE_PP_/CLK,clknet_4_6__leaf__069857_,SDFHx1_ASAP7_75t_L,49.7,60
u_fabric_port.w_slot_data[1][38]$_DFFE_PP_/CLK,clknet_4_6__leaf__069857_,SDFHx1_ASAP7_75t_L,49.6,60
u_walker.gen_context[2].addr[0]$_DFFE_PP_/CLK,clknet_2_2__leaf__069902_,SDFHx1_ASAP7_75t_L,49.2,60
u_lookup_pipe.l1_result[4]$_DFFE_PP_/CLK,clknet_2_0__leaf__069852_,SDFHx1_ASAP7_75t_L,48.9,60
_129946_/CLK,clknet_leaf_27_core_clk,ICGx4_ASAP7_75t_SL,48.7,60
u_lookup_pipe.u_iotlb.way_gen[0].l3_way_ppn[15]$_DFFE_PP_/CLK,clknet_3_5__leaf__069817_,SDFHx1_ASAP7_75t_L,48.6,60
u_lookup_pipe.u_iotlb.way_gen[0].l3_way_ppn[19]$_DFFE_PP_/CLK,clknet_3_5__leaf__069817_,SDFHx1_ASAP7_75t_L,48.4,60
u_lookup_pipe.u_iotlb.way_gen[0].l3_way_ppn[20]$_DFFE_PP_/CLK,clknet_3_5__leaf__069817_,SDFHx1_ASAP7_75t_L,48.2,60
u_lookup_pipe.u_iotlb.way_gen[0].l3_way_ppn[23]$_DFFE_PP_/CLK,clknet_3_5__leaf__069817_,SDFHx1_ASAP7_75t_L,48.1,60
u_lookup_pipe.u_iotlb.way_gen[0].l3_way_ppn[29]$_DFFE_PP_/CLK,clknet_3_5__leaf__069817_,SDFHx1_ASAP7_75t_L,47.5,60
u_lookup_pipe.u_iotlb.way_gen[0].l3_way_ppn[31]$_DFFE_PP_/CLK,clknet_3_5__leaf__069817_,SDFHx1_ASAP7_75t_L,47.1,60
u_lookup_pipe.u_iotlb.way_gen[0].l3_way_ppn[35]$_DFFE_PP_/CLK,clknet_3_5__leaf__069817_,SDFHx1_ASAP7_75t_L,46.8,60
clkbal_1_146835875/A,clknet_2_2_0__069904_,BUFx4_ASAP7_75t_SL,45.9,60
clkbuf_2_3_0__069803_/A,clknet_0__069803_,BUFx12_ASAP7_75t_SL,45.9,60
clkbal_1_149435901/A,clknet_2_2_0__069904_,BUFx4_ASAP7_75t_SL,45.8,60
