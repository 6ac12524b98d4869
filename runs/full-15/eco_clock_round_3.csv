net,pin,slew_ps,change,cell,from,to
