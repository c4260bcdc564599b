source [file dirname [info script]]/../views/load_level.tcl

# sign-off's own parasitics of the corner, where given
if {[info exists ::env(SPEF)]} {
  need_file $::env(SPEF)
  read_spef $::env(SPEF)
}

# one corner, timed as sign-off's functional mode
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) $corner
set ::env(SIGNOFF_CORNER) [dict get {slow SS typical TT fast FF} $corner]
set clock_tree_built 1
strict_queries {
  read_sdc $::env(SDC)
}

# mean arrival of each clock, as the port budgets count from it, and the mean
# over the top's own registers
set means {}
set own_means {}
foreach clock {clk hclk} {
  dict set means $clock [mean_clock_arrival $clock]
  set arrivals [lmap pin [all_registers -clock $clock -clock_pins] {get_property $pin arrival_max_rise}]
  dict set own_means $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# port registers: class, side, port, register, distance
# A register that serves several ports of one group is counted once there.
need_file $::env(REGISTERS)
set source [open $::env(REGISTERS)]
set groups {}
set lines 0
foreach line [split [read $source] \n] {
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 5} {
    error "unreadable line in $::env(REGISTERS): $line"
  }
  lassign $line class side port register
  dict set groups "$class $side" $register $port
  incr lines
}
close $source
if {$lines == 0} {
  error "no port register in $::env(REGISTERS)"
}

# late rising arrival at each clock pin, and its offset from the clock's mean
set channel [open $::env(REPORT) w]
puts $channel [format "%s %s mean arrival clk %.1f hclk %.1f ps, top registers clk %.1f hclk %.1f ps" $level $corner \
  [dict get $means clk] [dict get $means hclk] [dict get $own_means clk] [dict get $own_means hclk]]
set summary {}
foreach group [lsort [dict keys $groups]] {
  set offsets {}
  set clocks {}
  dict for {register port} [dict get $groups $group] {
    set name [string map {[ \\[ ] \\]} $register]
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin] != 1} {
      error "register $register has no clock pin CLK"
    }
    set clock [lsort -unique [lmap object [get_property $pin clocks] {get_name $object}]]
    if {[llength $clock] != 1 || ![dict exists $means $clock]} {
      error "register $register is clocked by '$clock'"
    }
    set arrival [get_property $pin arrival_max_rise]
    set offset [expr {$arrival - [dict get $means $clock]}]
    lappend offsets $offset
    lappend clocks $clock
    puts $channel [format "register %-9s %-6s %-4s %8.1f %+8.1f %-24s %s" {*}$group $clock $arrival $offset $port $register]
  }
  set count [llength $offsets]
  set mean [expr {[tcl::mathop::+ {*}$offsets] / $count}]
  lappend summary [format "group %-7s %-9s %-6s %-9s %5d %+8.1f %+8.1f %+8.1f" $corner {*}$group [join [lsort -unique $clocks] ,] \
    $count $mean [lindex [lsort -real $offsets] 0] [lindex [lsort -real $offsets] end]]
}
puts $channel "groups: corner, interface, side, clock, registers, mean, least and largest offset from the clock's mean in ps"
foreach line $summary {
  puts $channel $line
}
close $channel
puts "port register clocks, $level $corner: [llength $summary] groups, report $::env(REPORT)"
