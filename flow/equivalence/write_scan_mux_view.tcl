source [file normalize [file dirname [info script]]/../common/write_netlist.tcl]

# scan flops as plain twins behind a multiplexer
# The equivalence checker's register search ran out of budget on the scan
# flops' built-in multiplexer and finishes in seconds on this view, which a
# second proof holds equal to the placed netlist register by register.
# The spare cells' dont_touch guards the layout, and this view is only written.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

set inverter [$db findMaster INVx1_ASAP7_75t_R]
set multiplexer [$db findMaster AO22x1_ASAP7_75t_R]
set index 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^SDFHx([1234])_ASAP7_75t_(L|R|SL)$} $master_name -> strength vt]} {
    continue
  }
  # the largest scan flop has no plain twin of its strength
  set strength [expr {min($strength, 3)}]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D SE SI QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" && $pin ne "QN"} {
      error "$name ($master_name): pin $pin is not connected"
    }
    dict set nets $pin $net
  }
  odb::dbInst_destroy $inst

  set select_low [odb::dbNet_create $block scan_mux_select_low_$index]
  set data [odb::dbNet_create $block scan_mux_data_$index]

  set gate [odb::dbInst_create $block $inverter scan_mux_inverter_$index]
  [$gate findITerm A] connect [dict get $nets SE]
  [$gate findITerm Y] connect $select_low

  set gate [odb::dbInst_create $block $multiplexer scan_mux_$index]
  [$gate findITerm A1] connect [dict get $nets D]
  [$gate findITerm A2] connect $select_low
  [$gate findITerm B1] connect [dict get $nets SI]
  [$gate findITerm B2] connect [dict get $nets SE]
  [$gate findITerm Y] connect $data

  set flop [odb::dbInst_create $block [$db findMaster DFFHQNx${strength}_ASAP7_75t_$vt] $name]
  [$flop findITerm CLK] connect [dict get $nets CLK]
  [$flop findITerm D] connect $data
  if {[dict get $nets QN] ne "NULL"} {
    [$flop findITerm QN] connect [dict get $nets QN]
  }
  incr index
}
if {$index == 0} {
  error "no scan flops in [$block getName]"
}
puts "scan mux view: $index scan flops rebuilt"

write_verilog -remove_cells [list $tap_cell] $::env(SCAN_MUX_NETLIST)
