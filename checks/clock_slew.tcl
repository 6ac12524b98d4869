proc stop {message} {
  if {[info exists ::corner]} {
    set message "$::mode/$::corner: $message"
  }
  puts "CLOCK_SLEW FAIL $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop "$name is not set"
  }
  return $default
}

proc files {name} {
  set found {}
  foreach pattern [setting $name] {
    set matches [glob -nocomplain $pattern]
    if {[llength $matches] == 0} {
      stop "$name: nothing matches $pattern"
    }
    lappend found {*}$matches
  }
  return $found
}

set mode        [setting CLOCK_SLEW_MODE]
set corner      [setting CLOCK_SLEW_CORNER]
set limit       [setting CLOCK_SLEW_LIMIT_PS 60]
set listed_rows [setting CLOCK_SLEW_ROWS 20]
set liberty_dir [setting CLOCK_SLEW_LIBERTY_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM]
set record      [setting CLOCK_SLEW_RECORD]

# DESIGN
set database [setting CLOCK_SLEW_DB]
if {![file exists $database]} {
  stop "missing database $database"
}
if {[string match *.def $database]} {
  foreach lef [files CLOCK_SLEW_LEF] {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$database holds no design"
}

# LIBERTY
# The corner's views of every threshold flavour that the layout uses, read after the layout so that
# the flavours can be taken from its masters. The SRAM views are typical only and serve every corner.
set flavours {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macros [$master getName] 1
  } elseif {[regexp {_ASAP7_75t_(L|SL|R|SRAM)$} [$master getName] -> end]} {
    dict set flavours [dict get {L LVT SL SLVT R RVT SRAM SRAM} $end] 1
  }
}
if {[dict size $flavours] == 0} {
  stop "no ASAP7 cells in $database"
}

# The kit holds a later SIMPLE RVT view at FF beside the one that the flow and sign-off read, so
# each group's release is named.
set libraries {}
foreach flavour [dict keys $flavours] {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set library $liberty_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
    if {![file exists $library]} {
      stop "missing Liberty $library"
    }
    lappend libraries $library
  }
}
foreach macro [dict keys $macros] {
  if {![file exists $liberty_dir/$macro.lib]} {
    stop "no Liberty for macro $macro in $liberty_dir"
  }
  lappend libraries $liberty_dir/$macro.lib
}
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}

# CONSTRAINTS
# The mode's constraints with the tree built, so that every clock is propagated and no pin takes the
# ideal clock's transition.
if {$mode ni {func shift}} {
  stop "unknown mode $mode"
}
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
set sdc [setting CLOCK_SLEW_SDC]
if {![file exists $sdc]} {
  stop "missing SDC $sdc"
}
read_sdc $sdc
if {[llength [all_clocks]] == 0} {
  stop "the SDC defines no clock"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# PARASITICS
# Sign-off writes a flat layout's names with the divider '|' where a name holds '/', and the reader
# must be told which one the file uses.
set spef [setting CLOCK_SLEW_SPEF]
if {![file exists $spef]} {
  stop "missing parasitics $spef"
}
set divider /
set handle [open $spef]
while {[gets $handle line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} {
    break
  }
}
close $handle
sta::set_path_divider $divider
if {[catch {read_spef $spef} message]} {
  stop "cannot read $spef: $message"
}
sta::set_path_divider /

# CLOCK PINS
# Every pin of a net that the layout marks as a clock, the clock source ports, and every pin that
# the timer puts on a clock network, in case a net of the tree was left unmarked.
set pins {}
set clock_nets {}
foreach net [get_nets -hierarchical *] {
  if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
    continue
  }
  set net_name [get_full_name $net]
  dict set clock_nets $net_name $net
  foreach pin [get_pins -of_objects $net] {
    dict set pins [get_full_name $pin] [list $pin $net_name]
  }
  foreach port [get_ports -quiet -of_objects $net] {
    dict set pins [get_full_name $port] [list [sta::get_port_pin $port] $net_name]
  }
}
if {[dict size $clock_nets] == 0} {
  stop "$database has no net of signal type CLOCK"
}

