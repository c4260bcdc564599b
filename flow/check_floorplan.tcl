source [file dirname [info script]]/common/setup.tcl
source $repo/flow/scan/rules.tcl

set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/6_place.def"}]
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

# utilization of cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / $core_area}]
puts [format "utilization %.3f (target %.2f)" $utilization $core_utilization]
if {abs($utilization - $core_utilization) > $utilization_tolerance} {
  fault [format "utilization %.3f is off the target %.2f by more than %.2f" $utilization $core_utilization $utilization_tolerance]
}

# SRAMs: unrotated, flush with the south edge, in mirrored pairs whose pins face each other
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [list $inst [[$inst getBBox] xMin]]
  }
}
set srams [lmap entry [lsort -integer -index 1 $srams] {lindex $entry 0}]
if {[llength $srams] != 4} {
  fault "[llength $srams] SRAMs, expected four"
}
set halo [expr {round($sram_halo * $dbu)}]
foreach inst $srams expected {MY R0 MY R0} {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ne $expected} {
    fault "$name is [$inst getOrient] where $expected is planned"
  }
  if {[$box yMin] != [$core yMin]} {
    fault "$name stands [microns [expr {[$box yMin] - [$core yMin]}]] um off the south edge of the core"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "$name leaves the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "$name is not fixed"
  }
}
foreach {left right} $srams {
  if {$left eq "" || $right eq ""} {
    continue
  }
  set channel [microns [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  if {abs($channel - $sram_channel) > 0.06} {
    fault "the bank channel between [$left getName] and [$right getName] is $channel um, not $sram_channel"
  }
}

# keep-outs: no standard cell within the halo of an SRAM
foreach inst $srams {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && $x0 < [$cell_box xMax] && [$cell_box yMin] < $y1 && $y0 < [$cell_box yMax]} {
      fault "[$cell getName] lies in the keep-out of [$inst getName]"
    }
  }
}

# pins by side, near the north-east corner, on the partition's layers
set die [$block getDieArea]
proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return {}
  }
  return [lindex [[lindex $pins 0] getBoxes] 0]
}
foreach {side groups} [list north $north_pin_groups east $east_pin_groups] {
  foreach pattern $groups {
    set matched 0
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]] || [$bterm getSigType] ne "SIGNAL"} {
        continue
      }
      incr matched
      set box [pin_box $bterm]
      if {$box eq ""} {
        fault "[$bterm getName] has no pin"
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$side eq "north"} {
        set on_side [expr {[$box yMax] == [$die yMax] && $layer eq "M5"}]
        set reach [expr {[$die xMax] - [$box xMin]}]
        set edge [$die dx]
      } else {
        set on_side [expr {[$box xMax] == [$die xMax] && $layer eq "M6"}]
        set reach [expr {[$die yMax] - [$box yMin]}]
        set edge [$die dy]
      }
      if {!$on_side} {
        fault "[$bterm getName] is not on the $side edge on its layer ($layer)"
      } elseif {$reach > $edge * $pin_corner_share} {
        fault "[$bterm getName] lies [microns $reach] um from the corner"
      }
    }
    if {$matched == 0} {
      fault "no port matches $pattern"
    }
  }
}

# routing layers: signal and supply shapes end at the partition's top layer
set top_layer [lindex [split $signal_layers -] 1]
set top_level [[[$db getTech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fault "pin [$bterm getName] on [[$box getTechLayer] getName], above $top_layer"
      }
      if {[$bterm getSigType] in {POWER GROUND} && [[$box getTechLayer] getName] ne $supply_pin_layer} {
        fault "supply pin [$bterm getName] on [[$box getTechLayer] getName], not $supply_pin_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        fault "[$net getName] has a strap on [[$box getTechLayer] getName], above $top_layer"
        break
      }
    }
  }
}
if {[lindex [split $clock_layers -] 1] ne $top_layer} {
  fault "clock layers $clock_layers end elsewhere than the signal layers $signal_layers"
}

# scan chains: from scan_in[k] to scan_out[k] through SI and QN, buffers allowed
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

# the next chain element behind a net, through the buffers that repair put in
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

proc follow_chain {net} {
  set flops {}
  while {[llength $flops] <= 100000} {
    lassign [next_in_chain $net] kind item
    if {$kind ne "flop"} {
      return [list $flops $item]
    }
    lappend flops $item
    set net [[$item findITerm QN] getNet]
    if {$net eq "NULL"} {
      return [list $flops none]
    }
  }
  return [list $flops none]
}

set on_chains 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fault "scan_in\[$chain\] starts no chain"
    continue
  }
  lassign [follow_chain [$port getNet]] flops end
  set length [llength $flops]
  incr on_chains $length
  set clocks [lsort -unique [lmap inst $flops {clock_port $inst}]]
  puts "chain $chain: $length flops, clocks $clocks, ends at $end"
  if {$end ne "scan_out\[$chain\]"} {
    fault "chain $chain ends at $end"
  }
  if {$length == 0 || $length > $scan_chain_limit} {
    fault "chain $chain holds $length flops, limit $scan_chain_limit"
  }
  if {[llength $clocks] != 1 || $clocks eq "none"} {
    fault "chain $chain runs on clocks $clocks"
  }
  if {$length > 0 && [ends_no_chain [[lindex $flops end] getName]]} {
    fault "chain $chain ends on [[lindex $flops end] getName]"
  }
}
# unused spare flops stay off the chains
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  } elseif {[string match DFF* [[$inst getMaster] getName]] && ![excluded_from_scan [$inst getName]]} {
    fault "[$inst getName] is a plain flop"
  }
}
puts "$spare_flops spare flops off the chains"
if {$on_chains != $scan_flops} {
  fault "$on_chains flops on the chains, $scan_flops scan flops in the design"
}

if {$faults > 0} {
  puts "check_floorplan: $faults faults in $def"
  exit 1
}
puts "check_floorplan: $def meets the floorplan and scan targets"
