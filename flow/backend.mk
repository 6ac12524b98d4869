# CLOCK TREE
# Timing is repaired once the SDC has been read again on the built tree. SLVT buffers took 60 ps
# off the insertion delay at the slow corner. Register clusters of at most 10 sinks within 25 um
# (the builder chose 10 within 50) took the skew from 82.3 to 73.3 ps and the insertion delay
# from 467.6 to 458.4 ps at the slow corner, on the placement of full-03 (run cts-02). An own trunk
# from the port and ribs in the macro channels were tried there too, and both added insertion delay.
# The clock gates sit on a tree of their own, whose leaf nets the builder let span 168 um; they are
# held to 30 um. The double-spaced rule on the upper clock nets is left off, since on the global
# routes it made them detour round the supply straps (run cts-03).
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx16f_ASAP7_75t_SL \
                                -sink_clustering_size 10 -sink_clustering_max_diameter 25 \
                                -macro_clustering_size 4 -macro_clustering_max_diameter 30 \
                                -apply_ndr none
export HOLD_SLACK_MARGIN      = 10

# GLOBAL ROUTE
# The repair after global routing took 78 minutes in full-01, most of it on hold, and stalled in
# full-02. Timing is repaired after the tree with a 10 ps margin; what routing leaves is to be
# repaired on the routed database.
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/grt_pre.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# DETAILED ROUTE
# The router runs its normal passes, and antennas are repaired after it. A run that stops
# converging is stopped by hand (runs/ records where).

# FINAL REPORT
# Sign-off analyses the grid from the bumps, so the flow's own drop analysis is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
