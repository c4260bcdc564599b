set corners {slow fast}
source [file dirname [info script]]/../common/setup.tcl
source $repo/flow/common/reports.tcl

load_stage 6_spares
set_layers

# clock wires
# The trunk is routed on M5 and M6, so the tree is planned with their RC and
# not with the platform's estimate for clocks, which is nearer M2.
set_wire_rc -clock -layer M5

# tree of LVT buffers
# RVT buffers, the default pick, took nine levels and 330 ps of insertion.
# LVT buffers come to about the planned 230 ps, which the top's tree is
# balanced against.
set clock_buffers {}
foreach size {4 6f 8 10 12f 16f 24} {
  lappend clock_buffers BUFx${size}_ASAP7_75t_L
}
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew

# port budgets at the mean arrival
set clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree 7_cts_tree

# repair at both corners
repair_design
repair_setup -skip_pin_swap
repair_hold $hold_margin

# a buffer at each port that still meets logic
# Sign-off wants a buffer or pad at every switching port. The repairs leave
# a few inputs straight on their reset gates, so these get a buffer that
# later repairs may not take out.
set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set side [expr {[$bterm getIoType] eq "INPUT" ? "isInputSignal" : "isOutputSignal"}]
  foreach iterm [$net getITerms] {
    if {[$iterm $side] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend bare $net
      break
    }
  }
}
foreach net $bare {
  set_dont_touch [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name port_buffer -net_name port_net]
}
puts "port buffers added: [llength $bare]"
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage 7_cts
report_clock_tree 7_cts_clock
save_stage 7_cts
