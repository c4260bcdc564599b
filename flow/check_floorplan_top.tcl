source [file dirname [info script]]/common/setup.tcl
source $repo/flow/scan/rules.tcl

set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/6_place.def"}]
read_lef $partition_lef
read_def $def
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set faults 0

proc fault {text} {
  puts "FAULT: $text"
  incr ::faults
}

proc microns {value} {
  format %.3f [expr {$value / $::dbu}]
}

proc instances_of {master_name} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$::block findInst $name}]
}

# die shape and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "die %s x %s um, aspect %.3f" [microns [$die dx]] [microns [$die dy]] $aspect]
if {abs($aspect - $die_aspect) > 0.01 * $die_aspect} {
  fault [format "the die's aspect is %.3f, not %.2f" $aspect $die_aspect]
}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "utilization %.3f of the core" [expr {$used / (double([$core dx]) * [$core dy])}]]

# partitions: one a quadrant, turned so that the crossbar, table and clock corner faces the crossing
set partitions [instances_of $partition_master]
if {[llength $partitions] != 4} {
  fault "[llength $partitions] partitions, expected four"
}
set boxes [lmap inst $partitions {$inst getBBox}]
set west_edge [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set south_edge [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set east_edge [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set north_edge [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set margin [expr {round($edge_margin * $dbu)}]
if {$west_edge - [$die xMin] < $margin || $south_edge - [$die yMin] < $margin || [$die xMax] - $east_edge < $margin} {
  fault "the partition array is nearer than $edge_margin um to the west, south or east edge"
}
set planned {SW R0 SE MY NW MX NE R180}
set middle_x [expr {($west_edge + $east_edge) / 2}]
set middle_y [expr {($south_edge + $north_edge) / 2}]
set crossing {}
foreach inst $partitions {
  set box [$inst getBBox]
  set quadrant [expr {[$box yMin] > $middle_y ? "N" : "S"}][expr {[$box xMin] > $middle_x ? "E" : "W"}]
  if {[$inst getOrient] ne [dict get $planned $quadrant]} {
    fault "[$inst getName] in the $quadrant quadrant is [$inst getOrient], not [dict get $planned $quadrant]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "[$inst getName] is not fixed"
  }
  dict set crossing $quadrant $box
}
if {[dict size $crossing] == 4} {
  set vertical [expr {[[dict get $crossing SE] xMin] - [[dict get $crossing SW] xMax]}]
  set horizontal [expr {[[dict get $crossing NW] yMin] - [[dict get $crossing SW] yMax]}]
  puts "channels: vertical [microns $vertical] um, horizontal [microns $horizontal] um"
  foreach width [list $vertical $horizontal] {
    if {$width <= 0 || $width > round($partition_channel * $dbu) + 1} {
      fault "a channel is [microns $width] um wide, the limit is $partition_channel um"
    }
  }
  set cross_x [expr {([[dict get $crossing SW] xMax] + [[dict get $crossing SE] xMin]) / 2}]
  set cross_y [expr {([[dict get $crossing SW] yMax] + [[dict get $crossing NW] yMin]) / 2}]
  foreach inst $partitions {
    set pin [[$inst findITerm clk] getBBox]
    set reach [expr {abs([$pin xCenter] - $cross_x) + abs([$pin yCenter] - $cross_y)}]
    if {$reach > 0.25 * [$die dx]} {
      fault "the clock pin of [$inst getName] lies [microns $reach] um from the crossing"
    }
  }
}

# the partitions are obstructed on M1 to M6, so the top crosses them only on M7
set master [$db findMaster $partition_master]
set obstructed {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne "NULL" && [$box dx] >= [$master getWidth] && [$box dy] >= [$master getHeight]} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6} {
  if {$layer ni $obstructed} {
    fault "$partition_master is open to top routing on $layer"
  }
}
if {[lindex [split $signal_layers -] 1] ne "M7" || [lindex [split $clock_layers -] 1] ne "M7"} {
  fault "the top routes up to [lindex [split $signal_layers -] 1], not M7"
}

# interval SRAMs: in the north strip, in mirrored pairs whose pins face a shared channel
set srams [instances_of $sram_master]
if {[llength $srams] != 8} {
  fault "[llength $srams] interval SRAMs, expected eight"
}
set sram_bottom ""
foreach {even odd} $srams {
  if {$odd eq ""} {
    break
  }
  foreach inst [list $even $odd] expected {MY R0} {
    set box [$inst getBBox]
    if {[$inst getOrient] ne $expected} {
      fault "[$inst getName] is [$inst getOrient] where $expected is planned"
    }
    if {[$box yMin] < $north_edge} {
      fault "[$inst getName] is not above the partitions"
    }
    if {$sram_bottom ne "" && [$box yMin] != $sram_bottom} {
      fault "[$inst getName] is out of line with the other SRAMs"
    }
    set sram_bottom [$box yMin]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fault "[$inst getName] is not fixed"
    }
  }
  set channel [microns [expr {[[$odd getBBox] xMin] - [[$even getBBox] xMax]}]]
  if {abs($channel - $sram_pair_channel) > 0.06} {
    fault "the channel between [$even getName] and [$odd getName] is $channel um, not $sram_pair_channel"
  }
}

# keep-outs around the macros
foreach inst [concat $partitions $srams] {
  set halo [expr {round(([$inst getMaster] eq $master ? $partition_halo : $sram_halo) * $dbu)}]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || [[$cell getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && $x0 < [$cell_box xMax] && [$cell_box yMin] < $y1 && $y0 < [$cell_box yMax]} {
      fault "[$cell getName] lies in the keep-out of [$inst getName]"
    }
  }
}

# pin sides
proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return {}
  }
  return [lindex [[lindex $pins 0] getBoxes] 0]
}

