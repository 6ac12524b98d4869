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

# With ESTIMATE "global_routing" the leaves are judged on the global routes, which are routed again
# around the new buffers in each round; PREFIX keeps the names of each stage's buffers apart.
proc balance_leaves {clock cell step rounds {estimate placement} {prefix clkbal}} {
  set block [ord::get_db_block]
  set target ""
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -$estimate
    set leaves [leaf_drivers $clock slow]
    set times [lsort -real [dict values $leaves]]
    # The target is set once: every buffer added upstream delays the rest too.
    if {$target eq ""} {
      set target [lindex $times [expr {int([llength $times] * 0.9)}]]
    }
    if {$estimate eq "global_routing"} { global_route -start_incremental }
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
          -buffer_name "${prefix}_${round}_$added" -net_name "${prefix}_net_${round}_$added"
        incr added
      }
    }
    puts [format "CTS balance %s round %d (%s): %d leaves from %.1f to %.1f ps, target %.1f, %d buffers" \
      $clock $round $estimate [llength $times] [lindex $times 0] [lindex $times end] $target $added]
    if {$estimate eq "global_routing"} {
      detailed_placement
      global_route -end_incremental
    }
    if {$added == 0} break
  }
  if {$estimate eq "placement"} { detailed_placement }
}

# LOCAL LEAF DRIVERS
# A leaf buffer that the builder legalized out of a macro channel drives its registers across the
# macros: in the tree of run cts-03 a BUFx16f 42 um west of twelve l1_result registers gave them 190 ps
# of clock slew on the global routes. Where a leaf net's registers lie within SPREAD um of their
# centre and its driver is more than DISTANCE um away, a buffer at that centre takes them over.
proc local_leaf_drivers {cell distance spread} {
  set block [ord::get_db_block]
  set inserted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $loads] < 2} continue
    set leaf 1
    set sx 0.0
    set sy 0.0
    foreach iterm $loads {
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [$master isBlock]} { set leaf 0; break }
      lassign [$iterm getAvgXY] found x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    if {!$leaf} continue
    set cx [expr {$sx / [llength $loads]}]
    set cy [expr {$sy / [llength $loads]}]
    set far 0.0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set far [expr {max($far, abs($x - $cx) + abs($y - $cy))}]
    }
    lassign [$driver getLocation] dx dy
    set away [expr {(abs($dx - $cx) + abs($dy - $cy)) / 1000.0}]
    if {$away <= $distance || $far / 1000.0 > $spread} continue
    # The database's names carry the escapes that get_pins expects.
    set pins {}
    foreach iterm $loads {
      lappend pins {*}[get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    if {[llength $pins] != [llength $loads]} {
      error "local_leaf_drivers: [llength $pins] of [llength $loads] sinks of [$net getName] found"
    }
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]] \
      -buffer_name "clklocal_$inserted" -net_name "clklocal_net_$inserted"
    puts [format "CTS local driver: %d sinks of %s %.1f um from %s" [llength $loads] [$net getName] $away [$driver getName]]
    incr inserted
  }
  puts "CTS local drivers: $inserted buffers"
}

# LONG CLOCK NETS
# Every pin of the clock network, the inputs of the tree's own buffers included, is held to the 60 ps
# clock transition at every corner, and B0 may not change the tree. In full-10 four sixth-level nets,
# each a BUFx16f driving leaf buffers across 83 to 118 um, read 110.9 to 140.1 ps at their loads at SS.
# The routed wires read slower than the placement estimate: in full-12, split at 85 ps on the
# estimate, a net left unsplit read 91.8 ps at SS routed, so the flow splits at 45 ps on the estimate.
# A clock net whose worst load slew on the placement estimate exceeds LIMIT ps gets a
# second driver of the same master on the same input net: the loads are cut at the median along the
# net's longer side, the new driver takes the half further from the old one, and each driver stands
# at the centre of its half. Rounds repeat, so that an input net that the new drivers load too much is
# split in its turn. A net with one load gets a buffer of its driver's master halfway instead, and a
# net driven by a clock gate gets the kit's strongest gate (ICGx8DC, same pins).
proc worst_clock_load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq ""} { error "split_long_clock_nets: no slew at [get_full_name $pin]" }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

