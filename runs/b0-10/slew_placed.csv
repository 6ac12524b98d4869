instance,master,wanted_x_um,wanted_y_um,placed_x_um,placed_y_um,distance_um
b0_split_055591,BUFx6f_ASAP7_75t_L,57.536,65.677,57.780,65.610,0.311
load_slew55590,BUFx6f_ASAP7_75t_L,183.132,92.407,183.114,92.070,0.355
load_slew55589,BUFx6f_ASAP7_75t_L,183.024,89.032,183.006,88.020,1.030
wire55588,BUFx3_ASAP7_75t_L,130.386,9.484,160.110,8.910,30.298
wire55587,BUFx3_ASAP7_75t_L,126.673,9.540,160.164,8.640,34.391
wire55586,BUFx2_ASAP7_75t_L,98.473,61.920,98.496,61.020,0.923
wire55585,BUFx3_ASAP7_75t_L,88.454,66.875,88.452,66.150,0.727
