source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(B0_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set mode $::env(B0_MODE)
puts "B0: $mode mode on [file tail $::env(B0_INPUT)]"

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}

source [file dirname [info script]]/b0_procs.tcl

# Extraction alone leaves the timer without parasitics in this OpenROAD, so the SPEF is written and
# read back for each corner.
proc annotate {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# ROUND START
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_pins $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# LEGALIZER
# Only cells that the ECO adds or resizes may move: every other cell is locked around each
# legalization and placed again after it. A first pass with nothing movable sets the legalizer up
# before any buffer is inserted (in A0's ECO, a buffer inserted before that stopped the tool in the
# legalizer with signal 8), and moves no cell.
proc legalize {movable args} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $movable [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set failed [catch {detailed_placement {*}$args} message]
  foreach inst $locked { $inst setPlacementStatus PLACED }
  return $failed
}

remove_fillers
if {[legalize [dict create]]} {
  error "B0: the legalizer could not be set up on A0's placement"
}
global_route -start_incremental

# PARASITICS
# Routed nets take the extracted SPEF. Nets without wires, which an earlier round changed, keep an
# estimate from their placement, as does every net that repair changes. Estimates from global routes
# slowed hold repair to about 25 endpoints a minute.
estimate_parasitics -placement
annotate $::env(OBJECTS_DIR)/b0_${mode}_start.spef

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
# extraction and sign-off's. Setup slack is protected.
set hold_margin 5
# The kit's HB1xp67 to HB4xp67 hold cells, which the platform's list bars with *xp*, are freed for
# the hold repair alone, as in A0's ECO: they give more delay for their area than buffers, so
# fewer cells are added.
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
set_dont_use $hold_cells

# DELAY BUFFERS
# repair_timing leaves an endpoint whose driver also feeds setup-critical logic (RSZ-0064). A buffer
# at the endpoint's own pin delays that path alone. An endpoint without 50 ps of setup slack, or on
# a port, keeps its miss and is listed.
set delay_cell BUFx2_ASAP7_75t_L
set delay_index 0
set left {}
for {set round 0} {$round < 8} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || [get_property $pin slack_max] < 50} {
      dict set left [get_full_name $pin] [format %.1f [get_property $path slack]]
      continue
    }
    lappend pins $pin
  }
  puts "B0: round $round, [llength $pins] endpoints for delay buffers"
  if {[llength $pins] == 0} break
  foreach pin $pins {
    while {[$block findInst b0_hold_$delay_index] ne "NULL"} { incr delay_index }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name b0_hold_$delay_index -net_name b0_hold_net_$delay_index
  }
}
dict for {name slack} $left {
  puts "B0: hold left at $name, $slack ps"
}
report_corners repaired

# LEGALIZE
# New cells are legalized first, in the legalizer's own window, since a chain of hold buffers can
# need several rows. Resized cells follow within 4 um along the row and 1 um across it. Every other
# cell stays locked, so it keeps its place. Each pass takes the cells added or resized since the
# last one; settled holds every cell already legalized, with its master then.
#
# NEW CELLS' PLACES
# Every new cell, where repair put it and where the legalizer placed it, goes to the record. A0 left
# free room near its flops for this ECO (scripts/eco_room.tcl); a cell that found none within 5 um is
# listed.
set settled [dict create]
set placed [open $::env(REPORTS_DIR)/b0_${mode}_placed.csv w]
puts $placed "instance,master,wanted_x_um,wanted_y_um,placed_x_um,placed_y_um,distance_um"
set far 0
set new_cells 0

proc place_changes {} {
  set added [dict create]
  set resized [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $::settled $name]} {
      if {[dict get $::settled $name] ne $master} { dict set resized $name 1 }
    } elseif {![dict exists $::masters $name]} {
      dict set added $name 1
    } elseif {[dict get $::masters $name] ne $master} {
      dict set resized $name 1
    }
  }
  puts "B0: [dict size $added] cells added and [dict size $resized] resized since the last legalization"
  set wanted [dict create]
  foreach name [dict keys $added] {
    dict set wanted $name [[$::block findInst $name] getLocation]
  }
  if {[legalize $added]} {
    error "B0: the new cells could not be legalized"
  }
  dict for {name location} $wanted {
    set inst [$::block findInst $name]
    lassign $location wx wy
    lassign [$inst getLocation] px py
    set distance [expr {(abs($px - $wx) + abs($py - $wy)) / $::dbu}]
    puts $::placed [format "%s,%s,%.3f,%.3f,%.3f,%.3f,%.3f" $name [[$inst getMaster] getName] \
      [expr {$wx / $::dbu}] [expr {$wy / $::dbu}] [expr {$px / $::dbu}] [expr {$py / $::dbu}] $distance]
    if {$distance > 5.0} {
      puts [format "B0: %s placed %.1f um from where repair put it" $name $distance]
      incr ::far
    }
    incr ::new_cells
  }
  # Should a resized cell find no room in the window, it is placed without one, and the record shows
  # how far it went.
  if {[legalize $resized -max_displacement {4 1}]} {
    puts "B0: a resized cell found no room within the window, legalizing without it"
    legalize $resized
  }
  foreach name [concat [dict keys $added] [dict keys $resized]] {
    dict set ::settled $name [[[$::block findInst $name] getMaster] getName]
  }
  return [expr {[dict size $added] + [dict size $resized]}]
}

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
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr changed
}
puts "B0: $changed nets to route again"
foreach net $kept { $net setDoNotTouch 0 }
# The A0 placement leaves global-route overflow in places, which must not stop the ECO's own nets.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/b0_${mode}_congestion.rpt

# ROUTE
# The detailed router goes over the whole block, however small the change, so only the last round
# routes, and an earlier round leaves its nets with global routes. With A0's other wires kept, the
# router stopped over an hour in with DRT-1231 (a pin without access point) on six flop inputs, so
# every signal net is routed afresh from its guides. ASAP7 has no antenna rules.
if {!$::env(B0_ROUTE)} {
  write_db $::env(RESULTS_DIR)/$::env(B0_OUTPUT)
  write_sdc $::env(RESULTS_DIR)/b0_$mode.sdc
  exit
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
}
detailed_route -output_drc $::env(REPORTS_DIR)/b0_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The routed database is written before the extraction, which drops the router's patches (A0's ECO
# in full-07 extracted first, and sign-off's DRC found 28,300 V1 cuts without their M2 end-cap).
write_db $::env(RESULTS_DIR)/b0_routed.odb
write_sdc $::env(RESULTS_DIR)/b0_$mode.sdc
set routed_spef $::env(OBJECTS_DIR)/b0_routed.spef
annotate $routed_spef
report_corners routed

# The threshold-flavour swaps that setup and slew still need on the new wires are chosen in func
# mode by eco/b0_choose.tcl, and set by eco/b0_swap.tcl on the database written above.
