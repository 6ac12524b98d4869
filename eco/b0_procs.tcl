# Procedures shared by the B0 ECO's rounds (eco/b0.tcl), its post-route slew repair
# (eco/b0_post.tcl), its swap choice (eco/b0_choose.tcl) and its swap step (eco/b0_swap.tcl).

proc physical_only {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]] ||
        [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]}
}

proc corner_slack {side corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

proc report_corners {when} {
  foreach corner $::env(CORNERS) {
    puts [format "B0: %s, %s mode, %s corner: setup %s ps, hold %s ps" $when $::mode $corner \
      [corner_slack max $corner] [corner_slack min $corner]]
  }
  puts "B0: $when, $::mode mode: [sta::max_slew_violation_count] slew violations"
}

# The pins of a net, each with its cell, place and master: a net whose list differs after the ECO
# is routed again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}

proc signal_net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [net_pins $net]
  }
  return $pins
}

# Extraction alone leaves the timer without parasitics in this OpenROAD, so the SPEF is written and
# read back for each corner.
proc annotate {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# LEGALIZER
# Only cells that the ECO adds or resizes may move: every other cell is locked around each
# legalization and placed again after it.
proc legalize {movable args} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $movable [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set failed [catch {detailed_placement {*}$args} message]
  foreach inst $locked { $inst setPlacementStatus PLACED }
  return $failed
}

# New cells are legalized first, in the legalizer's own window, since a chain of hold buffers can
# need several rows. Resized cells follow within 4 um along the row and 1 um across it. Every other
# cell stays locked, so it keeps its place. Each pass takes the cells added or resized since the
# last one; ::settled holds every cell already legalized, with its master then, and ::masters the
# masters at the start of the session.
#
# Every new cell, where repair put it and where the legalizer placed it, goes to the record
# (::placed). A0 left free room near its flops for this ECO (scripts/eco_room.tcl); a cell that found
# none within 5 um is listed.
proc place_changes {} {
  set added [dict create]
  set resized [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $::settled $name]} {
      if {[dict get $::settled $name] ne $master} { dict set resized $name 1 }
    } elseif {![dict exists $::masters $name]} {
      dict set added $name 1
    } elseif {[dict get $::masters $name] ne $master} {
      dict set resized $name 1
    }
  }
  puts "B0: [dict size $added] cells added and [dict size $resized] resized since the last legalization"
  set wanted [dict create]
  foreach name [dict keys $added] {
    dict set wanted $name [[$::block findInst $name] getLocation]
  }
  clear_of_macros [dict keys $added]
  if {[legalize $added]} {
    error "B0: the new cells could not be legalized"
  }
  dict for {name location} $wanted {
    set inst [$::block findInst $name]
    lassign $location wx wy
    lassign [$inst getLocation] px py
    set distance [expr {(abs($px - $wx) + abs($py - $wy)) / $::dbu}]
    puts $::placed [format "%s,%s,%.3f,%.3f,%.3f,%.3f,%.3f" $name [[$inst getMaster] getName] \
      [expr {$wx / $::dbu}] [expr {$wy / $::dbu}] [expr {$px / $::dbu}] [expr {$py / $::dbu}] $distance]
    if {$distance > 5.0} {
      puts [format "B0: %s placed %.1f um from where repair put it" $name $distance]
      incr ::far
    }
    incr ::new_cells
  }
  # Should a resized cell find no room in the window, it is placed without one, and the record shows
  # how far it went.
  if {[legalize $resized -max_displacement {4 1}]} {
    puts "B0: a resized cell found no room within the window, legalizing without it"
    legalize $resized
  }
  foreach name [concat [dict keys $added] [dict keys $resized]] {
    dict set ::settled $name [[[$::block findInst $name] getMaster] getName]
  }
  return [expr {[dict size $added] + [dict size $resized]}]
}

