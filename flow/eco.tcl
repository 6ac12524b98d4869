source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# PARASITICS
# Extracted from the routed wires, one rule set for both corners.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
report_wns -max -digits 1
report_tns -max -digits 1
report_wns -min -digits 1
report_tns -min -digits 1

# NET PINS BEFORE
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_pins $net]
}
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}

# CLOCK PIN SLEW
# A leaf buffer that the tree builder legalized out of a macro channel drives its registers across
# the macros; on full-06's global routes twelve l1_result registers had 152.6 ps of clock slew at
# the slow corner. Register clock pins over LIMIT ps are gathered, per clock net, into groups
# within RADIUS um of the group's first pin, and each group gets a buffer at its centre.
proc split_slow_clock_leaves {limit radius cell} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set slow [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict lappend slow [[$iterm getNet] getName] $pin
  }
  set added 0
  dict for {net_name pins} $slow {
    while {[llength $pins] > 0} {
      lassign [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] found x0 y0
      set group {}
      set rest {}
      set sx 0.0
      set sy 0.0
      foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        if {(abs($x - $x0) + abs($y - $y0)) / $dbu <= $radius} {
          lappend group $pin
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
        } else {
          lappend rest $pin
        }
      }
      set pins $rest
      set cx [expr {$sx / [llength $group] / $dbu}]
      set cy [expr {$sy / [llength $group] / $dbu}]
      insert_buffer -buffer_cell $cell -load_pins $group -location [list $cx $cy] \
        -buffer_name eco_clk_$added -net_name eco_clk_net_$added
      puts [format "ECO: %d clock pins of %s to eco_clk_%d at (%.1f, %.1f)" [llength $group] $net_name $added $cx $cy]
      incr added
    }
  }
  puts "ECO: $added clock buffers for slow clock pins"
}

# REPAIR
remove_fillers
# The legalizer is set up before the first inserted buffer, which it places (a buffer inserted
# before that stopped the tool in the legalizer with signal 8).
detailed_placement
global_route -start_incremental
split_slow_clock_leaves 55 20 BUFx12_ASAP7_75t_SL
repair_design_helper
repair_timing_helper

# HOLD AT SCAN INPUTS
# A scan input shares its driver with the functional logic, where a hold buffer would cost setup,
# so repair_timing leaves these endpoints (RSZ-0064). A buffer right at the SI pin delays only the
# shift path, whose setup has most of the cycle to spare.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set hold_index 0
for {set round 0} {$round < 8} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] eq "SI"} { lappend pins $pin }
  }
  puts "ECO: round $round, [llength $pins] scan inputs below the hold margin"
  if {[llength $pins] == 0} break
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name eco_hold_$hold_index -net_name eco_hold_net_$hold_index
    incr hold_index
  }
}
puts "ECO: $hold_index buffers at scan inputs"
report_wns -min -digits 1
report_tns -min -digits 1

# LEGALIZE
# Cells that kept their place and master are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# CELL RECORD
# Every cell that the ECO added, resized or moved, with its move from where it stood before.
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

# CHANGED NETS
# A net whose pins changed or moved loses its wires and is routed again.
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr changed
}
puts "ECO: $changed nets to route again"
# The incremental global route works round the routed wires that stay, and in full-06 it ended with
# congestion (GRT-0116) on 3,267 changed nets. The detailed router, which the rest of the stage
# runs, resolves it; its own count is the measure.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ROUTE
# With the untouched nets' wires kept, the router took up every net's guide as well: its track
# assignment held 806,623 wires, and its first pass stood at 1,451,176 violations at 40% (full-06).
# Every signal net is therefore routed afresh from its guides, as in the B0 ECO; full-06's own
# routing from guides took 44 minutes.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
}
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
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

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_wns -max -digits 1
report_tns -max -digits 1
report_wns -min -digits 1
report_tns -min -digits 1

write_db $::env(RESULTS_DIR)/5_route.odb
