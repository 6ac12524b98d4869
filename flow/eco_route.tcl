# ECO STAGE, ROUTING
# Routes every signal net of the repaired database afresh from its guides, in a session of its own
# and with the arguments of the flow's route stage, then antenna check, fill and supply connection.
# The database is written before any extraction, which would drop the router's patches.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_route.sdc
set_propagated_clock [all_clocks]

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 -drc_report_iter_step 5]
foreach {variable flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
                         VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                         DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[env_var_exists_and_non_empty $variable]} {
    lappend route_args $flag $::env($variable)
  }
}
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
