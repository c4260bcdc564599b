set corners {slow fast}
source [file dirname [info script]]/../common/setup.tcl
source $repo/flow/common/reports.tcl

foreach name $corners {
  read_liberty -corner $name $partition_views/${partition_master}_$name.lib
}
load_stage 6_spares
set_layers

# nets of a clock below its port, through buffers and inverters
proc clock_nets {port} {
  set found {}
  set pending [list [[$::block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

proc register_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The interval SRAMs leave the clock before the tree is built, because the
# tree builder would put them on the partitions' macro tree, far ahead of the
# flops that read them. Each pair joins the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set sram_clocks {}
foreach name [lsort -dictionary $srams] {
  set iterm [[$block findInst $name] findITerm clk]
  lappend sram_clocks $iterm
  set sram_clock_net [[$iterm getNet] getName]
  $iterm disconnect
}

# tree
# The trunk runs on M6 and M7, so the tree is planned with their values. The
# partitions' models carry their own insertion delay, which the builder
# balances against the top's registers. The tree aims well below the 40 ps
# slew limit, because trunk nets of over 100 um planned at the limit came out
# of routing at up to 57 ps.
set_wire_rc -clock -layers {M6 M7}
set clock_buffers [lmap size $clock_buffer_sizes {string cat BUFx $size _ASAP7_75t_L}]
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts -out_file $build/reports/7_cts_builder.rpt

# SRAM pairs on the register tree
# A pair is clocked through three levels of buffers, as many as stand between
# the registers of the nearest leaf and the net that feeds the leaf's
# grandparent: one beside the grandparent, one halfway to the pair, and one
# at each SRAM's clock pin. Hung on a leaf net directly, a pin's 25 fF behind
# up to 75 um of wire gave the SRAM 160 ps of slew.
proc driver_of {inst} {
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc place_buffer {cell pins x y} {
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list [expr {$x / double($::dbu)}] \
    [expr {$y / double($::dbu)}]] -buffer_name clkbuf_sram -net_name clknet_sram
}

set tree_nets [clock_nets $sram_clock_net]
foreach {even odd} $sram_clocks {
  lassign [pin_centre $even] even_x even_y
  lassign [pin_centre $odd] odd_x odd_y
  set x [expr {($even_x + $odd_x) / 2}]
  set y [expr {($even_y + $odd_y) / 2}]
  set nearest ""
  foreach net $tree_nets {
    if {[register_loads $net] == 0} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest [$driver getInst]
          set nearest_distance $distance
        }
      }
    }
  }
  set grandparent [driver_of [driver_of $nearest]]
  set feeds {}
  foreach iterm [list $even $odd] {
    $iterm connect [[$grandparent findITerm A] getNet]
    lassign [pin_centre $iterm] pin_x pin_y
    set pin_buffer [place_buffer $sram_clock_buffer [get_pins [[$iterm getInst] getName]/clk] $pin_x $pin_y]
    lappend feeds [get_pins [get_full_name $pin_buffer]/A]
  }
  lassign [$grandparent getLocation] feed_x feed_y
  set middle [place_buffer $sram_clock_buffer $feeds [expr {($feed_x + $x) / 2}] [expr {($feed_y + $y) / 2}]]
  place_buffer $sram_feed_buffer [get_pins [get_full_name $middle]/A] $feed_x $feed_y
  puts [format "%s and %s clocked beside %s, %.1f um from leaf %s" [[$even getInst] getName] \
    [[$odd getInst] getName] [$grandparent getName] [expr {$nearest_distance / double($dbu)}] [$nearest getName]]
}

if {[info exists port_regions] && $port_clock_groups} {
  source [level_file port_clocks.tcl]
} else {
  set channel [open $build/reports/7_cts_port_clocks.txt w]
  puts $channel "# port clock groups at the clock tree stage: none built"
  close $channel
}

# port budgets at the mean arrival
set clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree 7_cts_tree

# Slew and load are repaired with the test controls free, because sign-off
# judges the nets behind them in every mode. Setup and hold are repaired
# with test_mode held as in the functional mode and scan_enable
# free, so that shift paths get their hold cells. The setup checks from
# scan_enable are cut, because it is timed at 10 ns in shift: failing at
# 1 ns, they let hold repair spend the setup slack of every flop that it
# reaches.
repair_design

# The test controls' trees stand as repair_design built them, the same way in
# both products: with the setup checks from scan_enable cut below, the setup
# repair would rebuild their nets for area, in chains as deep as its rounds
# (53 levels in run 40 against 23; runs/port_boundary.rst).
proc tree_nets_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}
set planned_tree_nets {}
if {$plan_test_trees} {
  foreach port {scan_enable test_mode} {
    foreach net [tree_nets_below [[$block findBTerm $port] getNet]] {
      lappend planned_tree_nets [get_nets [$net getName]]
    }
  }
  set_dont_touch $planned_tree_nets
  puts "test control trees kept as built: [llength $planned_tree_nets] nets"
}
set_case_analysis 0 [get_ports test_mode]
set_false_path -setup -from [get_ports scan_enable]
repair_setup -setup_margin $setup_margin
repair_hold $hold_margin
if {[llength $planned_tree_nets] > 0} {
  unset_dont_touch $planned_tree_nets
}
unset_case_analysis [get_ports test_mode]

# a buffer at each port that still meets logic
# Sign-off wants a buffer at every switching port, and the repairs took out
# those of some inputs. These are kept from later repairs.
set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set side [expr {[$bterm getIoType] eq "INPUT" ? "isInputSignal" : "isOutputSignal"}]
  foreach iterm [$net getITerms] {
    if {[$iterm $side] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend bare [$net getName]
      break
    }
  }
}
foreach net $bare {
  set_dont_touch [insert_buffer -buffer_cell $port_buffer -net $net -buffer_name port_buffer -net_name port_net]
}
puts "port buffers: [llength $bare] ([join $bare])"
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_to 7_cts_limits {
  report_check_types -max_slew -max_capacitance -violators
}

# reports in the functional mode of sign-off
set_case_analysis 0 [get_ports {scan_enable test_mode}]
report_stage 7_cts
report_clock_tree 7_cts_clock
save_stage 7_cts
