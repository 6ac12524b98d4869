create_clock -name core_clk -period 1000 [get_ports core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_max_transition -clock_path 60 [all_clocks]
