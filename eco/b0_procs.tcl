# Procedures shared by the B0 ECO's rounds (eco/b0.tcl) and its swap step (eco/b0_swap.tcl).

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

