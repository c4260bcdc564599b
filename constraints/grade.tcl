# derates by corner
# Sign-off reads one corner at a time and names its role. The flow's sessions
# load both corners or only one without a role, so they take the tighter
# derate on each side.
set grade_role ""
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set grade_role $::env(SIGNOFF_ROLE)
}
set late_grade 1.06
set early_grade 0.96
if {$grade_role eq "slow"} {
  set early_grade 1.0
} elseif {$grade_role eq "fast"} {
  set late_grade 1.0
} elseif {$grade_role eq "typical"} {
  set late_grade 1.0
  set early_grade 1.0
}

set late_derate [format %.4f [expr {1.05 * $late_grade}]]
set early_derate [format %.4f [expr {0.95 * $early_grade}]]
set_timing_derate -late -cell_delay $late_derate
set_timing_derate -late -net_delay $late_derate
set_timing_derate -early -cell_delay $early_derate
set_timing_derate -early -net_delay $early_derate

# typical-only macros
# The SRAM views exist only at the typical corner, so their cells take 10%
# variation instead of 5%, with the same grade on top.
set typical_only [get_lib_cells -quiet */fakeram_*]
if {[llength $typical_only] > 0} {
  set_timing_derate -late -cell_delay [format %.4f [expr {1.10 * $late_grade}]] $typical_only
  set_timing_derate -early -cell_delay [format %.4f [expr {0.90 * $early_grade}]] $typical_only
}

# transition limits
# The flow builds and repairs the clock tree under a tighter limit, so that
# sign-off's parasitics and flat timing across the levels, which read clock
# pins a few ps slower than the flow's extraction, stay within 40 ps.
set clock_slew_margin 5
if {[info exists ::env(SIGNOFF_MODE)]} {
  set clock_slew_margin 0
}
set_max_transition 60 [current_design]
set_max_transition -clock_path [expr {40 - $clock_slew_margin}] [all_clocks]

# clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
