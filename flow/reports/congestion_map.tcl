source [file dirname [info script]]/../common/setup.tcl

# the stage's global-route grid
read_db $build/$::env(STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$::env(STAGE) holds no global-route grid"
}
set output [open $::env(USAGE) w]

proc microns {values} {
  lmap value $values {format %.3f [expr {double($value) / $::dbu}]}
}

# die, grid and macros
set die [$block getDieArea]
puts $output "die [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]"
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
puts $output "grid_x [microns $grid_x]"
puts $output "grid_y [microns $grid_y]"

set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[string match fakeram* [$master getName]] ? "sram" : "partition"}]
  puts $output "$kind [$inst getName] [$inst getOrient] [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
  if {$kind eq "sram"} {
    set pins 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1} {
        incr pins
      }
    }
    lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient] $pins]
  }
}

# The pairs stand mirrored, the west SRAM in MY, so each pin channel runs
# from a mirrored SRAM's east edge to the next SRAM's west edge.
set srams [lsort -integer -index 0 $srams]
foreach west [lrange $srams 0 end-1] east [lrange $srams 1 end] {
  if {[lindex $west 4] eq "MY" && [lindex $east 4] eq "R0"} {
    set pins [expr {[lindex $west 5] + [lindex $east 5]}]
    puts $output "channel [microns [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]] $pins"
  }
}

# usage and capacity by layer, a row of gcells a line
proc write_grid {output grid key} {
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    puts $output "layer [$layer getName]"
    for {set row 0} {$row < $rows} {incr row} {
      set capacity {}
      set usage {}
      for {set column 0} {$column < $columns} {incr column} {
        lappend capacity [expr {int([$grid getCapacity $layer $column $row])}]
        lappend usage [expr {int([$grid getUsage $layer $column $row])}]
      }
      puts $output "${key}_capacity $row $capacity"
      puts $output "${key}_usage $row $usage"
    }
  }
}
write_grid $output $grid routed

# The router counts the tracks that macros, the power grid and the cells'
# own shapes take as used. A second route that skips every net, on the same
# layers, leaves only those, so that the picture can show what the wires take
# of the tracks left free.
set_layers
global_route -skip_large_fanout_nets 0 -allow_congestion
write_grid $output [$block getGCellGrid] blocked
close $output
