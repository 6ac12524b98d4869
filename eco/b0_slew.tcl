# B0 ECO, LAST SLEW REPAIR
# Runs after the swap step, the last step of the ECO that changes cells for setup, on its database
# and on the extracted wires that the swaps kept. Each earlier step repairs slew on estimated wires
# for the nets it changes, and the router's wires can then put a load over the limit, which the
# swap choice, with threshold-flavour swaps alone, cannot always bring back under it. This step
# reads the slew on the extracted wires at every corner of the ECO, in the mode that B0_MODE names.
# With no pin over the limit it changes nothing and passes its input on. Otherwise repair_design
# resizes or buffers the drivers by its own estimate, each net that the extracted wires still put
# over 93.5 ps gets a buffer halfway to its slow loads (split_slow_nets in eco/b0_procs.tcl), hold
# is repaired where it went below zero, the new and resized cells are legalized as in the rounds,
# and the nets it changed are routed with every other wire kept and extracted again.
#
# The session that B0_SLEW_LAST names is the ECO's last: after its own repair it reads the slew in
# func and then in shift mode at every corner, and a pin over the limit in either stops the ECO
# with an error and deletes the session's database, so that B0 writes no result with a slew
# violation. Otherwise it writes the record of the cells that differ from A0.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(B0_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/b0_procs.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set mode $::env(B0_MODE)
set last [expr {[info exists ::env(B0_SLEW_LAST)] && $::env(B0_SLEW_LAST) eq "1"}]
puts "B0: last slew repair, $mode mode, on [file tail $::env(B0_INPUT)]"
# The last session reads shift's constraints over func's (LAST CHECK below).
if {$last && $mode ne "func"} { error "B0: the last slew session runs in func mode, not $mode" }

set before [signal_net_pins]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# The fill comes out so that new cells find room, and goes in again at the end. A first
# legalization with nothing movable sets the legalizer up (see eco/b0.tcl). Both come before the
# parasitics are estimated, which a later change to the database leaves inconsistent (EST-0104).
# A session that changes nothing passes its input file on, so the fill it took out stays there.
remove_fillers
if {[legalize [dict create]]} {
  error "B0: the legalizer could not be set up on the routed placement"
}

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(B0_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(B0_SPEF)
}

# The pins over the SDC's limit at each corner of the ECO, as a dictionary from corner to a list of
# pin and slew. Without -scene the report reads one corner only, so each is read in turn. A line
# that names a violation in a form this procedure does not read stops the ECO.
proc slew_violators {} {
  set found [dict create]
  foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scene $corner
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
      if {[string first VIOLATED $line] < 0} continue
      if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin slew]} {
        error "B0: slew report line not read: $line"
      }
      lappend pins $pin $slew
    }
    dict set found $corner $pins
  }
  return $found
}

proc violation_count {found} {
  set count 0
  dict for {corner pins} $found { incr count [expr {[llength $pins] / 2}] }
  return $count
}

proc list_violators {when found} {
  dict for {corner pins} $found {
    puts "B0: $when, $::mode mode, $corner corner: [expr {[llength $pins] / 2}] pins over the slew limit"
    foreach {pin slew} $pins {
      puts "B0:   $pin $slew ps"
    }
  }
}

set found [slew_violators]
list_violators read $found
report_corners read
set output $::env(RESULTS_DIR)/$::env(B0_OUTPUT)
file delete -force $output

if {[violation_count $found] == 0} {
  puts "B0: no load over the slew limit in $mode mode, nothing changed"
  file copy -force $::env(B0_INPUT) $output
  if {[file normalize $::env(B0_SPEF)] ne [file normalize $::env(B0_OUTPUT_SPEF)]} {
    file copy -force $::env(B0_SPEF) $::env(B0_OUTPUT_SPEF)
  }
} else {
  set kept {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} { lappend kept $net }
  }
  foreach net $kept { $net setDoNotTouch 1 }

  # A new buffer's wires are estimated until the router lays them, so the split and the repair keep
  # the rounds' margin of 15% (93.5 ps).
  global_route -start_incremental
  set settled [dict create]
  set placed [open $::env(REPORTS_DIR)/b0_slew_${mode}_placed.csv w]
  puts $placed "instance,master,wanted_x_um,wanted_y_um,placed_x_um,placed_y_um,distance_um"
  set far 0
  set new_cells 0
  # repair_design goes first: a buffer inserted before it stops the resizer (EST-0104).
  repair_design -slew_margin 15 -verbose
  split_slow_nets 93.5 110 BUFx6f_ASAP7_75t_L
  place_changes
  for {set pass 1} {$pass <= 3} {incr pass} {
    repair_design -slew_margin 15 -verbose
    if {[place_changes] == 0} break
  }
  report_corners repaired
  if {[worst_slack -min] < 0} {
    repair_hold 0
    place_changes
  }
  close $placed
  puts "B0: $far of $new_cells new cells placed more than 5 um from where repair put them"
  report_corners "repaired and legalized"
  check_placement -verbose

  set changed [unroute_changed $before]
  puts "B0: $changed nets to route again"
  foreach net $kept { $net setDoNotTouch 0 }
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/b0_slew_${mode}_congestion.rpt
  if {$changed > 0} {
    route_touched $::env(REPORTS_DIR)/b0_slew_${mode}_drc.rpt
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # The database is written before the extraction, which drops the router's patches.
  write_db $output
  annotate $::env(B0_OUTPUT_SPEF)
  set found [slew_violators]
  list_violators "routed again" $found
  report_corners "routed again"
}

# LAST CHECK
if {$last} {
  set total [violation_count $found]
  # The shift constraints are read over the func ones: they define the clocks again and add the
  # case analysis of scan shift, which is what sets shift mode apart.
  set ::SIGNOFF_MODE shift
  set mode shift
  read_sdc $::env(B0_SDC)
  set_propagated_clock [all_clocks]
  set shift_found [slew_violators]
  list_violators "last check" $shift_found
  incr total [violation_count $shift_found]
  if {$total > 0} {
    file delete -force $output
    error "B0: $total pin and corner pairs over the slew limit after the last slew repair; B0 writes no result"
  }
  puts "B0: last check, no load over the slew limit in func or shift mode at any corner of the ECO"

  # ECO RECORD
  # Every cell of B0's result that differs from A0's database, fill, decap and taps aside, in the
  # form that the swap step writes; this one replaces it, since this step can add and resize cells.
  # A move is the distance along x plus the distance along y.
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
}
