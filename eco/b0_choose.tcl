# B0 ECO, SWAP CHOICE
# Chooses, on the routed database that the routed round of eco/b0.tcl saved and on its extracted
# wires, the threshold-flavour swaps that setup and slew still need, in the mode that B0_MODE names
# (func, where setup is tight; shift has over 800 ps of setup slack). It writes them as a list;
# eco/b0_swap.tcl sets them.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(B0_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/b0_procs.tcl
set block [ord::get_db_block]
set mode $::env(B0_MODE)
puts "B0: swap choice, $mode mode, on [file tail $::env(B0_INPUT)]"

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(B0_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set routed_spef $::env(B0_SPEF)
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $routed_spef
}
set kept {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} { lappend kept $net }
}
report_corners routed

# ON THE NEW WIRES
# The router lays every net again, and on A0 (full-06) that took setup at the slow corner from
# +10 ps before routing to -25.1 ps after it, and left 16 pins over the slew limit. What remains is
# repaired by threshold-flavour swaps alone: the flavours of a cell share its footprint and pins,
# so the wires stay as routed and the SPEF stays exact. The clock tree's nets are kept again, and a
# driver on a clock net is never swapped. Each round gives the changed nets an estimate, since the
# resizer stops (EST-0104) while nets wait for parasitics, reads the SPEF over it, and repairs. A swap
# outside an incremental global route stops the tool in the global router's callback (signal 11),
# so the rounds run inside one, and there the callback takes the wires off every net of a swapped
# cell (A0's ECO stage in full-07 left 236 nets open that way). So this session only chooses the
# swaps: it saves the routed database first and writes the choice as a list of masters, which
# eco/b0_swap.tcl sets by odb on the saved database in a fresh session, where the wires stay.
proc swap_slow_drivers {} {
  # Without -scene the report reads one corner only, so each is read in turn.
  set text ""
  foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scene $corner
    append text [sta::redirect_string_end] "\n"
  }
  set swapped 0
  set seen [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    # A name that the database does not resolve is reported and left, not guessed at.
    if {[catch {
      if {[string first / $name] >= 0} {
        set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
      } else {
        set net [[$::block findBTerm $name] getNet]
      }
      set type [$net getSigType]
    } err]} {
      puts "B0: $name over the slew limit, not found in the database ($err)"
      continue
    }
    if {$type eq "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} fast]} continue
      if {[[ord::get_db] findMaster $fast] eq "NULL"} continue
      # Every corner holds a library cell of that name: the first stands for them all.
      replace_cell [$inst getName] [lindex [get_lib_cells */$fast] 0]
      puts "B0: $name over the slew limit, [$inst getName] from $master to $fast"
      incr swapped
    }
  }
  return $swapped
}

proc read_routed {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::routed_spef
  }
}

set routed_masters [dict create]
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}

# Sign-off's extraction read an output path of b0-07 6.9 ps slower than this session's SPEF
# (rp_ats_inv_data[94]: +5.2 ps here, -1.7 ps at sign-off), so swaps go on to a 12 ps margin.
set setup_margin 12
foreach net $kept { $net setDoNotTouch 1 }
global_route -start_incremental
set last -1e9
for {set round 0} {$round < 6} {incr round} {
  set worst [worst_slack -max]
  puts [format "B0: setup round %d, worst slack %.1f ps" $round $worst]
  # A round that gained nothing ends them: no faster flavour is left on the worst path.
  if {$worst >= $setup_margin || $worst <= $last} break
  set last $worst
  estimate_parasitics -placement
  read_routed
  repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -skip_last_gasp -verbose
  read_routed
}
for {set round 0} {$round < 3} {incr round} {
  set swapped [swap_slow_drivers]
  puts "B0: slew round $round, $swapped drivers swapped"
  if {$swapped == 0} break
  read_routed
}
report_corners "swapped, this session's timing"

# SWAP LIST
# A cell added or removed here, rather than swapped, would need routing that is not done, so it
# stops the ECO.
set swaps [open $::env(RESULTS_DIR)/b0_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_masters $name]} { error "B0: $name was added after routing" }
  set master [[$inst getMaster] getName]
  if {[dict get $routed_masters $name] ne $master} {
    puts $swaps [list $name [dict get $routed_masters $name] $master]
    incr count
  }
}
close $swaps
if {[llength [$block getInsts]] != [dict size $routed_masters]} { error "B0: cells were removed after routing" }
puts "B0: $count cells to swap on the routed database"

