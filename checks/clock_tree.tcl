source [file join [file dirname [info script]] flat_design.tcl]

set insertion_limit $::env(CHECK_INSERTION_PS)
set skew_limit $::env(CHECK_SKEW_PS)
set slew_limit $::env(CHECK_SLEW_PS)
set item "$mode $corner"
set failed 0

# SRAMs are known by their Liberty memory group, since the timer reads no LEF
proc is_memory {cell} {
  set library_cell [get_property $cell liberty_cell]
  return [expr {$library_cell ne "" && [get_property $library_cell is_memory]}]
}

# pins of the tree, and the clock pins of macros
set tree_pins {}
set macro_sinks {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} {
    continue
  }
  lappend tree_pins $pin
  if {[get_property $pin direction] eq "input" && [is_memory [$pin instance]]} {
    lappend macro_sinks $pin
  }
}

# flop clock pins, by clock
# Clock gates are tree pins, not sinks, so cells that drive a clock are left out.
# Skew is judged within each clock, since the two clocks are asynchronous.
set flop_sinks {}
set clock_sinks [dict create]
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[is_memory $cell]} {
      continue
    }
    set drives_clock 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} {
      lappend flop_sinks $pin
      dict lappend clock_sinks [get_name $clock] $pin
    }
  }
}
set flop_sinks [lsort -unique $flop_sinks]
puts [format "clock %s: %d flop clock pins, %d macro clock pins, %d pins in the tree" $item \
  [llength $flop_sinks] [llength $macro_sinks] [llength $tree_pins]]
if {[llength $flop_sinks] == 0 || [llength $tree_pins] == 0} {
  puts "clock $item: no flop clock pin or no tree"
  puts "FAIL clock tree $item"
  exit 1
}

# insertion delay and skew
# Skew is taken over the flops alone, and the macros' clock pins are held to
# the insertion limit only.
set unclocked {}
set latest ""
set latest_pin ""
set earliest [dict create]
set latest_by_clock [dict create]
foreach pin [concat $flop_sinks $macro_sinks] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e20} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {$latest eq "" || $arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
}
dict for {clock pins} $clock_sinks {
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e20} {
      continue
    }
    if {![dict exists $latest_by_clock $clock] || $arrival > [dict get $latest_by_clock $clock]} {
      dict set latest_by_clock $clock $arrival
    }
    if {![dict exists $earliest $clock] || $arrival < [dict get $earliest $clock]} {
      dict set earliest $clock $arrival
    }
  }
}
if {[llength $unclocked] > 0} {
  puts [format "clock %s: %d clock pins have no clock arrival, such as %s: FAIL" $item \
    [llength $unclocked] [lindex $unclocked 0]]
  set failed 1
}
if {[dict size $latest_by_clock] == 0} {
  puts "clock $item: no clock arrival at any flop"
  puts "FAIL clock tree $item"
  exit 1
}
set verdict [expr {$latest > $insertion_limit ? "FAIL" : "ok"}]
puts [format "clock %s insertion: %.1f ps at %s (at most %s): %s" $item $latest $latest_pin $insertion_limit $verdict]
set failed [expr {$failed || $verdict eq "FAIL"}]
dict for {clock latest_flop} $latest_by_clock {
  set earliest_flop [dict get $earliest $clock]
  set skew [expr {$latest_flop - $earliest_flop}]
  set verdict [expr {$skew > $skew_limit ? "FAIL" : "ok"}]
  puts [format "clock %s skew of %s: %.1f ps over the flops, from %.1f to %.1f ps (at most %s): %s" $item $clock \
    $skew $earliest_flop $latest_flop $skew_limit $verdict]
  set failed [expr {$failed || $verdict eq "FAIL"}]
}

# slew at every pin of the tree
set worst_slew 0.0
set worst_pin ""
set over 0
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $slew_limit} {
    incr over
  }
}
set verdict [expr {$over > 0 ? "FAIL" : "ok"}]
puts [format "clock %s slew: %.1f ps at %s, %d of %d tree pins over %s ps: %s" $item $worst_slew $worst_pin \
  $over [llength $tree_pins] $slew_limit $verdict]
set failed [expr {$failed || $verdict eq "FAIL"}]

puts "[expr {$failed ? "FAIL" : "PASS"}] clock tree $item"
exit $failed
