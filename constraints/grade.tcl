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
# variation instead of 5%, with the same grade on top. The libraries are
# picked by their files' contents. Synthesis can't read its libraries' files
# from here, so it is given their names in TYPICAL_ONLY_LIBRARIES, and the
# check below is left to the layout and sign-off.
source [file join [file dirname [info script]] typical_only.tcl]
if {[info exists ::env(TYPICAL_ONLY_LIBRARIES)]} {
  set grade_facts {}
  set typical_only_libraries $::env(TYPICAL_ONLY_LIBRARIES)
} else {
  set grade_facts [typical_only_facts [lmap library [get_libs *] {get_property $library filename}]]
  set typical_only_libraries {}
  foreach facts $grade_facts {
    if {[dict get $facts typical_only]} {
      lappend typical_only_libraries [dict get $facts library]
    }
  }
}
set typical_only {}
foreach library $typical_only_libraries {
  lappend typical_only {*}[get_lib_cells $library/*]
}
if {[llength $typical_only] > 0} {
  set_timing_derate -late -cell_delay [format %.4f [expr {1.10 * $late_grade}]] $typical_only
  set_timing_derate -early -cell_delay [format %.4f [expr {0.90 * $early_grade}]] $typical_only
}

# Every SRAM of the design takes that derate, unless another file in its
# library's folder gives the same cell at other conditions. A stray copy of
# a typical view in the folder would otherwise switch the derate off.
set grade_memories {}
if {[llength $grade_facts] > 0} {
  set grade_memories [get_cells -quiet -hierarchical -filter "is_memory==1" *]
}
foreach instance $grade_memories {
  set library [get_name [get_property [get_property $instance liberty_cell] library]]
  if {$library in $typical_only_libraries} {
    continue
  }
  set corner_views 0
  foreach facts $grade_facts {
    if {[dict get $facts library] eq $library} {
      if {![dict get $facts typical]} {
        incr corner_views
      }
      foreach path [dict get $facts others] {
        if {![dict get [liberty_facts $path] typical]} {
          incr corner_views
        }
      }
    }
  }
  if {$corner_views == 0} {
    error "grade: [get_full_name $instance] ($library) has only a typical view and no typical-only derate"
  }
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
