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
set worst_gap 0.0
set worst_gap_at none
set notes {}
puts "project constraints: $project_file"
puts "hand-off constraints: $handoff_file"

# Without the common path credit every clocked path through a port, and the
# worst clocked path of the level, must match. With it, the hand-off file can
# only lose slack, since its numbers share no clock path with the register
# that launches or captures.
foreach crpr {0 1} {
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
        set gap [expr {$expected - $measured}]
        if {$side eq "outputs"} {
          if {abs($gap) > $tolerance} {
            dict set notes "$name to the outputs" [list $expected $measured]
          }
        } elseif {$crpr == 0 && abs($gap) > $tolerance} {
          puts [format "FAIL crpr=0 %s %s: project %.3f, hand-off %.3f" $name $side $expected $measured]
          incr failures
        } elseif {$crpr == 1 && $gap < -$tolerance} {
          puts [format "FAIL crpr=1 %s %s: hand-off %.3f is above the project's %.3f" $name $side $measured $expected]
          incr failures
        } elseif {$crpr == 1 && $kind eq "port" && $gap > $worst_gap} {
          set worst_gap $gap
          set worst_gap_at "$name $side"
        }
      }
    }
  }
}
puts [format "slacks compared: %d, failures: %d" $checked $failures]
puts [format "largest loss of common path credit: %.3f ps (%s)" $worst_gap $worst_gap_at]

# An unclocked input's paths to outputs are not compared. Under
# set_max_delay -ignore_clock_latency the project's reference pin arrival is
# dropped with the clock latency, while the hand-off number keeps it.
dict for {path values} $notes {
  puts [format "not compared, %s: project %.3f, hand-off %.3f" $path {*}$values]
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
