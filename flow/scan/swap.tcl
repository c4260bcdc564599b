source [file dirname [info script]]/rules.tcl

proc scan_enable_net {} {
  set port [$::block findBTerm scan_enable]
  if {$port eq "NULL"} {
    error "no scan_enable port"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block scan_enable]
    $port connect $net
  }
  return $net
}

# the twin has more pins than the flop, so the instance is made anew under its own name
proc replace_master {inst master} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  if {$status ne "NONE"} {
    $inst setOrient $orientation
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }
  return $inst
}

# plain flops become their scan twins, in place and under the same name
set enable [scan_enable_net]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  if {[excluded_from_scan [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  set inst [replace_master $inst [$db findMaster $twin]]
  [$inst findITerm SE] connect $enable
  incr swapped
}
global_connect

set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && [lsearch -exact $kept [$inst getName]] < 0} {
    puts "off the chains: [$inst getName] ($master)"
    incr plain
  }
}
puts "scan swap: $swapped flops swapped, [llength $kept] excluded, $plain other flops"

# Clock gates that synthesis inferred have their test enable tied low. Shift
# needs every flop clocked, so they open on scan_enable, as the RTL's own
# gates do on their test enable.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq "NULL"} {
    $test_pin connect $enable
    incr opened
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      $test_pin disconnect
      $test_pin connect $enable
      incr opened
      break
    }
  }
}
puts "clock gates opened by scan_enable: $opened"
