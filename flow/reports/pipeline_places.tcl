source [file dirname [info script]]/../common/setup.tcl

# Where the top's pipeline registers stand along their data flow: the scatter
# stages from the partitions to the east edge, and the crossbar stages in the
# channels between the partitions. Every group is found by a timing query
# from its ports or pins, not by its names.
read_liberty $partition_liberty
load_stage $::env(STAGE)

set die [$block getDieArea]
set east [expr {[$die xMax] / double($dbu)}]

proc register_cells {pins} {
  set names {}
  foreach pin $pins {
    if {![get_property $pin is_port]} {
      lappend names [get_full_name [get_cells -of_objects $pin]]
    }
  }
  return [lsort -unique $names]
}

proc centroid {names} {
  set xs {}
  set ys {}
  foreach name $names {
    set box [[$::block findInst $name] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  }
  set count [llength $xs]
  return [list $count [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

set report [open $build/reports/pipeline_places_$::env(STAGE).rpt w]
puts $report "scatter stages: registers, centroid x and y, x range, distance of the centroid from the east edge (um)"
for {set port 0} {$port < 4} {incr port} {
  set outputs [get_ports "scatter${port}_valid scatter${port}_data*"]
  set last [register_cells [get_fanin -to $outputs -startpoints_only -flat]]
  set last [lsearch -all -inline -not -glob $last u_reset_synchronizer*]
  set ready [register_cells [get_fanout -from [get_ports scatter${port}_ready] -endpoints_only -flat]]
  set source [lindex [lsort [lmap name $last {lindex [split $name .] 0}]] 0]
  set first [register_cells [get_fanout -from [get_pins -of_objects [get_cells u_partition*] \
    -filter "direction == output"] -endpoints_only -flat]]
  set first [lsearch -all -inline -glob $first $source.*]
  foreach {stage names} [list entry $first ready $ready exit $last] {
    if {[llength $names] == 0} {
      puts $report [format "scatter%d %-6s none found" $port $stage]
      continue
    }
    lassign [centroid $names] count x y low high
    puts $report [format "scatter%d %-6s %4d  %6.1f %6.1f  %6.1f-%6.1f  %6.1f" $port $stage $count $x $y $low $high \
      [expr {$east - $x}]]
  }
}

# the channels are the gaps between the partitions' outlines
set boxes [lmap inst [get_cells u_partition*] {[$block findInst [get_full_name $inst]] getBBox}]
set west_edge [tcl::mathfunc::min {*}[lmap box $boxes {$box xMax}]]
set east_edge [tcl::mathfunc::max {*}[lmap box $boxes {$box xMin}]]
set south_edge [tcl::mathfunc::min {*}[lmap box $boxes {$box yMax}]]
set north_edge [tcl::mathfunc::max {*}[lmap box $boxes {$box yMin}]]
puts $report [format "vertical channel x %.1f-%.1f, horizontal channel y %.1f-%.1f" \
  [expr {$west_edge / double($dbu)}] [expr {$east_edge / double($dbu)}] \
  [expr {$south_edge / double($dbu)}] [expr {$north_edge / double($dbu)}]]
puts $report "crossbar stages: the registers that the partitions' outputs reach first and those that feed their inputs last"
set inputs [get_pins -of_objects [get_cells u_partition*] -filter "direction == input"]
set outputs [get_pins -of_objects [get_cells u_partition*] -filter "direction == output"]
set crossbar [lsort -unique [concat [register_cells [get_fanout -from $outputs -endpoints_only -flat]] \
  [register_cells [get_fanin -to $inputs -startpoints_only -flat]]]]
set crossbar [lsearch -all -inline -not -glob $crossbar u_partition*]
set inside 0
foreach name $crossbar {
  set box [[$block findInst $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {($x >= $west_edge && $x <= $east_edge) || ($y >= $south_edge && $y <= $north_edge)} {
    incr inside
  }
}
puts $report [format "crossbar %d registers, %d in a channel" [llength $crossbar] $inside]
close $report
puts [exec cat $build/reports/pipeline_places_$::env(STAGE).rpt]
