# DFFHQNx1..3 have the scan twins SDFHx1..3 of the same threshold
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> strength vt]} {
    return SDFHx${strength}_ASAP7_75t_$vt
  }
  return ""
}

proc excluded_from_scan {name} {
  foreach pattern $::scan_excluded_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc ends_no_chain {name} {
  foreach pattern $::scan_no_chain_end {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
