# B0 ECO, SETUP ON THE ROUTED WIRES
# In b0-05 the swap choice (eco/b0_choose.tcl) ended at -10.5 ps at SS in func mode, and sign-off read
# -14.7 ps, on the output ports axi_wdata[30] and [158]. Their path ran through four wire buffers in a
# row, one from each step of the ECO (wire48619 of the func round, wire50060 of the shift round,
# wire50296 and wire50495 of the post-route steps): each step wanted a buffer 11 to 16 um further
# along the net, found no room there, and the legalizer put it beside the one before, so the next
# step met the same long wire and added another. Every gate and buffer on the path was already SLVT,
# and the launching flop's other flavours are don't-use (SDF*), so no swap could help. The shift
# round and the shift post-route step time shift mode only and do not see what their buffers cost
# in func mode.
#
# This step comes after both post-route steps, in func mode, on the routed database and its
# extracted wires. It takes the ECO's own stacked buffers off the paths that miss setup, repairs
# hold as the other steps do, legalizes what hold repair adds, routes the nets it changed and keeps
# every other wire. It adds no slew buffer, since a slew repair here would stack them again; the
# slew of the nets it changes is left to sign-off. The threshold-flavour swaps follow in
# eco/b0_choose.tcl, on this step's wires.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(B0_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/b0_procs.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set mode $::env(B0_MODE)
puts "B0: setup on the routed wires, $mode mode, on [file tail $::env(B0_INPUT)]"

set before [signal_net_pins]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# A0's cells, from the components of A0's final DEF (B0_START is A0's final database).
set a0 [dict create]
set def [open [file rootname $::env(B0_START)].def]
set inside 0
while {[gets $def line] >= 0} {
  if {!$inside} {
    if {[string match "COMPONENTS *" $line]} { set inside 1 }
    continue
  }
  if {[string match "END COMPONENTS*" $line]} break
  if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} { dict set a0 $name $master }
}
close $def
if {[dict size $a0] == 0} { error "B0: no component read from A0's DEF" }
puts "B0: [dict size $a0] cells read from A0's DEF"

remove_fillers
if {[legalize [dict create]]} {
  error "B0: the legalizer could not be set up on the routed placement"
}

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(B0_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(B0_SPEF)
}
set kept {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} { lappend kept $net }
}
foreach net $kept { $net setDoNotTouch 1 }
report_corners routed

# STACKED BUFFERS
# A buffer that the ECO added is taken out where it only stands in a row: the net into it has no
# other load and its driver is a buffer, the net out of it has one load and that load is a buffer,
# and both lie within 5 um of it. The wire between the buffers either side is then short, so their
# slew does not change, and the path loses one buffer's delay. Only paths that miss setup in func
# mode are looked at, and A0's cells and every hold cell stay (the ECO's delay buffers b0_hold_*
# and the kit's HB cells). The resizer's own setup repair with buffer removal was tried first on
# b0-05's database: inside the incremental global route it stopped with RSZ-0074 (a net rebuilt
# from its global routes reached 1 of 16 pins), outside it with signal 11.
proc inst_xy {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc near {a b} {
  lassign [inst_xy $a] ax ay
  lassign [inst_xy $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by) <= 5.0}
}
proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}
proc single_pin {net io} {
  # The one instance pin of NET in direction IO (INPUT or OUTPUT), or NULL; a port counts as none.
  if {[llength [$net getBTerms]] > 0} { return NULL }
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq $io} { lappend found $iterm }
  }
  expr {[llength $found] == 1 ? [lindex $found 0] : "NULL"}
}
proc stacked {inst} {
  set name [$inst getName]
  if {[dict exists $::a0 $name] || [string match b0_hold_* $name] || ![is_buffer $inst]} { return 0 }
  set in_net ""
  set out_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    if {[$iterm getIoType] eq "INPUT"} { set in_net [$iterm getNet] }
    if {[$iterm getIoType] eq "OUTPUT"} { set out_net [$iterm getNet] }
  }
  if {$in_net eq "" || $out_net eq ""} { return 0 }
  if {[llength [$in_net getITerms]] != 2} { return 0 }
  set driver [single_pin $in_net OUTPUT]
  set load [single_pin $out_net INPUT]
  if {$driver eq "NULL" || $load eq "NULL" || [llength [$out_net getITerms]] != 2} { return 0 }
  set before [$driver getInst]
  set after [$load getInst]
  expr {[is_buffer $before] && [is_buffer $after] && [near $inst $before] && [near $inst $after]}
}

# The buffer's load moves to the buffer's input net, and the buffer and its output net go, by odb
# inside the incremental global route, which routes the changed net again (the resizer's
# remove_buffers stopped there with GRT-0703 on the same database).
proc take_out {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    if {[$iterm getIoType] eq "INPUT"} { set in_net [$iterm getNet] }
    if {[$iterm getIoType] eq "OUTPUT"} { set out_net [$iterm getNet] }
  }
  set load [single_pin $out_net INPUT]
  if {[$out_net getWire] ne "NULL"} { odb::dbWire_destroy [$out_net getWire] }
  $load disconnect
  odb::dbInst_destroy $inst
  $load connect $in_net
  odb::dbNet_destroy $out_net
}

set settled [dict create]
set placed [open $::env(REPORTS_DIR)/b0_setup_placed.csv w]
puts $placed "instance,master,wanted_x_um,wanted_y_um,placed_x_um,placed_y_um,distance_um"
set far 0
set new_cells 0
global_route -start_incremental
set removed 0
for {set round 0} {$round < 4} {incr round} {
  set take [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set term [sta::sta_to_db_pin [get_property $point pin]]
      if {$term eq "NULL" || [$term getIoType] ne "OUTPUT"} continue
      set inst [$term getInst]
      # Of two stacked neighbours in a row, only one comes out a round.
      if {[dict exists $take [$inst getName]]} continue
      if {[stacked $inst]} {
        dict set take [$inst getName] 1
        break
      }
    }
  }
  puts "B0: round $round, [dict size $take] stacked buffers on paths that miss setup"
  if {[dict size $take] == 0} break
  dict for {name one} $take {
    take_out [$block findInst $name]
    puts "B0: $name taken out"
  }
  incr removed [dict size $take]
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(B0_SPEF)
  }
}
puts "B0: $removed of the ECO's own buffers removed"
# Fill came out at the start and goes in again at the end.
dict for {name master} $masters {
  if {[string match FILLER* $master] || [string match DECAP* $master]} continue
  if {[$block findInst $name] eq "NULL" && [dict exists $a0 $name]} { error "B0: A0's cell $name was removed" }
}
report_corners "stacked buffers removed"
repair_hold 5
place_changes
close $placed
puts "B0: $far of $new_cells new cells placed more than 5 um from where repair put them"
report_corners repaired
check_placement -verbose

set changed [unroute_changed $before]
puts "B0: $changed nets to route again"
foreach net $kept { $net setDoNotTouch 0 }
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/b0_setup_congestion.rpt
if {$changed > 0} {
  route_touched $::env(REPORTS_DIR)/b0_setup_drc.rpt
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before the extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/$::env(B0_OUTPUT)
write_sdc $::env(RESULTS_DIR)/b0_setup.sdc
if {$changed > 0} {
  annotate $::env(B0_OUTPUT_SPEF)
} else {
  file copy -force $::env(B0_SPEF) $::env(B0_OUTPUT_SPEF)
}
report_corners "routed again"