# CELLS WANTED OVER A MACRO
# Repair places a buffer along the net's Steiner tree and takes no account of the SRAMs, so in b0-06
# 173 of the 178 new cells placed more than 5 um from where repair put them had been put over a
# macro. The legalizer then takes such a cell to the nearest free site, which can lie behind the
# driver: wire50497 was put over u_prq.u_ram_low 17 um past its driver and placed 4 um before it,
# so its load stayed 95 um away and read 120.9 ps at SS. Before legalization, each new cell that
# lies over a macro or its row halo is therefore moved along the line towards the centre of its
# loads to where that line leaves the macro, and the legalizer starts from there. A cell whose
# loads lie over the same macro (an SRAM pin) is left where it is.
proc clear_of_macros {names} {
  set halo [expr {round(2.5 * $::dbu)}]
  set boxes {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set moved 0
  foreach name $names {
    set inst [$::block findInst $name]
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {[$box xMin] + $width / 2.0}]
    set y [expr {[$box yMin] + $height / 2.0}]

    # Centre of the cell's loads
    set sx 0.0
    set sy 0.0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        lassign [$load getAvgXY] found lx ly
        if {!$found} continue
        set sx [expr {$sx + $lx}]
        set sy [expr {$sy + $ly}]
        incr loads
      }
    }
    if {$loads == 0} continue
    set cx [expr {$sx / $loads}]
    set cy [expr {$sy / $loads}]

    # Step out of each macro on the line to the loads, through abutting macros too
    set start [list $x $y]
    for {set step 0} {$step < 4} {incr step} {
      set inside ""
      foreach b $boxes {
        lassign $b x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set inside $b }
      }
      if {$inside eq ""} break
      lassign $inside x0 y0 x1 y1
      set dx [expr {$cx - $x}]
      set dy [expr {$cy - $y}]
      set exit 2.0
      if {$dx > 0} { set exit [expr {min($exit, ($x1 - $x) / $dx)}] }
      if {$dx < 0} { set exit [expr {min($exit, ($x0 - $x) / $dx)}] }
      if {$dy > 0} { set exit [expr {min($exit, ($y1 - $y) / $dy)}] }
      if {$dy < 0} { set exit [expr {min($exit, ($y0 - $y) / $dy)}] }
      if {$exit >= 1.0} break
      set length [expr {hypot($dx, $dy)}]
      set past [expr {min(1.0, $exit + 0.5 * $::dbu / $length)}]
      set x [expr {$x + $past * $dx}]
      set y [expr {$y + $past * $dy}]
    }
    if {[list $x $y] eq $start} continue
    $inst setLocation [expr {round($x - $width / 2.0)}] [expr {round($y - $height / 2.0)}]
    puts [format "B0: %s moved clear of a macro towards its loads, from (%.1f, %.1f) to (%.1f, %.1f)" \
      $name [expr {[lindex $start 0] / $::dbu}] [expr {[lindex $start 1] / $::dbu}] \
      [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
    incr moved
  }
  return $moved
}

# HOLD
# Hold repair to MARGIN ps past the uncertainty at both corners, setup slack protected. The kit's
# HB1xp67 to HB4xp67 hold cells, which the platform's list bars with *xp*, are freed for the hold
# repair alone, as in A0's ECO: they give more delay for their area than buffers, so fewer cells are
# added.
#
# repair_timing leaves an endpoint whose driver also feeds setup-critical logic (RSZ-0064). A buffer
# at the endpoint's own pin then delays that path alone. An endpoint without 50 ps of setup slack, or
# on a port, keeps its miss and is listed.
proc repair_hold {margin} {
  set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose
  set_dont_use $hold_cells

  set delay_cell BUFx2_ASAP7_75t_L
  set delay_index 0
  set left {}
  for {set round 0} {$round < 8} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                    -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set term [sta::sta_to_db_pin $pin]
      if {$term eq "NULL" || [get_property $pin slack_max] < 50} {
        dict set left [get_full_name $pin] [format %.1f [get_property $path slack]]
        continue
      }
      lappend pins $pin
    }
    puts "B0: round $round, [llength $pins] endpoints for delay buffers"
    if {[llength $pins] == 0} break
    foreach pin $pins {
      while {[$::block findInst b0_hold_$delay_index] ne "NULL"} { incr delay_index }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -buffer_cell $delay_cell -load_pins $pin \
        -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]] \
        -buffer_name b0_hold_$delay_index -net_name b0_hold_net_$delay_index
    }
  }
  dict for {name slack} $left {
    puts "B0: hold left at $name, $slack ps"
  }
}

