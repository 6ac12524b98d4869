# REPAIR ON THE GLOBAL ROUTES
# After the tree, the placement estimate put setup at 0.0 ps, while the global routes' parasitics
# gave -335.8 ps on the same database, on data nets whose routes run much longer than their
# placement estimate (run full-04). Slew, load and setup are repaired here on the routes, so that
# detailed routing starts with timing nearly met. Hold follows, with the margin of the tree stage.

# CLOCK ON THE GLOBAL ROUTES
# The tree was balanced on placement estimates. Its leaves are balanced again here on the routes that
# they will have, and the port budgets, which follow the registers' mean arrival, are set again.
set ::clock_tree_built 1
source $::env(DOURO_SDC)
source [file join [file dirname [info script]] cts_balance.tcl]
balance_leaves core_clk BUFx4_ASAP7_75t_SL 15 2 global_routing grtbal
source $::env(DOURO_SDC)

estimate_parasitics -global_routing
report_wns -max -digits 1
report_tns -max -digits 1
report_wns -min -digits 1
report_tns -min -digits 1

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_setup.rpt

estimate_parasitics -global_routing
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt

estimate_parasitics -global_routing
check_placement -verbose
set report $::env(REPORTS_DIR)/5_1_grt_timing.rpt
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1 >> $report
report_wns -max -digits 1
report_tns -max -digits 1
report_wns -min -digits 1
report_tns -min -digits 1
