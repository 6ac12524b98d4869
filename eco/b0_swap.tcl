# B0 ECO, SWAP STEP
# Sets the threshold-flavour swaps that the routed round of eco/b0.tcl chose on the routed database
# it saved, by odb in a fresh session, where the wires stay (see A0's flow/eco_swap.tcl). Then the
# figures on the routed wires, the record of every cell that differs from A0, and B0's database.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(B0_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/b0_procs.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set mode $::env(B0_MODE)
puts "B0: swap step, $mode mode, on [file tail $::env(B0_INPUT)]"

# SWAPS
# Each line names the cell, its master on the routed database and the master chosen. A line that
# does not match the database, or a master of another footprint, stops the step.
set count 0
set file [open $::env(RESULTS_DIR)/b0_swaps.txt]
while {[gets $file line] >= 0} {
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "B0 swap: no cell $name" }
  if {[[$inst getMaster] getName] ne $from} { error "B0 swap: $name is [[$inst getMaster] getName], not $from" }
  set old [$inst getMaster]
  set new [$db findMaster $to]
  if {$new eq "NULL"} { error "B0 swap: no master $to" }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "B0 swap: $to does not have the footprint of $from"
  }
  $inst swapMaster $new
  incr count
}
close $file
puts "B0: $count cells swapped"

# WIRES
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend open_nets [$net getName]
}
if {[llength $open_nets] > 0} {
  error "B0 swap: [llength $open_nets] nets without wires, first [lrange $open_nets 0 9]"
}
puts "B0: every net with two or more pins has its wires"

# TIMING ON THE ROUTED WIRES
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(B0_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(B0_SPEF)
}
report_corners swapped

# ECO RECORD
# Every cell that differs from A0's database, fill, decap and taps aside. A move is the distance
# along x plus the distance along y.
set start [odb::dbDatabase_create]
odb::read_db $start $::env(B0_START)
set start_cells [dict create]
set start_count 0
foreach inst [[[$start getChip] getBlock] getInsts] {
  if {[physical_only [$inst getMaster]]} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  incr start_count
}

set record [open $::env(RESULTS_DIR)/b0_eco_cells.csv w]
puts $record "instance,change,a0_master,b0_master,a0_x_um,a0_y_um,b0_x_um,b0_y_um,move_um"
set counts [dict create added 0 resized 0 moved 0 removed 0]
set largest 0.0
set largest_name none
set touched 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical_only $master]} continue
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {![dict exists $start_cells $name]} {
    dict incr counts added
    incr touched
    puts $record [format "%s,added,,%s,,,%.3f,%.3f," $name [$master getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
    continue
  }
  lassign [dict get $start_cells $name] start_master start_x start_y start_orient
  dict unset start_cells $name
  set changes {}
  if {$start_master ne [$master getName]} {
    lappend changes resized
    dict incr counts resized
  }
  set move [expr {(abs($x - $start_x) + abs($y - $start_y)) / $dbu}]
  if {$move > 0 || $start_orient ne [$inst getOrient]} {
    lappend changes moved
    dict incr counts moved
    if {$move > $largest} {
      set largest $move
      set largest_name $name
    }
  }
  if {[llength $changes] == 0} continue
  incr touched
  puts $record [format "%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f,%.3f" $name [join $changes +] $start_master \
    [$master getName] [expr {$start_x / $dbu}] [expr {$start_y / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}] $move]
}
dict for {name cell} $start_cells {
  dict incr counts removed
  lassign $cell start_master start_x start_y start_orient
  puts $record [format "%s,removed,%s,,%.3f,%.3f,,," $name $start_master [expr {$start_x / $dbu}] [expr {$start_y / $dbu}]]
}
close $record
puts [format "B0: against A0, %d cells added, %d resized, %d moved, %d removed" \
  [dict get $counts added] [dict get $counts resized] [dict get $counts moved] [dict get $counts removed]]
puts [format "B0: %d of A0's %d cells touched (%.2f%%), largest move %.3f um (%s)" $touched $start_count \
  [expr {100.0 * $touched / $start_count}] $largest $largest_name]

write_db $::env(RESULTS_DIR)/$::env(B0_OUTPUT)
write_sdc $::env(RESULTS_DIR)/b0_$mode.sdc