set ports {}
set extra_nets {}
foreach port [all_inputs] {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock_src $pin]} {
    if {![dict exists $pins [get_full_name $port]]} {
      set net [get_nets -of_objects $port]
      dict set pins [get_full_name $port] [list $pin [get_full_name $net]]
      dict set extra_nets [get_full_name $net] $net
    }
    lappend ports [get_full_name $port]
  }
}
if {[llength $ports] == 0} {
  stop "no clock of the SDC starts at an input port"
}

sta::worst_slack_cmd max
set checked_nets [dict merge $clock_nets $extra_nets]
set unmarked 0
foreach pin [get_pins -hierarchical *] {
  set name [get_full_name $pin]
  if {![dict exists $pins $name] && [sta::is_clock $pin]} {
    set net [$pin net]
    if {$net eq "NULL"} {
      dict set pins $name [list $pin ""]
    } else {
      dict set pins $name [list $pin [get_full_name $net]]
      dict set checked_nets [get_full_name $net] $net
    }
    incr unmarked
  }
}

# Every clock net that connects two pins or more must carry extracted parasitics, or its slews
# would be those of a bare pin load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {[regexp -all {Found \d+} $report] != 2} {
  stop "cannot read report_parasitic_annotation"
}
set unannotated {}
foreach line [lrange [split $report \n] 1 end] {
  dict set unannotated [string map {\\ {}} [string trim $line]] 1
}
set bare_nets {}
dict for {name net} $checked_nets {
  set net_pins [concat [get_pins -of_objects $net] [get_ports -quiet -of_objects $net]]
  if {[llength $net_pins] < 2} {
    continue
  }
  foreach pin $net_pins {
    if {[dict exists $unannotated [string map {\\ {}} [get_full_name $pin]]]} {
      lappend bare_nets $name
      break
    }
  }
}
if {[llength $bare_nets] > 0} {
  stop "[llength $bare_nets] of [dict size $checked_nets] clock nets have no parasitics in [file tail $spef],\
    first [lindex $bare_nets 0]"
}

# SLEWS
# The worst of rise and fall in the max analysis, in ps whatever the Liberty's time unit.
set slews {}
set over 0
dict for {name entry} $pins {
  lassign $entry pin net
  if {[catch {get_property $pin slew_max} value] || ![string is double -strict $value]} {
    stop "no slew at $name"
  }
  if {![$pin is_top_level_port] && [[[$pin instance] cell] liberty_cell] eq "NULL"} {
    stop "no Liberty cell for $name"
  }
  set slew [expr {[sta::time_ui_sta $value] * 1e12}]
  if {$slew > $limit} {
    incr over
  }
  set cell [expr {[$pin is_top_level_port] ? "port" : [get_property [$pin instance] ref_name]}]
  lappend slews [list $name $net $cell $slew]
}
set slews [lsort -real -decreasing -index 3 $slews]
lassign [lindex $slews 0] worst_name worst_net worst_cell worst_slew

# RECORD
# Every pin over the limit, and at least the worst few, for the run record.
file mkdir $record
set csv [file join $record clock_slew_${mode}_$corner.csv]
set out [open $csv w]
puts $out "pin,net,cell,slew_ps,limit_ps"
foreach entry [lrange $slews 0 [expr {max($over, $listed_rows) - 1}]] {
  lassign $entry name net cell slew
  puts $out [format "%s,%s,%s,%.1f,%s" $name $net $cell $slew $limit]
}
close $out

puts [format "NOTE %s/%s: %d pins on %d clock nets and the ports %s, %d of them only on the timer's clock network, parasitics from %s" \
  $mode $corner [dict size $pins] [dict size $clock_nets] [join $ports ", "] $unmarked [file tail $spef]]
puts [format "NOTE %s/%s: worst %.1f ps at %s, %d pins over %s ps, listed in %s" $mode $corner $worst_slew $worst_name $over \
  $limit $csv]
set verdict [expr {$over == 0 ? "PASS" : "FAIL"}]
puts [format "TARGET clock_slew_%s_%s_ps %.1f %s %s" $mode $corner $worst_slew $limit $verdict]
exit [expr {$over > 0}]
