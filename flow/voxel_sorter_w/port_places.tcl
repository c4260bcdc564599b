# port cells at the places of the base layout
# The derivative's port registers, and the logic between them and a port that
# matches the base's, take the base's masters and places from its final DEF.
# They are FIRM and dont_touch, so that placement and the repairs place the
# rest around them. The port buffers go in after the scan chains are stitched,
# because the chains connect the scan ports.
set port_places_list $build/port_places.txt
exec python3 $repo/flow/voxel_sorter_w/port_cells.py --base $port_places_def --derivative $build/4_scan.def \
  --prefix $instance_prefix --lef $tech_lef {*}$cell_lefs {*}$macro_lefs $partition_lef > $port_places_list 2>@ stdout

set orients {N R0 S R180 FN MY FS MX W R90 E R270 FW MXR90 FE MYR90}
proc hold_place {inst master x y orient} {
  $inst swapMaster [$::db findMaster $master]
  $inst setOrient [dict get $::orients $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::held_cells $inst
}

set held_cells {}
set port_buffers {}
set chain_starts {}
set chain_ends {}
set held 0
set source [open $port_places_list]
foreach line [split [read $source] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line kind name master x y orient
  switch $kind {
    cell {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no cell $name"
      }
      hold_place $inst $master $x $y $orient
      incr held
    }
    buffer {
      lappend port_buffers [list $name $master $x $y $orient]
    }
    chain_start - chain_end {
      set inst [$block findInst $master]
      if {$inst eq "NULL"} {
        error "no register $master"
      }
      dict set ${kind}s $name $inst
    }
  }
}
close $source
puts "port cells at the base's places: $held"

# a buffer at the base's place behind every port that had one
# An output's buffer drives the port alone, because the register behind a
# scan output can also drive logic. The cells are kept from repairs only now,
# because a buffer can't be inserted at a kept driver.
proc place_port_buffers {} {
  set count 0
  foreach entry $::port_buffers {
    lassign $entry name master x y orient
    set port [find_port $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$port getIoType] eq "OUTPUT"} {
      set buffer [odb::dbInst_create $::block [$::db findMaster $master] port_buffer_$count]
      set port_net [odb::dbNet_create $::block port_net_$count]
      $port disconnect
      $port connect $port_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
    } else {
      set buffer [$::block findInst [get_full_name [insert_buffer -buffer_cell $master -net [$net getName] \
        -buffer_name port_buffer -net_name port_net]]]
    }
    hold_place $buffer $master $x $y $orient
    incr count
  }
  puts "port buffers at the base's places: $count"
  foreach inst $::held_cells {
    $inst setDoNotTouch 1
  }
}

# the base's first and last register of each chain
proc chain_with_ends {bit order} {
  set ends [concat [dict values $::chain_starts] [dict values $::chain_ends]]
  set kept {}
  foreach inst $order {
    if {$inst ni $ends} {
      lappend kept $inst
    }
  }
  if {[dict exists $::chain_starts $bit]} {
    set kept [linsert $kept 0 [dict get $::chain_starts $bit]]
  }
  if {[dict exists $::chain_ends $bit]} {
    lappend kept [dict get $::chain_ends $bit]
  }
  return $kept
}
