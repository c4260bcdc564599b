source [file dirname [info script]]/../common/setup.tcl

read_liberty $partition_liberty
load_stage 4_scan
set_layers

# clock port behind a flop, through buffers and clock gates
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
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return [$driver getName]
    }
  }
  return none
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc find_port {name} {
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
    set inst [[lindex [$net getITerms] 0] getInst]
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

if {$port_places_def ne ""} {
  source [level_file port_places.tcl]
}

global_placement -density $place_density

# flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}
foreach clock [dict keys $domains] {
  if {![dict exists $scan_chains $clock]} {
    error "[llength [dict get $domains $clock]] scan flops on $clock, which has no chains"
  }
}

# Each clock's flops are cut into vertical slices, west to east, one a chain,
# and a slice is walked in 4 um bands that turn at its ends.
set band [expr {int(4.0 * $dbu)}]
dict for {clock bits} $scan_chains {
  set flops [dict get $domains $clock]
  set per_chain [expr {int(ceil([llength $flops] / double([llength $bits])))}]
  if {$per_chain > $scan_chain_limit} {
    error "$per_chain flops a chain on $clock is over the limit of $scan_chain_limit"
  }
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[$inst getLocation]}]]
  foreach bit $bits {
    set slice [lrange $by_x 0 [expr {$per_chain - 1}]]
    set by_x [lrange $by_x $per_chain end]
    set keyed {}
    foreach entry $slice {
      lassign $entry inst x y
      set row [expr {$y / $band}]
      lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    set order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]

    # no chain ends on a synchronizer's first stage
    set turns [llength $order]
    while {[incr turns -1] > 0 && [matches_any [[lindex $order end] getName] $scan_no_chain_end]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    if {$port_places_def ne ""} {
      set order [chain_with_ends $bit $order]
    }

    set input [find_port scan_in\[$bit\]]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_in_$bit]
      $input connect $previous
    }
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $previous
      }
    }
    set output [find_port scan_out\[$bit\]]
    free_output $output
    $output connect $previous
    puts "chain $bit: [llength $order] flops on $clock, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}
if {$port_places_def ne ""} {
  place_port_buffers
}
global_connect

save_stage 5_gpl
