# The router's setup repair ahead of detailed routing sizes every cell of the
# netlist, most of them on paths that already meet, unless it is told to
# change the cells of failing paths alone. Stage scripts call this procedure,
# so that they keep to OpenROAD's commands.
proc repair_setup {args} {
  if {$::setup_repair_failing_only} {
    repair_timing -setup -few_cells {*}$args
  } else {
    repair_timing -setup {*}$args
  }
}
