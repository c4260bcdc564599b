# A Liberty file is typical-only when it states the kit's typical conditions
# (0.7 V, 25 C) and no other Liberty file in its folder holds its first cell.

proc liberty_facts {path} {
  set channel [open $path]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set facts [dict create file [file normalize $path]]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      dict set facts library $name
    } elseif {[regexp {^\s*nom_(voltage|temperature)\s*:\s*([-+0-9.eE]+)} $line -> key value]} {
      dict set facts $key $value
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
      dict set facts cell $cell
      break
    }
  }
  close $channel
  foreach key {library voltage temperature cell} {
    if {![dict exists $facts $key]} {
      error "typical-only: no $key found in $path"
    }
  }
  dict set facts typical [expr {abs([dict get $facts voltage] - 0.7) < 1e-3 && abs([dict get $facts temperature] - 25) < 1e-3}]
  return $facts
}

# the other Liberty files of a folder that hold each of the cells
# The search reads every file whole, so it runs once a folder.
proc cell_holders {folder cells skip} {
  set files {}
  foreach path [lsort [glob -nocomplain -directory $folder *.lib *.lib.gz]] {
    if {[file normalize $path] ni $skip} {
      lappend files $path
    }
  }
  set holders [dict create]
  if {[llength $files] == 0 || [llength $cells] == 0} {
    return $holders
  }
  set pattern "cell ?\\(\"?([join $cells |])\"?\\)"
  if {[catch {exec zgrep -H -o -E $pattern {*}$files} found options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 1} {
      error "typical-only: the search of $folder failed: $found"
    }
    return $holders
  }
  foreach line [split $found \n] {
    if {![regexp {^(.*):cell ?\("?([^")]+)"?\)$} $line -> path cell]} {
      error "typical-only: unread search line '$line'"
    }
    dict lappend holders $cell [file normalize $path]
  }
  return $holders
}

# facts of each file, with the other files that hold its first cell
proc typical_only_facts {files} {
  set all {}
  set folders [dict create]
  foreach path $files {
    set facts [liberty_facts $path]
    lappend all $facts
    if {[dict get $facts typical]} {
      dict lappend folders [file dirname [dict get $facts file]] $facts
    }
  }
  set holders [dict create]
  dict for {folder entries} $folders {
    set cells [lsort -unique [lmap facts $entries {dict get $facts cell}]]
    set skip [lmap facts $entries {dict get $facts file}]
    set holders [dict merge $holders [cell_holders $folder $cells $skip]]
  }
  return [lmap facts $all {
    set others {}
    if {[dict exists $holders [dict get $facts cell]]} {
      set others [dict get $holders [dict get $facts cell]]
    }
    dict set facts others $others
    dict set facts typical_only [expr {[dict get $facts typical] && [llength $others] == 0}]
    set facts
  }]
}

# names of the typical-only libraries among the files given:
# tclsh typical_only.tcl FILE...
if {[info exists ::argv0] && [file tail $::argv0] eq "typical_only.tcl"} {
  set names {}
  foreach facts [typical_only_facts $::argv] {
    if {[dict get $facts typical_only]} {
      lappend names [dict get $facts library]
    }
  }
  puts [join $names " "]
}
