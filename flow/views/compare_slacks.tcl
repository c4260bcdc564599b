lassign $argv project_file handoff_file
set tolerance 0.01

proc read_slacks {path} {
  set channel [open $path]
  set found {}
  foreach line [split [string trim [read $channel]] \n] {
    if {[regexp {^design crpr=([01]) setup (\S+) hold (\S+)$} $line -> crpr setup hold]} {
      dict set found design $crpr level [list $setup $hold]
    } elseif {[regexp {^port crpr=([01]) (\S+) setup (\S+) hold (\S+)$} $line -> crpr name setup hold]} {
      dict set found port $crpr $name [list $setup $hold]
    } elseif {[regexp {^unclocked crpr=([01]) (\S+) registers (\S+) outputs (\S+)$} $line -> crpr name registers outputs]} {
      dict set found unclocked $crpr $name [list $registers $outputs]
    } else {
      error "$path: unparsed line: $line"
    }
  }
  close $channel
  foreach crpr {0 1} {
    if {![dict exists $found design $crpr] || ![dict exists $found port $crpr]} {
      error "$path: no slacks with crpr=$crpr"
    }
  }
  return $found
}

# slacks over 1e30 ps are unconstrained
proc value {text} {
  if {$text in {INF none} || ([string is double -strict $text] && $text > 1e30)} {
    return none
  }
  if {![string is double -strict $text]} {
    error "not a slack: $text"
  }
  return $text
}

proc table {data kind crpr} {
  if {[dict exists $data $kind $crpr]} {
    return [dict get $data $kind $crpr]
  }
  return {}
}

set project [read_slacks $project_file]
set handoff [read_slacks $handoff_file]
set failures 0
set checked 0
puts "project constraints: $project_file"
puts "hand-off constraints: $handoff_file"

# Sign-off times with the common clock path credit on. The hand-off file
# names the project's reference pins, so every slack must match with the
# credit on and off: the worst clocked path through each port, the worst
# clocked path of the level, and an unclocked input's paths to registers
# and to outputs.
foreach crpr {1 0} {
  set largest 0.0
  set largest_at none
  foreach kind {design port unclocked} sides {{setup hold} {setup hold} {registers outputs}} {
    set expected_table [table $project $kind $crpr]
    set measured_table [table $handoff $kind $crpr]
    set names [lsort [dict keys $expected_table]]
    if {$names ne [lsort [dict keys $measured_table]]} {
      puts "FAIL crpr=$crpr: the two files list different $kind ports"
      incr failures
      continue
    }
    foreach name $names {
      foreach side $sides index {0 1} {
        set expected [value [lindex [dict get $expected_table $name] $index]]
        set measured [value [lindex [dict get $measured_table $name] $index]]
        incr checked
        if {$expected eq "none" || $measured eq "none"} {
          if {$expected ne $measured} {
            puts "FAIL crpr=$crpr $name $side: project $expected, hand-off $measured"
            incr failures
          }
          continue
        }
        set gap [expr {abs($expected - $measured)}]
        if {$gap > $tolerance} {
          puts [format "FAIL crpr=%d %s %s: project %.3f, hand-off %.3f" $crpr $name $side $expected $measured]
          incr failures
        }
        if {$gap > $largest} {
          set largest $gap
          set largest_at "$name $side"
        }
      }
    }
  }
  dict set differences $crpr [list $largest $largest_at]
}
puts [format "slacks compared: %d, failures: %d" $checked $failures]
foreach crpr {1 0} {
  puts [format "largest difference, crpr=%d: %.4f ps (%s)" $crpr {*}[dict get $differences $crpr]]
}
foreach crpr {1 0} {
  lassign [dict get $project design $crpr level] setup hold
  lassign [dict get $handoff design $crpr level] handoff_setup handoff_hold
  puts "worst clocked slack, crpr=$crpr: project setup $setup hold $hold, hand-off setup $handoff_setup hold $handoff_hold"
}
if {$failures > 0} {
  puts FAIL
  exit 1
}
puts PASS
