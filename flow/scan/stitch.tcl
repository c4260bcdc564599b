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

# chains by location: vertical slices west to east, each walked in bands that turn at the ends
set per_chain [expr {int(ceil([llength $flops] / double($scan_chain_count)))}]
if {$per_chain > $scan_chain_limit} {
  error "$per_chain flops a chain is over the limit of $scan_chain_limit"
}
set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[$inst getLocation]}]]
set band [expr {int(4.0 * $dbu)}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set slice [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set keyed {}
  foreach entry $slice {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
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
