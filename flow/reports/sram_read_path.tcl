source [file dirname [info script]]/../views/load_level.tcl

# sign-off's parasitics of the corner, where given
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

# The read arc on the worst path through each SRAM is set against the arc's
# delay from the Liberty tables, which shows the derate that it carries. The
# tables are read in the SRAM library's unit, the ns.
set channel [open $::env(REPORT) w]
puts $channel [format "%-72s %9s %9s %7s" "read arc, $corner corner" "path ps" "table ns" derate]
set paths {}
foreach sram [get_cells -hierarchical -filter "is_memory==1" *] {
  set outputs [get_pins -of_objects $sram -filter "direction == output"]
  set path_end [lindex [find_timing_paths -path_delay max -through $outputs -group_path_count 1] 0]
  set output [get_property [lindex [get_property $path_end points] 0] pin]
  sta::redirect_string_begin
  report_checks -path_delay max -through $output -format full_clock_expanded -fields {slew cap} -digits 3
  set path [sta::redirect_string_end]
  append paths $path
  set increment ""
  foreach line [split $path \n] {
    if {[regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+[\^v]\s+(\S+)} $line -> delay pin] && $pin eq [get_full_name $output]} {
      set increment $delay
    }
  }
  sta::redirect_string_begin
  report_dcalc -from [get_pins -of_objects $sram -filter "name == clk"] -to $output -max -digits 3
  set table [sta::redirect_string_end]
  append paths $table
  if {$increment eq "" || ![regexp {Delay\s*=\s*([-0-9.]+)} $table -> delay]} {
    error "no read arc found for [get_full_name $sram]"
  }
  puts $channel [format "%-72s %9.3f %9.3f %7.4f" [get_full_name $output] $increment $delay [expr {$increment / (1000.0 * $delay)}]]
}
puts $channel ""
puts -nonewline $channel $paths
close $channel
