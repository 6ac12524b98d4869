# LEAF BALANCING
# The tree builder leaves the sinks in the macro channels and the far north band 60 to 90 ps later
# than the rest. Early leaf drivers get buffers ahead of their clock input until each is within
# a step of the target, the 90th percentile of the leaves as built, at the slow corner. That narrows the
# skew that hold repair and the port windows pay for, and leaves the latest sinks as they are.
proc leaf_drivers {clock corner} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || [string match sram_clkbuf_* [$driver getName]]} continue
    dict lappend found [$driver getName] [expr {[dict get $corners $corner] * 1e12}]
  }
  set leaves {}
  dict for {name times} $found {
    dict set leaves $name [expr {[tcl::mathfunc::max {*}$times]}]
  }
  return $leaves
}

proc balance_leaves {clock cell step rounds} {
  set block [ord::get_db_block]
  set target ""
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set leaves [leaf_drivers $clock slow]
    set times [lsort -real [dict values $leaves]]
    # The target is set once: every buffer added upstream delays the rest too.
    if {$target eq ""} {
      set target [lindex $times [expr {int([llength $times] * 0.9)}]]
    }
    set added 0
    dict for {name time} $leaves {
      set count [expr {int(($target - $time) / $step)}]
      if {$count < 1} continue
      set inst [$block findInst $name]
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      set pin [get_pins "$name/$input"]
      for {set k 0} {$k < $count} {incr k} {
        # Without explicit names insert_buffer crashes in this build of OpenROAD.
        insert_buffer -buffer_cell $cell -load_pins $pin -location [lmap v [$inst getLocation] { expr {$v / 1000.0} }] \
          -buffer_name "clkbal_${round}_$added" -net_name "clkbal_net_${round}_$added"
        incr added
      }
    }
    puts [format "CTS balance %s round %d: %d leaves from %.1f to %.1f ps, target %.1f, %d buffers" \
      $clock $round [llength $times] [lindex $times 0] [lindex $times end] $target $added]
    if {$added == 0} break
  }
  detailed_placement
}
