# B0 ECO, SLEW ON THE ROUTED WIRES
# The rounds of eco/b0.tcl repair slew on parasitics that routing then changes: the wires of the
# nets they touch are estimated from the placement until the router lays them. In b0-03, 13 data pins
# came out of the router over 110 ps (worst 139.6 ps at SS). This step reads the routed database
# and its extracted wires, repairs slew where the wires are known, then hold, which a resized driver
# can shorten, legalizes the cells it adds or resizes as the rounds do, routes the nets it changed,
# and keeps every other wire. It runs once a mode (B0_MODE), func first, and writes the database
# (B0_OUTPUT) and its extracted wires (B0_OUTPUT_SPEF). A session that changes nothing routes
# nothing, and its wires are those it read.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(B0_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/b0_procs.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set mode $::env(B0_MODE)
puts "B0: slew on the routed wires, $mode mode, on [file tail $::env(B0_INPUT)]"

set before [signal_net_pins]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The fill of the routed round comes out, so that new cells find room, and goes in again at the end.
# A first legalization with nothing movable sets the legalizer up (see eco/b0.tcl).
remove_fillers
if {[legalize [dict create]]} {
  error "B0: the legalizer could not be set up on the routed placement"
}

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(B0_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Every net takes its extracted wires. A net that repair changes gets an estimate from its
# placement, which the resizer needs while the net waits for the router (EST-0104).
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(B0_SPEF)
}
set kept {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} { lappend kept $net }
}
foreach net $kept { $net setDoNotTouch 1 }
report_corners routed

# REPAIR
# The margin of the rounds (15%, 93.5 ps) stays: a net that this step changes is again estimated
# until the router lays it, but it is a short one, between a driver and a new buffer or a resized
# cell. In the prototype of this step on b0-03's routed database, slew repair alone took hold at FF
# from -0.4 to -9.6 ps, so hold is repaired after it as in the rounds. Swaps of slower flavours
# follow in eco/b0_choose.tcl, on this step's wires.
global_route -start_incremental
set settled [dict create]
set placed [open $::env(REPORTS_DIR)/b0_post_${mode}_placed.csv w]
puts $placed "instance,master,wanted_x_um,wanted_y_um,placed_x_um,placed_y_um,distance_um"
set far 0
set new_cells 0
repair_design -slew_margin 15 -verbose
# Loads that repair_design passes on its own estimate of their wires, although the extracted wires
# put them over 93.5 ps, get a buffer halfway (split_slow_nets in eco/b0_procs.tcl). On b0-03's
# routed database, after repair_design, this placed 71 buffers, and setup at SS went from -57.2 to
# -38.9 ps with the shorter wires.
split_slow_nets 93.5 110 BUFx6f_ASAP7_75t_L
repair_hold 5
place_changes
for {set pass 1} {$pass <= 3} {incr pass} {
  repair_design -slew_margin 15 -verbose
  if {[place_changes] == 0} break
}
close $placed
puts "B0: $far of $new_cells new cells placed more than 5 um from where repair put them"
report_corners repaired
check_placement -verbose

set changed [unroute_changed $before]
puts "B0: $changed nets to route again"
foreach net $kept { $net setDoNotTouch 0 }
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/b0_post_${mode}_congestion.rpt
if {$changed > 0} {
  route_touched $::env(REPORTS_DIR)/b0_post_${mode}_drc.rpt
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before the extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/$::env(B0_OUTPUT)
write_sdc $::env(RESULTS_DIR)/b0_post_$mode.sdc
if {$changed > 0} {
  annotate $::env(B0_OUTPUT_SPEF)
} else {
  file copy -force $::env(B0_SPEF) $::env(B0_OUTPUT_SPEF)
}
report_corners "routed again"
