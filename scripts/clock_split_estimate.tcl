# CLOCK NET SPLIT ESTIMATE
# What A0's tree would need for its inner nets to meet B0's data slew limit, which B0 cannot change
# (its scope freezes the tree). On a copy of a routed database in memory, each clock net whose worst
# load slew exceeds the limit gets a second driver of the same master, fed from the same net, and
# the half of its loads on the far side of the median along the net's longer side. Slews and sink
# arrivals are read before and after with placement-estimated wires (clock wires on M5, as the flow
# builds the tree), so both sides of the comparison stand on the same estimate; the new driver sits
# unlegalized at the centre of its loads and nothing is routed or written. The result is an
# estimate for a change to A0, not a repair.
# Run through the flow's own 'run' target, which loads the platform:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=<scratch> run \
#     RUN_SCRIPT=$PWD/scripts/clock_split_estimate.tcl CLOCK_DATABASE=<6_final.odb> \
#     CLOCK_SDC=<func sdc> CLOCK_LIMIT_PS=110
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach name {CLOCK_DATABASE CLOCK_SDC CLOCK_LIMIT_PS} {
  if {![info exists ::env($name)]} { error "clock_split_estimate: $name is not set" }
}
read_db $::env(CLOCK_DATABASE)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set limit $::env(CLOCK_LIMIT_PS)
set block [ord::get_db_block]

proc worst_load_slew {net_name} {
  set worst ""
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq ""} { error "clock_split_estimate: no slew at [get_full_name $pin]" }
    # slew_max is in the SDC's time unit, ps
    if {$worst eq "" || $slew > $worst} { set worst $slew }
  }
  if {$worst eq ""} { error "clock_split_estimate: no timed load on $net_name" }
  return $worst
}

# Late rising arrival in ps at every core_clk register and SRAM clock pin, clock gates left out
proc sink_arrivals {} {
  # Arrivals are searched only once a timing update has run.
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set inst [$pin instance]
    set gate 0
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_driver] && [sta::is_clock $other]} { set gate 1 }
    }
    $pins finish
    if {$gate} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { error "clock_split_estimate: no arrival at [sta::get_full_name $pin]" }
    dict set arrivals [sta::get_full_name $pin] [expr {[$path arrival] * 1e12}]
  }
  return $arrivals
}

proc spread {arrivals} {
  set times [dict values $arrivals]
  return [list [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
    [tcl::mathfunc::max {*}$times]]
}

# Nets over the limit
set over {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set slew [worst_load_slew [$net getName]]
  if {$slew > $limit} { lappend over [list $net $slew] }
}
set before [sink_arrivals]
lassign [spread $before] skew latest
puts [format "SPLIT before: %d clock nets over %.0f ps; sink spread %.1f ps, latest %.1f ps (%d sinks)" \
  [llength $over] $limit $skew $latest [dict size $before]]
if {[llength $over] == 0} { return }

set dbu [$block getDbUnitsPerMicron]
set index 0
set split {}
foreach entry $over {
  lassign $entry net slew
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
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
  lassign [$inst getLocation] dx dy
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  # The new driver takes the half further from the present one.
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set position [expr {$axis == 1 ? $dx : $dy}]
  set far [expr {abs([lindex $low 0 $axis] - $position) > abs([lindex $high end $axis] - $position) ? $low : $high}]

  set clone [odb::dbInst_create $block [$inst getMaster] "split_clkbuf_$index"]
  set clone_net [odb::dbNet_create $block "split_clknet_$index"]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect $input
  [$clone findITerm Y] connect $clone_net
  set sx 0
  set sy 0
  foreach load $far {
    lassign $load iterm x y
    $iterm disconnect
    $iterm connect $clone_net
    incr sx $x
    incr sy $y
  }
  $clone setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
  $clone setPlacementStatus PLACED
  lappend split [list [$net getName] [$clone_net getName] [$input getName] $slew [llength $loads] [llength $far]]
  incr index
}
estimate_parasitics -placement
set after [sink_arrivals]
foreach entry $split {
  lassign $entry name clone_name input slew loads moved
  puts [format "SPLIT %s: %.1f ps at %d loads; after: %.1f ps (%d loads), %s %.1f ps (%d loads); its input %s %.1f ps" \
    $name $slew $loads [worst_load_slew $name] [expr {$loads - $moved}] \
    $clone_name [worst_load_slew $clone_name] $moved $input [worst_load_slew $input]]
}
set largest 0
foreach {pin time} $after {
  set change [expr {$time - [dict get $before $pin]}]
  if {abs($change) > abs($largest)} { set largest $change }
}
lassign [spread $after] skew latest
puts [format "SPLIT after: sink spread %.1f ps, latest %.1f ps; largest change at a sink %+.1f ps" \
  $skew $latest $largest]
