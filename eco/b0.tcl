source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(B0_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set mode $::env(B0_MODE)
puts "B0: $mode mode on [file tail $::env(B0_INPUT)]"
source [file dirname [info script]]/b0_procs.tcl

# ROUND START
set before [signal_net_pins]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# LEGALIZER
# Only cells that the ECO adds or resizes may move (legalize in eco/b0_procs.tcl). A first pass with
# nothing movable sets the legalizer up before any buffer is inserted (in A0's ECO, a buffer inserted
# before that stopped the tool in the legalizer with signal 8), and moves no cell.
remove_fillers
if {[legalize [dict create]]} {
  error "B0: the legalizer could not be set up on A0's placement"
}
global_route -start_incremental

# PARASITICS
# Every net takes the extracted wires of the database read (B0_SPEF: A0's final SPEF, then the SPEF
# that the func round writes), and every net that repair changes an estimate from its placement.
# Estimates from global routes slowed hold repair to about 25 endpoints a minute. The SPEF is read,
# not extracted here, since extraction drops the router's patches from the wires in the session,
# and this session writes the database.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(B0_SPEF)
}

# CONSTRAINTS
# The B0 SDC picks its mode from SIGNOFF_MODE, and sets port budgets from the built tree's mean
# arrival once clock_tree_built is set.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(B0_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# CLOCK TREE
# The tree is frozen for B0, so its nets are kept from every repair. Its buffers and gates drive
# only those nets, so repair resizes none of them. A gate itself can't be kept, or its enable could
# not be buffered (ODB-1211). The flags are cleared again before the database is written.
set kept {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} { lappend kept $net }
}
foreach net $kept { $net setDoNotTouch 1 }
puts "B0: [llength $kept] clock nets kept"
report_corners before

# SLEW
# Repair aims 15% under the limit (93.5 ps for 110), since nets that repair changes are timed on
# estimates from their placement until they are routed.
set slew_margin 15
repair_design -slew_margin $slew_margin -verbose

# HOLD
# Repair aims 5 ps past the 10 ps uncertainty at both corners, for the difference between this
# extraction and sign-off's, with setup slack protected (repair_hold in eco/b0_procs.tcl).
repair_hold 5
report_corners repaired

# LEGALIZE
# New cells are legalized first, then resized ones in a small window, and every new cell's place
# goes to the record (place_changes in eco/b0_procs.tcl).
set settled [dict create]
set placed [open $::env(REPORTS_DIR)/b0_${mode}_placed.csv w]
puts $placed "instance,master,wanted_x_um,wanted_y_um,placed_x_um,placed_y_um,distance_um"
set far 0
set new_cells 0
place_changes

# SLEW ON THE LEGALIZED PLACES
# A buffer that the legalizer takes away from where repair put it drives a longer wire than repair
# assumed: in b0-02 the legalizer moved 54 of the func round's wire buffers by 5.1 to 18.2 um, and
# sign-off then read 9 data pins over 110 ps (worst 143.8 ps at SS, behind one of those buffers).
# Slew repair therefore runs again on the legalized places, and its new cells are legalized in turn,
# until a pass changes nothing.
for {set pass 1} {$pass <= 3} {incr pass} {
  repair_design -slew_margin $slew_margin -verbose
  if {[place_changes] == 0} break
}
close $placed
puts "B0: $far of $new_cells new cells placed more than 5 um from where repair put them"
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "B0: $added cells added and $resized resized in the $mode round"
report_corners legalized
check_placement -verbose

# CHANGED NETS
set changed [unroute_changed $before]
puts "B0: $changed nets to route again"
foreach net $kept { $net setDoNotTouch 0 }
# The A0 placement leaves global-route overflow in places, which must not stop the ECO's own nets.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/b0_${mode}_congestion.rpt

# ROUTE
# The func round routes every signal net again from its guides (route_all in eco/b0_procs.tcl), as
# b0-03 did. In b0-04, routing its 3,581 nets with A0's other wires kept stopped twice with DRT-1231
# on flop inputs that the ECO had not touched, and the third attempt ended with 875 violations that
# 60 passes did not reduce. Both rounds' wires are then B0's own, and the shift round, which changes
# a few nets, routes only those (route_touched), as the post-route step does. A round that left its
# nets with global routes for the next one to route (b0-04's first try) gave the detailed router
# 3,591 nets without wires and 3,533,287 violations in its first pass, then a crash (signal 11), so
# each round routes in the session that changed the nets. ASAP7 has no antenna rules.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { incr unrouted }
}
puts "B0: $unrouted nets without wires"
if {$::env(B0_ROUTE) eq "all"} {
  route_all $::env(REPORTS_DIR)/b0_${mode}_drc.rpt
} else {
  route_touched $::env(REPORTS_DIR)/b0_${mode}_drc.rpt
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The routed database is written before the extraction, which drops the router's patches (A0's ECO
# in full-07 extracted first, and sign-off's DRC found 28,300 V1 cuts without their M2 end-cap).
write_db $::env(RESULTS_DIR)/$::env(B0_OUTPUT)
write_sdc $::env(RESULTS_DIR)/b0_$mode.sdc
annotate $::env(B0_OUTPUT_SPEF)
report_corners routed

# Slew is repaired again on the routed wires by eco/b0_post.tcl. The threshold-flavour swaps that
# setup and slew still need after that are chosen in func mode by eco/b0_choose.tcl, and set by
# eco/b0_swap.tcl.
