pin,net,cell,slew_ps,limit_ps
_129947_/CLK,clknet_leaf_27_core_clk,ICGx8DC_ASAP7_75t_SL,55.8,60
_129946_/CLK,clknet_leaf_27_core_clk,ICGx4_ASAP7_75t_SL,53.2,60
u_fabric_port.w_slot_data[1][49]$_DFFE_PP_/CLK,clknet_4_6__leaf__069857_,SDFHx1_ASAP7_75t_L,50.2,60
u_fabric_port.w_slot_data[1][39]$_DFFE_PP_/CLK,clknet_4_6__leaf__069857_,SDFHx1_ASAP7_75t_L,50.1,60
u_fabric_port.w_slot_data[1][50]$_DFFE_PP_/CLK,clknet_4_6__leaf__069857_,SDFHx1_ASAP7_75t_L,50.1,60
u_lookup_pipe.l1_result[4]$_DFFE_PP_/CLK,clknet_2_0__leaf__069852_,SDFHx1_ASAP7_75t_L,50.1,60
u_fabric_port.w_slot_data[1][42]$_DFFE_PP_/CLK,clknet_4_6__leaf__069857_,SDFHx1_ASAP7_75t_L,49.9,60
u_walker.gen_context[2].addr[0]$_DFFE_PP_/CLK,clknet_2_2__leaf__069902_,SDFHx1_ASAP7_75t_L,49.7,60
u_fabric_port.w_slot_data[1][48]$_DFFE_PP_/CLK,clknet_4_6__leaf__069857_,SDFHx1_ASAP7_75t_L,49.3,60
u_fabric_port.w_slot_data[1][38]$_DFFE_PP_/CLK,clknet_4_6__leaf__069857_,SDFHx1_ASAP7_75t_L,49.3,60
clkload305/A,clknet_4_0__leaf__069857_,INVx3_ASAP7_75t_SL,48.1,60
clkload32/A,clksplit_net_58,CKINVDCx8_ASAP7_75t_SL,47.2,60
u_lookup_pipe.u_iotlb.way_gen[0].l3_way_ppn[16]$_DFFE_PP_/CLK,clknet_3_6__leaf__069817_,SDFHx1_ASAP7_75t_L,47.2,60
u_lookup_pipe.u_iotlb.way_gen[0].l3_way_ppn[21]$_DFFE_PP_/CLK,clknet_3_6__leaf__069817_,SDFHx1_ASAP7_75t_L,47.2,60
u_lookup_pipe.u_iotlb.way_gen[0].l3_way_ppn[18]$_DFFE_PP_/CLK,clknet_3_6__leaf__069817_,SDFHx1_ASAP7_75t_L,47.1,60
u_lookup_pipe.u_iotlb.way_gen[0].l3_way_ppn[14]$_DFFE_PP_/CLK,clknet_3_6__leaf__069817_,SDFHx1_ASAP7_75t_L,47.0,60
u_lookup_pipe.u_iotlb.way_gen[0].l3_way_ppn[12]$_DFFE_PP_/CLK,clknet_3_6__leaf__069817_,SDFHx1_ASAP7_75t_L,46.9,60
u_lookup_pipe.u_iotlb.way_gen[0].l3_way_ppn[17]$_DFFE_PP_/CLK,clknet_3_6__leaf__069817_,SDFHx1_ASAP7_75t_L,46.9,60
clkbuf_0_cfg_clk/A,cfg_clk,BUFx16f_ASAP7_75t_SL,46.4,60
u_lookup_pipe.u_iotlb.way_gen[0].l3_way_ppn[22]$_DFFE_PP_/CLK,clknet_3_6__leaf__069817_,SDFHx1_ASAP7_75t_L,46.3,60