proc side_of {box} {
  set die $::die
  if {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

proc scan_bits {first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "scan_in\\\[$bit\\\]" "scan_out\\\[$bit\\\]"
  }
  return $names
}

set sides [list north {interval_*} west {ahb_* hclk hresetn frame_*} east {scatter*} \
  south [concat {rst_n scan_enable test_mode} [scan_bits 0 31]] north [scan_bits 32 38] west [scan_bits 39 39]]
foreach {side patterns} $sides {
  foreach pattern $patterns {
    set matched 0
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      incr matched
      set box [pin_box $bterm]
      if {$box eq ""} {
        fault "[$bterm getName] has no pin"
      } elseif {[side_of $box] ne $side} {
        fault "[$bterm getName] is on the [side_of $box] edge, not the $side edge"
      }
    }
    if {$matched == 0} {
      fault "no port matches $pattern"
    }
  }
}
set clock_box [pin_box [$block findBTerm clk]]
if {$clock_box eq "" || [side_of $clock_box] ni {west south}
    || [$clock_box xMin] - [$die xMin] > $margin || [$clock_box yMin] - [$die yMin] > $margin} {
  fault "clk is not at the south-west corner"
}
set top_level [[[$db getTech] findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fault "supply pin [$bterm getName] on [[$box getTechLayer] getName], not M9"
        }
      } elseif {$level > $top_level} {
        fault "pin [$bterm getName] on [[$box getTechLayer] getName], above M7"
      }
    }
  }
}

# scan chains: scan_in[k] to scan_out[k] through SI and QN, buffers allowed
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        foreach pin {CLK A} {
          if {[[$candidate getInst] findITerm $pin] ne "NULL"} {
            set next [[$candidate getInst] findITerm $pin]
            break
          }
        }
      }
    }
    if {$next eq ""} {
      return none
    }
    set iterm $next
  }
  return none
}

proc next_in_chain {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return {none none}
}

set on_chains 0
dict for {clock bits} $scan_chains {
  foreach bit $bits {
    set port [$block findBTerm scan_in\[$bit\]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fault "scan_in\[$bit\] starts no chain"
      continue
    }
    set flops {}
    set net [$port getNet]
    set end none
    while {[llength $flops] <= 100000} {
      lassign [next_in_chain $net] kind item
      if {$kind ne "flop"} {
        set end $item
        break
      }
      lappend flops $item
      set net [[$item findITerm QN] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    set length [llength $flops]
    incr on_chains $length
    set clocks [lsort -unique [lmap inst $flops {clock_port $inst}]]
    puts "chain $bit: $length flops, clocks $clocks, ends at $end"
    if {$end ne "scan_out\[$bit\]"} {
      fault "chain $bit ends at $end"
    }
    if {$length == 0 || $length > $scan_chain_limit} {
      fault "chain $bit holds $length flops, limit $scan_chain_limit"
    }
    if {$clocks ne $clock} {
      fault "chain $bit runs on $clocks, not $clock"
    }
    if {$length > 0 && [ends_no_chain [[lindex $flops end] getName]]} {
      fault "chain $bit ends on [[lindex $flops end] getName]"
    }
  }
}
# unused spare flops stay off the chains
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master] && ![excluded_from_scan [$inst getName]]} {
    fault "[$inst getName] is a plain flop"
  }
}
puts "$spare_flops spare flops off the chains"
if {$on_chains != $scan_flops} {
  fault "$on_chains flops on the chains, $scan_flops scan flops in the design"
}

if {$faults > 0} {
  puts "check_floorplan_top: $faults faults in $def"
  exit 1
}
puts "check_floorplan_top: $def meets the floorplan and scan targets"
