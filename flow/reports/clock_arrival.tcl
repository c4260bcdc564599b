source [file dirname [info script]]/../views/load_level.tcl

# sign-off's own parasitics of the corner, where given
if {[info exists ::env(SPEF)]} {
  need_file $::env(SPEF)
  read_spef $::env(SPEF)
}

# one corner, timed as sign-off's functional mode
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) $corner
set ::env(SIGNOFF_CORNER) [dict get {slow SS typical TT fast FF} $corner]
set clock_tree_built 1
strict_queries {
  read_sdc $::env(SDC)
}
set mean [mean_clock_arrival clk]
set channel [open $::env(REPORT) w]
puts $channel [format "%s %s %.1f" $level $corner $mean]
close $channel
puts [format "mean clk arrival at the registers, %s: %.1f ps" $corner $mean]
