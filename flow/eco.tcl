source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# PARASITICS
# Extracted from the routed wires, one rule set for both corners. extract_parasitics alone leaves
# the timer without the wires in this OpenROAD: on full-06's routed database it then read hold at
# -46.9 ps (2,470 endpoints) and no setup miss, where the SPEF read back for each corner reads setup
# -19.2 ps at the slow corner and hold -0.6 ps at the fast one, as sign-off does. So the SPEF is
# written and read back for each corner. Nets that repair changes, which have no SPEF, take an
# estimate from their placement.
proc annotate {spef} {
  estimate_parasitics -placement
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
set_propagated_clock [all_clocks]
annotate $::env(OBJECTS_DIR)/5_4_eco_start.spef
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

# CLOCK NETS ON THE ROUTED WIRES
# The tree stage splits clock nets on the placement estimate, but in full-13 the routed wires read
# up to 117.6 ps at SS on nets that the estimate put under 45 ps (clknet_0__069847_, 31 fF and
# 3.9 kOhm routed). A clock net whose worst load reads over LIMIT ps at the slow corner on the routed
# wires is therefore cut here too. A second driver of the same master on the same input net, placed
# at the centre of the half of the loads further from the first, takes that half, and the first
# driver keeps its place. A net with one load gets a buffer halfway, and a clock gate the kit's
# strongest.
proc split_routed_clock_nets {limit} {
  set block [ord::get_db_block]
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]} continue
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
      if {[get_property $pin direction] ne "input"} continue
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $limit} { lappend over [list $net $worst] }
  }
  set index 0
  foreach entry $over {
    lassign $entry net slew
    set inst [[$net getFirstOutput] getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      if {[$master getName] ne "ICGx8DC_ASAP7_75t_SL"} {
        $inst swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
        puts [format "ECO: %s at %.1f ps, gate %s to ICGx8DC_ASAP7_75t_SL" [$net getName] $slew [$inst getName]]
      } else {
        puts [format "ECO: %s at %.1f ps behind the strongest gate, left" [$net getName] $slew]
      }
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
    lassign [$inst getLocation] dx dy
    set clone [odb::dbInst_create $block $master "eco_clksplit_$index"]
    set clone_net [odb::dbNet_create $block "eco_clksplit_net_$index"]
    $clone_net setSigType CLOCK
    if {[llength $loads] == 1} {
      lassign [lindex $loads 0] iterm lx ly
      [$clone findITerm A] connect $net
      [$clone findITerm Y] connect $clone_net
      $iterm disconnect
      $iterm connect $clone_net
      $clone setLocation [expr {($lx + $dx) / 2}] [expr {($ly + $dy) / 2}]
      $clone setPlacementStatus PLACED
      puts [format "ECO: %s at %.1f ps to one load, eco_clksplit_%d halfway" [$net getName] $slew $index]
      incr index
      continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set position [expr {$axis == 1 ? $dx : $dy}]
    if {abs([lindex $low 0 $axis] - $position) > abs([lindex $high end $axis] - $position)} {
      set far $low
          } else {
      set far $high
          }
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    foreach load $far {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    # The first driver keeps its place, which the legalizer holds.
    set sx 0
    set sy 0
    foreach load $far {
      incr sx [lindex $load 1]
      incr sy [lindex $load 2]
    }
    $clone setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
    $clone setPlacementStatus PLACED
    puts [format "ECO: %s at %.1f ps, %d of its %d loads to eco_clksplit_%d" [$net getName] $slew [llength $far] [llength $loads] $index]
    incr index
  }
  puts "ECO: [llength $over] clock nets over $limit ps on the routed wires, $index drivers added"
}

# OUTPUT PORTS
# repair_design leaves an output port's own slew alone: on full-06 an output driver stood 120 um
# from its pin at the west edge, and rp_ats_inv_data[94] had 354.1 ps of slew at sign-off. Each
# output whose slew is over LIMIT ps gets a chain of buffers on the line from its driver to its pin,
# no two more than STEP um apart. The chain starts at the pin and works back, each buffer taking
# the net that the driver still drives.
proc buffer_slow_outputs {limit step cell} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set added 0
  foreach port [all_outputs] {
    if {[get_property $port slew_max] <= $limit} continue
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found dx dy
    set box [$bterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set py [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set length [expr {(abs($dx - $px) + abs($dy - $py)) / $dbu}]
    set count [expr {int(ceil($length / $step)) - 1}]
    if {$count < 1} { set count 1 }
    for {set k 1} {$k <= $count} {incr k} {
      set f [expr {double($k) / ($count + 1)}]
      set x [expr {($px + ($dx - $px) * $f) / $dbu}]
      set y [expr {($py + ($dy - $py) * $f) / $dbu}]
      insert_buffer -buffer_cell $cell -net [[$driver getNet] getName] -location [list $x $y] \
        -buffer_name eco_port_$added -net_name eco_port_net_$added
      incr added
    }
    puts [format "ECO: %s, %.1f ps over %.1f um, %d buffers" $name [get_property $port slew_max] $length $count]
  }
  puts "ECO: $added buffers on output ports"
}

# REPAIR
remove_fillers
# The legalizer is set up before the first inserted buffer, which it places (a buffer inserted
# before that stopped the tool in the legalizer with signal 8).
detailed_placement
# New clock nets keep to the clock layers of the global route stage.
set_routing_layers -clock M4-M7
global_route -start_incremental
split_routed_clock_nets 50
# The resizer stops on nets changed through the database (EST-0104) until the wires are read again.
annotate $::env(OBJECTS_DIR)/5_4_eco_split.spef
split_slow_clock_leaves 55 20 BUFx12_ASAP7_75t_SL
# 100 ps leaves room for B0's 110 ps limit.
buffer_slow_outputs 100 40 BUFx6f_ASAP7_75t_L
repair_design_helper
repair_timing_helper -setup
# The kit's HB1xp67 to HB4xp67 hold cells, which the platform's list bars with *xp*, are freed for
# the hold repair alone: on full-06's placed database they took the hold buffers' area at global
# route from 802.0 to 673.2 um2 (run hold-01).
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells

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
# Every signal net is therefore routed afresh from its guides, as in the B0 ECO. The router runs in a
# session of its own (flow/eco_route.tcl), as in the flow's route stage, and writes its database
# before anything extracts parasitics: extract_parasitics drops the router's patches, and in
# full-07, whose ECO extracted before writing, sign-off's DRC found 28,300 V1 cuts without their
# M2 end-cap and its routing check thousands of corner-spacing faults.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
}
write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb

# The masters and places from before the ECO, for the cell record of flow/eco_swap.tcl.
set before_file [open $::env(RESULTS_DIR)/5_4_eco_before.txt w]
dict for {name master} $masters {
  puts $before_file [list $name $master {*}[dict get $places $name]]
}
close $before_file
