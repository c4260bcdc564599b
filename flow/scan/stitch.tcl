source [file dirname [info script]]/rules.tcl

proc clock_root {iterm} {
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
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set iterm [$inst findITerm $pin]
        break
      }
    }
    if {$iterm eq ""} {
      return [$inst getName]
    }
  }
  return none
}

proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  return $port
}

# the output port leaves its tie, whose cells go once they drive nothing
proc free_output {port} {
  set net [$port getNet]
  $port disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}
if {[dict size $domains] != 1} {
  error "scan flops on [dict size $domains] clocks ([dict keys $domains]); one chain set expects one"
}
set flops [lindex [dict values $domains] 0]
set domain [lindex [dict keys $domains] 0]

# chains by location
# The scan ports stand on the east edge, so each chain takes a horizontal
# band and runs west along its upper half and back east along its lower half.
# Both ends then lie next to the east edge, where slices from west to east
# left the west chains' ends 190 um from their ports. Chains take the bands
# in the order of their scan_out pins from north to south.
set per_chain [expr {int(ceil([llength $flops] / double($scan_chain_count)))}]
if {$per_chain > $scan_chain_limit} {
  error "$per_chain flops a chain is over the limit of $scan_chain_limit"
}
set by_y [lsort -integer -decreasing -index 2 [lmap inst $flops {list $inst {*}[$inst getLocation]}]]
set chains_by_pin {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set pin_box [[lindex [[port_net scan_out\[$chain\]] getBPins] 0] getBBox]
  lappend chains_by_pin [list $chain [$pin_box yMin]]
}
set chains_by_pin [lmap entry [lsort -integer -decreasing -index 1 $chains_by_pin] {lindex $entry 0}]

set band 0
foreach chain $chains_by_pin {
  set band_flops [lrange $by_y [expr {$band * $per_chain}] [expr {($band + 1) * $per_chain - 1}]]
  set half [expr {[llength $band_flops] / 2}]
  set west [lsort -integer -decreasing -index 1 [lrange $band_flops 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 1 [lrange $band_flops $half end]]
  set order [lmap entry [concat $west $east] {lindex $entry 0}]
  incr band
  if {[llength $order] > 1 && [ends_no_chain [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }

  set previous [[port_net scan_in\[$chain\]] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_$chain]
    [port_net scan_in\[$chain\]] connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $previous
    }
  }
  set output [port_net scan_out\[$chain\]]
  free_output $output
  $output connect $previous
  puts "chain $chain: [llength $order] flops on $domain, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
