# SRAM CLOCK PINS
# Each SRAM gets a buffer of its own beside its clock pin, fed from the tree two levels above the
# leaf buffers next to it. Its clock then arrives about one buffer (30 to 40 ps) before the registers
# that drive its inputs, which costs the address path little and spares hold buffers on its write
# data. A pin hung straight on a tree net loads it with 25 fF and long wire, and slowed it by 200 ps.
proc clock_buffer_output {iterm} {
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || ![$iterm isInputSignal]} { return "" }
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal]} { return [$other getNet] }
  }
  return ""
}

proc driving_buffer_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
    return [[$inst findITerm A] getNet]
  }
  return ""
}

# Nets whose loads include leaf buffers, with those buffers.
proc leaf_parents {root} {
  set parents {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaves {}
    foreach iterm [$net getITerms] {
      set child [clock_buffer_output $iterm]
      if {$child eq "" || $child eq "NULL"} continue
      lappend queue $child
      foreach load [$child getITerms] {
        if {[$load isInputSignal] && [clock_buffer_output $load] eq ""} {
          lappend leaves [$iterm getInst]
          break
        }
      }
    }
    if {[llength $leaves] > 0} { lappend parents [list $net $leaves] }
  }
  return $parents
}

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set index 0
foreach {inst_name net_name} $::sram_clocks {
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set root [$block findNet $net_name]
  set source $root
  set best_distance inf
  foreach parent [leaf_parents $root] {
    lassign $parent net leaves
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set source $net
        set best_distance $distance
      }
    }
  }
  set upper [driving_buffer_input $source]
  if {$upper ne "" && $upper ne "NULL"} { set source $upper }

  set buffer [odb::dbInst_create $block $buffer_master "sram_clkbuf_$index"]
  set net [odb::dbNet_create $block "sram_clknet_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$pin_x - 4000}] $pin_y
  $buffer setPlacementStatus PLACED
  puts "CTS: $inst_name clk through sram_clkbuf_$index from [$source getName]"
  incr index
}
detailed_placement

# CONSTRAINTS ON THE BUILT TREE
# Port budgets follow the registers' mean arrival, so the SDC is read again once the tree exists.
set ::clock_tree_built 1
source $::env(DOURO_SDC)

source [file join [file dirname [info script]] cts_balance.tcl]
# The SRAM buffers above were added through the database, so the parasitics are estimated again
# before the resizer inserts anything (EST-0104 otherwise).
estimate_parasitics -placement
split_long_clock_nets 45 6
local_leaf_drivers BUFx12_ASAP7_75t_SL 25 15
balance_leaves core_clk BUFx4_ASAP7_75t_SL 15 3
estimate_parasitics -placement

orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_tree.sdc
if {[info exists ::env(CTS_TREE_ONLY)]} { return }

# REPAIR AT BOTH CORNERS
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_wns -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_wns -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
tee -file $::env(REPORTS_DIR)/4_cts_area.rpt -quiet { report_design_area }
report_wns -max -digits 1
report_wns -min -digits 1
