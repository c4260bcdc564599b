proc report_cell_mix {} {
  set cells 0
  set fast 0
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr fast
    }
  }
  puts [format "standard cells %d, SLVT %d (%.1f%%)" $cells $fast [expr {100.0 * $fast / max($cells, 1)}]]
}

proc report_stage {name} {
  report_to $name {
    report_design_area
    report_cell_mix
    report_wns
    report_tns
    report_worst_slack -max
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
}

# places that the global route leaves over capacity; it writes no report where there are none
proc report_congestion {file} {
  set places 0
  if {[file exists $file]} {
    set channel [open $file]
    set places [regexp -all -line {^violation type} [read $channel]]
    close $channel
  }
  puts "global route: $places places over capacity"
}
