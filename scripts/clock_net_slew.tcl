# CLOCK NET SLEW
# Lists every clock net of a routed database with its driver, fanout, bounding-box half-perimeter and
# the worst slew at any of its loads (the max analysis over the loaded corners), read with the
# extracted wires of a sign-off run. It shows where a tree's inner nets exceed a data slew limit.
# Run through the flow's own 'run' target, which loads the platform:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=<scratch> run \
#     RUN_SCRIPT=$PWD/scripts/clock_net_slew.tcl CLOCK_DATABASE=<6_final.odb> \
#     CLOCK_SDC=<sdc> CLOCK_SPEF=<signoff out>/parasitics/SS.spef CLOCK_OUTPUT=<csv>
# The platform has one extraction corner, so one SPEF serves every corner.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_DATABASE)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(CLOCK_SPEF)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(CLOCK_OUTPUT) w]
puts $out "net,driver,driver_master,fanout,hpwl_um,worst_load_slew_ps,worst_load"
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set driver ""
  set loads 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
  }
  if {$driver eq ""} continue
  set worst ""
  set worst_pin ""
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq ""} { error "clock_net_slew: no slew at [get_full_name $pin]" }
    if {$worst eq "" || $slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst eq ""} { error "clock_net_slew: no timed load on [$net getName]" }
  set hpwl [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) +
                   ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / $dbu}]
  puts $out [format "%s,%s,%s,%d,%.1f,%.1f,%s" [$net getName] [[$driver getInst] getName] \
    [[[$driver getInst] getMaster] getName] $loads $hpwl $worst $worst_pin]
  incr nets
}
close $out
if {$nets == 0} { error "clock_net_slew: no clock net in [file tail $::env(CLOCK_DATABASE)]" }
puts "clock_net_slew: $nets clock nets written to $::env(CLOCK_OUTPUT)"
