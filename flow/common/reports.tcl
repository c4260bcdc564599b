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
    report_worst_slack -min
    report_tns -min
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

proc report_clock_tree {name} {
  set scenes [expr {[info exists ::corners] ? $::corners : [list $::corner]}]
  report_to $name {
    foreach scene $scenes {
      puts "corner $scene"
      report_clock_latency -corner $scene
      report_clock_skew -corner $scene
      report_clock_skew -hold -corner $scene
    }
  }
}

# Clock wire by layer, trunk and leaves apart. A trunk net drives only tree
# cells and clock gates, a leaf net reaches a register or a macro.
proc report_clock_wire {} {
  set tech [$::db getTech]
  lassign [lmap name [split $::clock_layers -] {[$tech findLayer $name] getRoutingLevel}] lowest highest
  set shape [odb::dbShape]
  set lengths {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    set kind trunk
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([$master isBlock] || [$master isSequential])} {
        set kind leaf
      }
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        set layer [$shape getTechLayer]
        dict incr lengths "$kind [$layer getName] [$layer getRoutingLevel]" [$shape getLength]
      }
    }
  }
  foreach kind {trunk leaf} {
    set total 0
    set upper 0
    dict for {key length} $lengths {
      lassign $key found layer level
      if {$found ne $kind} {
        continue
      }
      incr total $length
      if {$level >= $lowest && $level <= $highest} {
        incr upper $length
      }
      puts [format "%-6s %-3s %10.1f um" $kind $layer [expr {double($length) / $::dbu}]]
    }
    puts [format "%-6s share on %s %.1f%% of %.1f um" $kind $::clock_layers \
      [expr {100.0 * $upper / max($total, 1)}] [expr {double($total) / $::dbu}]]
  }
}

# worst slew at any pin of a clock net, over the corners loaded
proc report_clock_slew {} {
  set worst 0.0
  set where ""
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
      }
    }
  }
  puts [format "clock slew at most %.1f, at %s" $worst $where]
}