proc split_long_clock_nets {limit rounds} {
  set block [ord::get_db_block]
  set index 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    # Slews on the changed nets are found only by a timing update.
    sta::worst_slack_cmd max
    set over {}
    set upsized {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set driver_master [[$driver getInst] getMaster]
      set gated [string match ICG* [$driver_master getName]]
      if {!$gated && ![string match BUF* [$driver_master getName]]} continue
      set slew [worst_clock_load_slew $net]
      if {$slew <= $limit} continue
      # A clock gate that is too weak for its net becomes the strongest gate of its flavour.
      if {$gated} {
        if {[$driver_master getName] eq "ICGx8DC_ASAP7_75t_SL"} {
          puts [format "CTS split: %s at %.1f ps is driven by the strongest gate and is left" [$net getName] $slew]
          continue
        }
        [$driver getInst] swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
        puts [format "CTS split round %d: %s at %.1f ps, gate %s to ICGx8DC_ASAP7_75t_SL" \
          $round [$net getName] $slew [[$driver getInst] getName]]
        lappend upsized $net
        continue
      }
      lappend over [list $net $slew]
    }
    foreach entry $over {
      lassign $entry net slew
      set inst [[$net getFirstOutput] getInst]
      # A long wire to one load, such as a port net that repair buffered, gets a buffer halfway.
      if {[llength [$net getITerms]] < 3} {
        set load ""
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} { set load $iterm }
        }
        if {$load eq ""} { error "split_long_clock_nets: [$net getName] has no load pin" }
        lassign [$load getAvgXY] found lx ly
        lassign [$inst getLocation] dx dy
        set middle [odb::dbInst_create $block [$inst getMaster] "clksplit_$index"]
        set middle_net [odb::dbNet_create $block "clksplit_net_$index"]
        $middle_net setSigType CLOCK
        [$middle findITerm A] connect $net
        [$middle findITerm Y] connect $middle_net
        $load disconnect
        $load connect $middle_net
        $middle setLocation [expr {($lx + $dx) / 2}] [expr {($ly + $dy) / 2}]
        $middle setPlacementStatus PLACED
        puts [format "CTS split round %d: %s at %.1f ps to one load, clksplit_%d halfway" $round [$net getName] $slew $index]
        incr index
        continue
      }
      lassign [$inst getLocation] dx dy
      set loads {}
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
        lappend xs $x
        lappend ys $y
      }
      set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
      set sorted [lsort -integer -index $axis $loads]
      set half [expr {[llength $sorted] / 2}]
      set low [lrange $sorted 0 [expr {$half - 1}]]
      set high [lrange $sorted $half end]
      set position [expr {$axis == 1 ? $dx : $dy}]
      if {abs([lindex $low 0 $axis] - $position) > abs([lindex $high end $axis] - $position)} {
        set far $low
        set near $high
      } else {
        set far $high
        set near $low
      }

      set clone [odb::dbInst_create $block [$inst getMaster] "clksplit_$index"]
      set clone_net [odb::dbNet_create $block "clksplit_net_$index"]
      $clone_net setSigType CLOCK
      [$clone findITerm A] connect [[$inst findITerm A] getNet]
      [$clone findITerm Y] connect $clone_net
      foreach load $far {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $clone_net
      }
      foreach {cell half_loads} [list $clone $far $inst $near] {
        set sx 0
        set sy 0
        foreach load $half_loads {
          incr sx [lindex $load 1]
          incr sy [lindex $load 2]
        }
        $cell setLocation [expr {$sx / [llength $half_loads]}] [expr {$sy / [llength $half_loads]}]
        $cell setPlacementStatus PLACED
      }
      puts [format "CTS split round %d: %s at %.1f ps, %d of its %d loads to clksplit_%d" \
        $round [$net getName] $slew [llength $far] [llength $loads] $index]
      incr index
    }
    puts "CTS split round $round: [llength $over] clock nets over $limit ps split, [llength $upsized] gates upsized"
    if {[llength $over] + [llength $upsized] == 0} break
    detailed_placement
  }
  estimate_parasitics -placement
}
