source [file join [file dirname [info script]] flat_design.tcl]

set item "$mode $corner"
set failed 0

# Each product meets setup at SS in the functional mode with at least 10 ps
# (Port boundary (release 1.6) in the specification); every other check
# with a positive slack.
set floors {setup 0.0 hold 0.0}
if {$mode eq "func" && $corner eq "slow"} {
  dict set floors setup 10.0
}

foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  if {![string is double -strict $worst] || abs($worst) > 1e20} {
    puts "timing $item $check: no constrained path"
    set failed 1
    continue
  }
  set floor [dict get $floors $check]
  set verdict [expr {$worst < $floor ? "FAIL" : "ok"}]
  puts [format "timing %s %s: WNS %.1f ps (at least %.1f), TNS %.1f ps: %s" $item $check $worst $floor $total $verdict]
  if {$worst < $floor} {
    set failed 1
    report_checks -path_delay $side -group_path_count 5 -format end
    report_checks -path_delay $side -digits 1
  }
}

puts "[expr {$failed ? "FAIL" : "PASS"}] flat timing $item"
exit $failed
