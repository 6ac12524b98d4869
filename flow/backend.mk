# CLOCK TREE
# Timing is repaired once the SDC has been read again on the built tree.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -balance_levels \
                                -buf_list BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 10

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# FINAL REPORT
# Sign-off analyses the grid from the bumps, so the flow's own drop analysis is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
