# SCAN ORDER ON THE BUILT TREE
# A chain stitched by location joins flops of different leaf buffers, and every shift path whose
# capture clock is later than its launch clock needs hold buffers. Each chain keeps its flops and
# its last flop but is stitched again from the latest clock to the earliest, in 10 ps bins walked
# in the order of the first stitch.
proc scan_input_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
      lappend found $inst
    } elseif {[string match BUF* $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend found {*}[scan_input_loads [$output getNet]] }
    }
  }
  return $found
}

proc chain_members {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {1} {
    set next [scan_input_loads $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} { utl::error FLW 930 "scan chain $chain forks at [$net getName]" }
    set inst [lindex $next 0]
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $members] > 100000} { utl::error FLW 931 "scan chain $chain does not end" }
  }
  return $members
}

# The net that a chain's first flop takes its scan input from, past any port buffer.
proc chain_head_net {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set buffer ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} { set buffer $inst }
    }
    if {$buffer eq ""} { return $net }
    set net [[$buffer findITerm Y] getNet]
  }
}

proc restitch {chain latency} {
  set block [ord::get_db_block]
  set members [chain_members $chain]
  set old_last [lindex $members end]
  set keyed {}
  set index 0
  foreach inst $members {
    set time [expr {[dict exists $latency [$inst getName]] ? [dict get $latency [$inst getName]] : 0.0}]
    lappend keyed [list $inst [expr {-int(floor($time / 10.0))}] $index]
    incr index
  }
  set order [lmap item [lsort -integer -index 1 [lsort -integer -index 2 [lrange $keyed 0 end-1]]] { lindex $item 0 }]

  # The last flop stays last. Its output may feed the port through buffers that carry functional
  # loads too, and the stitch at placement has already kept a synchronizer's first stage off the end.
  lappend order $old_last

  set net [chain_head_net $chain]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  return [llength $order]
}

# Register latencies at the slow corner, by instance.
set latency {}
foreach clock {core_clk cfg_clk} {
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    dict set latency [[sta::sta_to_db_inst [$pin instance]] getName] [expr {[dict get $corners slow] * 1e12}]
  }
}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  utl::info FLW 933 "scan chain $chain: [restitch $chain $latency] flops stitched again by clock arrival"
}

# Buffers that only fed moved scan inputs are left without loads.
set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      if {$output ne "NULL"} { odb::dbNet_destroy $output }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
