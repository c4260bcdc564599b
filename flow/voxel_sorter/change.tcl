set corners {slow fast}
set clock_tree_built 1
source [file dirname [info script]]/../common/setup.tcl
source $repo/flow/common/reports.tcl
source $repo/flow/eco/spares.tcl

foreach name $corners {
  read_liberty -corner $name $partition_views/${partition_master}_$name.lib
}
load_stage 10_eco
set_layers

# the base as release 1.2 has it
set change $build/change
file mkdir $change
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $change/base.v
exec klayout -zz -r $repo/flow/voxel_sorter/stream_gds.py \
  -rd tech=$layer_map \
  -rd lefs=[join [concat [list $tech_lef] $cell_lefs $macro_lefs [list $partition_lef]]] \
  -rd cells=[join $cell_gds] -rd blocks=$partition_gds -rd empty=$empty_cells \
  -rd def=$build/10_eco.def -rd out=$change/base.gds >& $build/logs/11_change_base_stream.log

global_route -start_incremental

# privileged writes
# ahb_hsize[0] enters only the slave's word-access decode, which feeds only
# its legal term and needs the bit low. Behind its port buffer the bit is
# forced high on a user write, so the write fails the decode and takes the
# existing ERROR response. A gate on ahb_hsize[1] instead would hang the
# spare on the port's weak inverter, whose wire then broke the transition
# limit.
set size_port [find_net {ahb_hsize[0]}]
set size_net [port_logic_net {ahb_hsize[0]}]
if {$size_net eq $size_port} {
  error "ahb_hsize\[0\] has no port buffer"
}
set size_loads [lmap iterm [$size_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set write_net [port_logic_net ahb_hwrite]
set privilege_net [find_net {ahb_hprot[1]}]
if {[llength [$privilege_net getITerms]] != 0} {
  error "ahb_hprot\[1\] already has loads"
}
set user [spare_gate INVx2 [dict create A $privilege_net] change_user_access]
set odd_size_n [spare_gate AOI21x1 [dict create A1 $write_net A2 $user B $size_net] change_odd_size_n]
set odd_size [spare_gate INVx2 [dict create A $odd_size_n] change_odd_size]
foreach iterm $size_loads {
  connect_pin $iterm $odd_size
}

# block version 2.0
# Bit 16 of the read data takes the ID through an OAI22 that selects between
# "offset is ID" and the register file's data by the waiting flag.
set pairs {{A1 A2} {B1 B2}}
proc pair_of {pin} {
  foreach pair $::pairs {
    if {$pin in $pair} {
      return $pair
    }
  }
}
proc partner_of {pin} {
  set pair [pair_of $pin]
  lindex $pair [expr {1 - [lsearch $pair $pin]}]
}
proc pin_on {inst net} {
  foreach pin {A1 A2 B1 B2} {
    if {[source_net [pin_net $inst $pin]] eq $net} {
      return $pin
    }
  }
  return ""
}

set bit16 [find_register {u_ahb_slave.ahb_hrdata[16]}]
set next16 [driver_inst [pin_net $bit16 D]]
expect_master $next16 AO33x2
set data16_n [pin_net [find_register {u_register_file.read_data[16]}] QN]
set select16 ""
foreach pin {A1 A2 A3} {
  set inst [driver_inst [pin_net $next16 $pin]]
  if {[master_of $inst] eq "OAI22x1" && [pin_on $inst $data16_n] ne ""} {
    set select16 $inst
    set select16_pin $pin
  }
}
if {$select16 eq ""} {
  error "no ID select for bit 16 behind [$next16 getName]"
}
set data_pin [pin_on $select16 $data16_n]
set waiting_n [pin_net $select16 [partner_of $data_pin]]
set other_pair [lindex $pairs [expr {1 - [lsearch $pairs [pair_of $data_pin]]}]]
set id_pin ""
foreach pin $other_pair {
  set net [pin_net $select16 $pin]
  set inst [driver_inst [source_net $net]]
  if {[master_of $inst] in {INVx1 INVx2 INVx3} && [source_net [pin_net $inst A]] eq [source_net $waiting_n]} {
    set waiting_pin $pin
  } else {
    set id_pin $pin
  }
}
if {$id_pin eq "" || ![info exists waiting_pin]} {
  error "[$select16 getName] does not select by the waiting flag"
}

# the register's load and reset terms, from the AND side of bit 16's gate
set reset_port [port_logic_net hresetn]
set reset_net ""
set load_net ""
foreach pin {A1 A2 A3} {
  set net [pin_net $next16 $pin]
  if {$pin eq $select16_pin} {
    continue
  } elseif {[source_net $net] eq $reset_port} {
    set reset_net $net
  } else {
    set load_net $net
  }
}
if {$load_net eq "" || $reset_net eq ""} {
  error "[$next16 getName] does not load under hresetn"
}

# bit 17 copies the select with its own data, and loads under the same term
set bit17 [find_register {u_ahb_slave.ahb_hrdata[17]}]
set next17 [driver_inst [pin_net $bit17 D]]
expect_master $next17 OAI22x1
set data17_n [pin_net [find_register {u_register_file.read_data[17]}] QN]
set data17_pin [pin_on $next17 $data17_n]
if {$data17_pin eq ""} {
  error "[$next17 getName] does not take read_data\[17\]"
}
set select17_inputs [dict create $data_pin [pin_net $next17 $data17_pin] [partner_of $data_pin] $waiting_n \
  $id_pin [pin_net $select16 $id_pin] $waiting_pin [pin_net $select16 $waiting_pin]]
set select17 [spare_gate OAI22x1 $select17_inputs change_version_select]
set select17_n [spare_gate INVx2 [dict create A $select17] change_version_select_n]
set load17_n [spare_gate NAND2x1 [dict create A $reset_net B $load_net] change_version_load_n]
connect_pin [$next17 findITerm $data17_pin] $select17_n
connect_pin [$next17 findITerm [partner_of $data17_pin]] $load17_n

# bit 16 no longer takes the ID
set tie [take_spare TIEHIx1 {*}[inst_centre $select16]]
set one [new_net change_version_one]
connect_pin [$tie findITerm H] $one
connect_pin [$select16 findITerm $id_pin] $one

# wires of every net that an edit touched, routed again
set touched {}
foreach edit $eco_edits {
  foreach name [lrange $edit 2 3] {
    if {$name ne "-" && [lsearch -exact $touched $name] < 0} {
      lappend touched $name
    }
  }
}
foreach name $touched {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $build/reports/11_change_drc.rpt -top_routing_layer $top_routing_layer

# The database is saved before extraction, which drops the router's patches.
save_stage 11_change
write_edits $change/edits.txt
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $change/change.v
puts "eco: [llength $eco_edits] pin edits on [llength $touched] nets, [llength $eco_used] spares used"

set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing
report_to 11_change_paths {
  report_checks -through [get_nets change_*] -path_delay max -group_path_count 5 -format end
  report_checks -through [get_nets change_*] -path_delay min -group_path_count 5 -format end
}
report_to 11_change_checks {
  check_antennas
  detailed_route -check_only
}
