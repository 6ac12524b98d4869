# CLOCK NETWORK SLEW ON THE ROUTED WIRES
# The ECO stage splits the clock nets that read slow on the routed wires in one round, and the
# drivers that it adds load the nets above them: in full-13 the routed ECO result read 80.8 ps at SS
# at eco_clksplit_20/A on the root net core_clk_regs, against the SDC's 60 ps on clock paths, and
# eleven clock-network pins were over 60. This round reads the routed database and its extracted
# wires in func mode and, for each clock net with a pin over the target (ECO_CLOCK_TARGET_PS at the
# slow corner):
# - gives its driver the kit's strongest master of its kind (a buffer BUFx24, whose input pin has
#   the same capacitance as BUFx16f's; a clock gate ICGx8DC), and
# - moves each clock buffer whose input reads over the target, and stands more than
#   ECO_CLOCK_MOVE_UM from the driver, halfway towards the driver, which halves the wire that the
#   driver sees to it and gives it to the buffer's own output, driven afresh.
# Legalization moves only the cells changed here (eco/b0_procs.tcl), the nets whose pins changed
# are routed again and every other wire is kept, and the result and its extracted wires are written
# (ECO_CLOCK_OUTPUT, ECO_CLOCK_OUTPUT_SPEF) for the next round to read. A round with nothing over the
# target writes its input again and changes nothing.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_CLOCK_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_PROCS)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set mode func
set target $::env(ECO_CLOCK_TARGET_PS)
set move_um $::env(ECO_CLOCK_MOVE_UM)
set round $::env(ECO_CLOCK_ROUND)
puts "ECO clock round $round on [file tail $::env(ECO_CLOCK_INPUT)], target $target ps"

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(ECO_CLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_CLOCK_SPEF)
}

# The pins of every clock net, with the worst slew of the max analysis over the corners (ps). A
# clock net with two pins or more that the timer does not find stops the round.
proc clock_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2} continue
    set found [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]]
    if {[llength $found] == 0} { error "ECO clock: the timer has no pins on [$net getName]" }
    foreach pin $found {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} { error "ECO clock: no slew at [get_full_name $pin]" }
      lappend pins [list $pin $net $slew]
    }
  }
  return [lsort -real -decreasing -index 2 $pins]
}

proc report_clock_pins {when} {
  set pins [clock_pins]
  set over 0
  foreach entry $pins {
    if {[lindex $entry 2] > 60.0} { incr over }
  }
  lassign [lindex $pins 0] pin net slew
  puts [format "ECO clock round %s, %s: worst clock-network pin %s %.1f ps, %d pins over 60 ps" \
    $::round $when [get_full_name $pin] $slew $over]
  return $pins
}

set pins [report_clock_pins read]
set over {}
foreach entry $pins {
  if {[lindex $entry 2] > $target} { lappend over $entry }
}
if {[llength $over] == 0} {
  puts "ECO clock round $round: no clock-network pin over $target ps, nothing changed"
  write_db $::env(RESULTS_DIR)/$::env(ECO_CLOCK_OUTPUT)
  file copy -force $::env(ECO_CLOCK_SPEF) $::env(ECO_CLOCK_OUTPUT_SPEF)
  exit
}
report_corners read

set before [signal_net_pins]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
if {[legalize [dict create]]} {
  error "ECO clock: the legalizer could not be set up on the routed placement"
}
# Clock nets keep to the clock layers of the global route stage, as in the ECO stage.
set_routing_layers -clock M4-M7
global_route -start_incremental

# CHANGES
# The strongest master of a driver's kind in its threshold flavour, or "" if it has it already or is
# of another kind.
proc strongest {master} {
  set name [$master getName]
  if {[regexp {^BUF[^_]*_ASAP7_75t_(\w+)$} $name -> flavour]} {
    set wanted BUFx24_ASAP7_75t_$flavour
  } elseif {[string match ICG* $name]} {
    set wanted ICGx8DC_ASAP7_75t_SL
  } else {
    return ""
  }
  if {$wanted eq $name} { return "" }
  return $wanted
}

set resized [dict create]
set moved [dict create]
set log [open $::env(REPORTS_DIR)/5_8_eco_clock_$round.csv w]
puts $log "net,pin,slew_ps,change,cell,from,to"
foreach entry $over {
  lassign $entry pin net slew
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts [format "ECO clock: %s on %s at %.1f ps has no driver, left" [get_full_name $pin] [$net getName] $slew]
    continue
  }
  set dinst [$driver getInst]
  set wanted [strongest [$dinst getMaster]]
  if {$wanted ne "" && ![dict exists $resized [$dinst getName]]} {
    set from [[$dinst getMaster] getName]
    $dinst swapMaster [[ord::get_db] findMaster $wanted]
    dict set resized [$dinst getName] 1
    puts $log [format "%s,%s,%.1f,driver resized,%s,%s,%s" [$net getName] [get_full_name $pin] $slew \
      [$dinst getName] $from $wanted]
  }
  # A clock buffer's input far from the driver: the buffer goes halfway towards it.
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [dict exists $moved [$inst getName]]} continue
  lassign [$driver getAvgXY] found dx dy
  lassign [$iterm getAvgXY] found px py
  set distance [expr {(abs($px - $dx) + abs($py - $dy)) / $dbu}]
  if {$distance <= $move_um} continue
  lassign [$inst getLocation] x y
  set nx [expr {round($x + ($dx - $px) / 2.0)}]
  set ny [expr {round($y + ($dy - $py) / 2.0)}]
  $inst setLocation $nx $ny
  dict set moved [$inst getName] 1
  puts $log [format "%s,%s,%.1f,moved halfway to the driver %.1f um away,%s,%.3f %.3f,%.3f %.3f" \
    [$net getName] [get_full_name $pin] $slew $distance [$inst getName] \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$nx / $dbu}] [expr {$ny / $dbu}]]
}
close $log
puts "ECO clock round $round: [llength $over] pins over $target ps, [dict size $resized] drivers resized,\
  [dict size $moved] buffers moved"

# LEGALIZE
# Moved buffers are legalized from their new places; resized drivers within 4 um along the row and
# 1 um across it, or without the window should one find no room there.
if {[legalize $moved]} {
  error "ECO clock: the moved buffers could not be legalized"
}
if {[legalize $resized -max_displacement {4 1}]} {
  puts "ECO clock: a resized driver found no room within the window, legalizing without it"
  if {[legalize $resized]} { error "ECO clock: the resized drivers could not be legalized" }
}
check_placement -verbose

# ROUTE
set changed [unroute_changed $before]
puts "ECO clock round $round: $changed nets to route again"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/eco_clock_${round}_congestion.rpt
route_touched $::env(REPORTS_DIR)/eco_clock_${round}_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database goes out before the extraction, which drops the router's patches (eco/b0.tcl).
write_db $::env(RESULTS_DIR)/$::env(ECO_CLOCK_OUTPUT)
annotate $::env(ECO_CLOCK_OUTPUT_SPEF)
report_clock_pins routed
report_corners routed
