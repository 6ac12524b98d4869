# ECO STAGE, SWAP CHOICE
# On the routed database of flow/eco_route.tcl and its extracted wires, chooses the threshold-
# flavour swaps that setup and slew still need, and writes them as a list that flow/eco_swap.tcl
# sets.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_routed.odb 5_route.sdc
set block [ord::get_db_block]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# PARASITICS
# extract_parasitics alone leaves the timer without the wires in this OpenROAD (see flow/eco.tcl),
# so the SPEF is written and read back for each corner.
proc annotate {spef} {
  estimate_parasitics -placement
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
set_propagated_clock [all_clocks]
set routed_spef $::env(OBJECTS_DIR)/5_4_eco_routed.spef
annotate $routed_spef
report_wns -max -digits 1
report_tns -max -digits 1
report_wns -min -digits 1
report_tns -min -digits 1
puts "ECO: [sta::max_slew_violation_count] slew violations on the routed wires"

# SLOW DRIVERS AFTER ROUTING
# A pin that is still over the slew limit on the new wires gets its driver swapped to the fastest
# flavour of the same cell, which keeps the footprint, the pins and the wires.
proc swap_slow_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set swapped 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set block [ord::get_db_block]
    # A name that the database does not resolve is reported and left, not guessed at.
    if {[catch {
      if {[string first / $name] >= 0} {
        set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
      } else {
        set net [[$block findBTerm $name] getNet]
      }
      $net getName
    } err]} {
      puts "ECO: $name over the slew limit, not found in the database ($err)"
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} fast]} continue
      set new [[ord::get_db] findMaster $fast]
      if {$new eq "NULL"} continue
      # Every corner holds a library cell of that name: the first stands for them all.
      replace_cell [$inst getName] [lindex [get_lib_cells */$fast] 0]
      puts "ECO: $name over the slew limit, [$inst getName] from $master to $fast"
      incr swapped
    }
  }
  return $swapped
}

set routed_masters [dict create]
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}

# SETUP ON THE NEW WIRES
# The router lays every net again, and the repair above saw the nets that it changed through
# placement estimates. On full-06 setup at the slow corner stood at +10 ps before routing and at
# -25.1 ps (43 endpoints, walker start_entry and l4_req to gen_context, and two axi_wdata outputs)
# after it; in full-07 at -47.8 ps. The last repair swaps threshold flavours alone: the flavours of
# a cell share its footprint and pins, so the wires stay as routed and the extracted SPEF stays
# exact. Since the timer takes a placement estimate for a changed net, the SPEF is read again after
# each round and the round repeats while a miss remains.
# This session only chooses the swaps. A swap outside an incremental global route stops the tool
# in the global router's callback (signal 11 in GlobalRouter::addDirtyNet), and inside one the
# callback takes the wires off every net of a swapped cell: in full-07, 236 nets were left without
# wires and sign-off's LVS found them open. The choice is therefore written as a list of masters,
# which flow/eco_swap.tcl sets by odb on the saved routed database in a fresh session, where the
# wires stay.
global_route -start_incremental
set last -1e9
for {set round 0} {$round < 6} {incr round} {
  set worst [worst_slack -max]
  puts [format "ECO: setup round %d, worst slack %.1f ps" $round $worst]
  # A round that gained nothing ends them: no faster flavour is left on the worst path.
  if {$worst >= 0 || $worst <= $last} break
  set last $worst
  # The resizer stops (EST-0104) while nets wait for new parasitics, so they get an estimate first,
  # and the SPEF is read over it.
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $routed_spef
  }
  repair_timing -setup -sequence vt_swap -setup_margin 5 -skip_last_gasp -verbose
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $routed_spef
  }
}
for {set round 0} {$round < 3} {incr round} {
  set swapped [swap_slow_drivers]
  puts "ECO: slew round $round, $swapped drivers swapped"
  if {$swapped == 0} break
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $routed_spef
  }
}
report_wns -max -digits 1
report_tns -max -digits 1
report_wns -min -digits 1
report_tns -min -digits 1
puts "ECO: [sta::max_slew_violation_count] slew violations after the swaps, in this session's timing"

# SWAP LIST
# A cell that was added or removed here, rather than swapped, would need routing that this stage
# does not do, so it stops the stage.
set swaps [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_masters $name]} {
    error "ECO: $name was added after routing"
  }
  set master [[$inst getMaster] getName]
  if {[dict get $routed_masters $name] ne $master} {
    puts $swaps [list $name [dict get $routed_masters $name] $master]
    incr count
  }
}
close $swaps
if {[llength [$block getInsts]] != [dict size $routed_masters]} {
  error "ECO: cells were removed after routing"
}
puts "ECO: $count cells to swap on the routed database"