# SLOW WIRES
# On routed wires, repair_design finds the loads over the slew limit but sizes and buffers by its
# own estimate of the wire, which the router's wire can exceed several times over: on b0-03's routed
# database a BUFx4f drove a load 42 um away on one row through 22.1 fF and 41.8 ps of wire, and the
# load read 132.1 ps at SS after repair_design had passed it. So each signal net that still has a
# load over THRESHOLD ps (read from the extracted wires) gets one buffer of CELL halfway between its
# driver and those loads, which drives them alone. LIMIT is the SDC's max transition, which is set
# again afterwards. A clock net, a kept net, a port or a driver pin is left and listed. Returns the
# number of buffers.
proc split_slow_nets {threshold limit cell} {
  # Without -scene the report reads one corner only, so each is read in turn.
  set_max_transition $threshold [current_design]
  set text ""
  foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scene $corner
    append text [sta::redirect_string_end] "\n"
  }
  set_max_transition $limit [current_design]
  set loads [dict create]
  set seen [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> name slew]} continue
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {[string first / $name] < 0} {
      puts "B0: slow wire at port $name ($slew ps) left"
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || [$iterm isOutputSignal]} {
      puts "B0: slow wire at $name ($slew ps) left: clock net, kept net or driver pin"
      continue
    }
    dict set loads [$net getName] $name $slew
  }
  set index 0
  set count 0
  dict for {net_name pins} $loads {
    set net [$::block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      puts "B0: slow net $net_name has no driving cell, left"
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set sx 0.0
    set sy 0.0
    foreach name [dict keys $pins] {
      lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set n [dict size $pins]
    set x [expr {($dx + $sx / $n) / 2.0 / $::dbu}]
    set y [expr {($dy + $sy / $n) / 2.0 / $::dbu}]
    while {[$::block findInst b0_split_$index] ne "NULL"} { incr index }
    insert_buffer -buffer_cell $cell -load_pins [get_pins [dict keys $pins]] -location [list $x $y] \
      -buffer_name b0_split_$index -net_name b0_split_net_$index
    puts [format "B0: b0_split_%d on %s at (%.1f, %.1f) for %s" $index $net_name $x $y \
      [join [lmap {name slew} $pins {format "%s %.1f ps" $name $slew}] ", "]]
    incr index
    incr count
  }
  return $count
}

# CHANGED NETS
# Takes the wires off every signal net whose pins differ from the list taken before the changes,
# and returns how many there are. Every other net keeps its wires.
proc unroute_changed {before} {
  set changed 0
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
  }
  return $changed
}

# ROUTING
# route_touched: the detailed router routes the nets without wires and keeps every other wire. On a
# routed block it can stop with DRT-1231 (a pin without an access point) on a net that was not
# touched, whose pin a new neighbour now crowds: the wires of the nets it names come off once, and it
# routes again. Should it stop so a second time, or end with violations that its passes did not
# clear, every signal net is routed afresh from its guides (route_all), which converged on this
# block in b0-03. A stop for any other reason ends the ECO.
proc route_all {drc_report} {
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  puts "B0: every signal net is routed again from its guides"
  detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

proc route_touched {drc_report} {
  for {set attempt 1} {$attempt <= 2} {incr attempt} {
    set failed [catch {
      tee -variable output [list detailed_route -output_drc $drc_report -verbose 1 \
                              -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
    } message]
    if {!$failed} {
      set counts [regexp -all -inline {Number of violations = ([0-9]+)} $output]
      if {[llength $counts] == 0} { error "B0: the router's output has no violation count" }
      set left [lindex $counts end]
      if {$left == 0} {
        puts "B0: detailed routing of the touched nets done in attempt $attempt"
        return
      }
      puts "B0: the router ended with $left violations with the other wires kept"
      route_all $drc_report
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {[llength $pins] == 0} {
      error "B0: detailed routing stopped: $message"
    }
    if {$attempt == 2} {
      puts "B0: DRT-1231 a second time, on [lindex $pins 1]"
      route_all $drc_report
      return
    }
    set nets 0
    foreach {line pin} $pins {
      # The router prints the name as the database holds it, brackets escaped.
      set slash [string last / $pin]
      set inst [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {\\ ""} [string range $pin 0 [expr {$slash - 1}]]]]
      }
      if {$inst eq "NULL"} { error "B0: DRT-1231 names $pin, which is not in the database" }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      puts "B0: DRT-1231 on $pin, net [$net getName] is routed again"
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr nets
      }
    }
    if {$nets == 0} { error "B0: DRT-1231 again on nets that have no wires" }
  }
}
