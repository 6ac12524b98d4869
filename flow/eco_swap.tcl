# ECO STAGE, SWAPS
# Sets the threshold-flavour swaps that flow/eco_choose.tcl chose on the routed database of
# flow/eco_route.tcl, by odb in a fresh session. A flavour shares its cell's footprint and pins, and
# odb's swapMaster keeps the wires here, where the global router has no incremental state (a trial
# on full-07's routed database: 71 swaps, no net lost its wires). Then the checks of the routed
# wires and timing, the cell record, and the stage's result, 5_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_routed.odb 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend names [$net getName]
  }
  return $names
}

# SWAPS
# Each line names the cell, its master on the routed database and the master chosen. A line that
# does not match the database stops the stage.
set count 0
set file [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
while {[gets $file line] >= 0} {
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "ECO swap: no cell $name" }
  if {[[$inst getMaster] getName] ne $from} { error "ECO swap: $name is [[$inst getMaster] getName], not $from" }
  set old [$inst getMaster]
  set new [$db findMaster $to]
  if {$new eq "NULL"} { error "ECO swap: no master $to" }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "ECO swap: $to does not have the footprint of $from"
  }
  $inst swapMaster $new
  incr count
}
close $file
puts "ECO swap: $count cells swapped"

# WIRES
# Every net with two or more pins still has its wires, or the stage stops.
set open_nets [unrouted_nets]
if {[llength $open_nets] > 0} {
  error "ECO swap: [llength $open_nets] nets without wires, first [lrange $open_nets 0 9]"
}
puts "ECO swap: every net with two or more pins has its wires"

# TIMING
# The SPEF that the first part extracted from the same wires, read for each corner.
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_4_eco_routed.spef
}
report_wns -max -digits 1
report_tns -max -digits 1
report_wns -min -digits 1
report_tns -min -digits 1
puts "ECO swap: [sta::max_slew_violation_count] slew violations"

# CELL RECORD
# Every cell that the ECO added, resized or moved, with its move from where it stood before.
set masters [dict create]
set places [dict create]
set file [open $::env(RESULTS_DIR)/5_4_eco_before.txt]
while {[gets $file line] >= 0} {
  lassign $line name master x y
  dict set masters $name $master
  dict set places $name [list $x $y]
}
close $file
set record [open $::env(REPORTS_DIR)/5_4_eco_cells.csv w]
puts $record "cell,master,change,move_um"
set counts [dict create added 0 resized 0 moved 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $name] || [string match TAP* $name]} continue
  lassign [$inst getLocation] x y
  if {![dict exists $masters $name]} {
    set change added
    set move 0.0
  } else {
    lassign [dict get $places $name] x0 y0
    set move [expr {(abs($x - $x0) + abs($y - $y0)) / $dbu}]
    if {[dict get $masters $name] ne $master} {
      set change resized
    } elseif {$move > 0} {
      set change moved
    } else {
      continue
    }
  }
  dict incr counts $change
  puts $record [format "%s,%s,%s,%.3f" $name $master $change $move]
}
set removed 0
dict for {name master} $masters {
  if {[string match FILLER* $name]} continue
  if {[$block findInst $name] eq "NULL"} {
    puts $record "$name,$master,removed,0.000"
    incr removed
  }
}
close $record
puts "ECO: $removed cells removed, [dict get $counts added] cells added, [dict get $counts resized] resized, [dict get $counts moved] moved"

write_db $::env(RESULTS_DIR)/5_route.odb
