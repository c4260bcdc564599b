set clock_tree_built 1
source [file dirname [info script]]/load_level.tcl

set mode $::env(MODE)
set source_sdc [file normalize $::env(SDC)]
set output $::env(HANDOFF_SDC)

# record every constraint that the project's files set
set constraint_commands {
  create_clock create_generated_clock set_propagated_clock set_clock_latency set_clock_uncertainty
  set_clock_groups set_case_analysis set_disable_timing set_driving_cell set_input_transition set_load
  set_input_delay set_output_delay set_false_path set_max_delay set_min_delay set_multicycle_path
  set_timing_derate set_max_transition set_max_capacitance set_max_fanout
}
set exception_commands {
  set_case_analysis set_disable_timing set_clock_groups set_false_path set_max_delay set_min_delay
  set_multicycle_path
}
# The wrapper's own lines must read as Tcl lists, because OpenSTA takes the
# file and line of an exception from the first word of each calling frame.
set constraint_dir [file normalize $repo/constraints]
set recorded {}
foreach command $constraint_commands {
  rename ::$command ::project_$command
  proc ::$command {args} [format {
    set frame [info frame -1]
    if {[dict get $frame type] eq "source"
        && [string match $::constraint_dir/* [file normalize [dict get $frame file]]]} {
      lappend ::recorded [list %1$s $args [file normalize [dict get $frame file]] [dict get $frame line]]
    }
    uplevel 1 [linsert $args 0 ::project_%1$s]
  } $command]
}

# The project's constraints are sourced rather than read, so that each
# command keeps its file and line and the comments above it can follow it.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $corner
strict_queries {
  source $source_sdc
}

# object lists as queries
proc object_names {objects} {
  lmap object $objects {get_full_name $object}
}

proc same_objects {first second} {
  expr {[lsort -unique [object_names $first]] eq [lsort -unique [object_names $second]]}
}

# Whole buses are written as name[*] and runs of bits as name[high:low].
# Every query is evaluated again and must give back the same ports.
proc port_query {ports} {
  foreach {words query} [list [all_inputs] {[all_inputs]} [all_inputs -no_clocks] {[all_inputs -no_clocks]} \
      [all_outputs] {[all_outputs]}] {
    if {[same_objects $ports $words]} {
      return $query
    }
  }
  set names [lsort -dictionary -unique [object_names $ports]]
  set buses {}
  foreach name $names {
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
    }
  }
  set patterns {}
  set covered {}
  dict for {bus bits} $buses {
    set bits [lsort -integer -decreasing $bits]
    set members [lmap bit $bits {string cat $bus {[} $bit {]}}]
    lappend covered {*}$members
    if {[same_objects [get_ports -quiet "$bus\[*\]"] [get_ports $members]]} {
      lappend patterns "$bus\[*\]"
      continue
    }
    set high [lindex $bits 0]
    set low $high
    foreach bit [concat [lrange $bits 1 end] [list ""]] {
      if {$bit ne "" && $bit == $low - 1} {
        set low $bit
        continue
      }
      lappend patterns [expr {$high == $low ? "$bus\[$high\]" : "$bus\[$high:$low\]"}]
      set high $bit
      set low $bit
    }
  }
  foreach name $names {
    if {$name ni $covered} {
      lappend patterns $name
    }
  }
  set query "\[get_ports {[join $patterns]}\]"
  if {![same_objects [eval [string range $query 1 end-1]] $ports]} {
    error "port query $query does not give back its ports"
  }
  return $query
}

proc object_query {word} {
  set types {}
  foreach item $word {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
      error "not an object list: $word"
    }
    lappend types $type
  }
  set types [lsort -unique $types]
  if {[llength $types] != 1} {
    error "mixed objects in one argument: $word"
  }
  switch [lindex $types 0] {
    Port {
      return [port_query $word]
    }
    Clock {
      if {[same_objects $word [all_clocks]]} {
        return {[all_clocks]}
      }
      return "\[get_clocks {[lsort [lmap clock $word {get_name $clock}]]}\]"
    }
    Pin {
      return "\[get_pins {[lsort -dictionary [object_names $word]]}\]"
    }
    Instance {
      return "\[get_cells {[lsort -dictionary [object_names $word]]}\]"
    }
    Net {
      return "\[get_nets {[lsort -dictionary [object_names $word]]}\]"
    }
    LibertyCell {
      return "\[get_lib_cells {[lsort -unique [lmap cell $word {string cat */ [get_name $cell]}]]}\]"
    }
  }
  error "no query for [lindex $types 0] objects"
}

proc render_word {command word} {
  if {[llength $word] > 0 && [regexp {^_[0-9a-f]+_p_\w+$} [lindex $word 0]]} {
    return [object_query $word]
  }
  if {$command in {set_max_transition set_max_capacitance set_max_fanout} && $word eq [current_design]} {
    return {[current_design]}
  }
  if {[string is double -strict $word] || [regexp {^-?[A-Za-z_][A-Za-z0-9_]*$} $word]} {
    return $word
  }
  return "{$word}"
}

# clock arrival at a register clock pin, early and late, for the rising edge
proc clock_arrival {clock pin} {
  set name [get_name [lindex [get_clocks $clock] 0]]
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "($name ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $name at [get_full_name $pin]: $text"
  }
  return [list $early $late]
}

# A port delay keeps the reference pin that the project's constraints chose,
# named in full, so that the budget counts from that register's clock edge and
# keeps its common clock path with the launching or capturing register. The
# pin's arrival on this layout is noted above its first delay.
set arrival_notes {}
proc port_delay {command words} {
  set options {}
  set values {}
  set clock ""
  set reference ""
  while {[llength $words] > 0} {
    set words [lassign $words word]
    switch -- $word {
      -clock {
        set words [lassign $words clock]
      }
      -reference_pin {
        set words [lassign $words reference]
      }
      -max - -min - -rise - -fall - -add_delay - -source_latency_included - -network_latency_included {
        lappend options $word
      }
      default {
        if {[string match -* $word]} {
          error "$command: option $word is not handled"
        }
        lappend values $word
      }
    }
  }
  if {[llength $values] != 2} {
    error "$command: expected a delay and ports, got $values"
  }
  lassign $values delay ports
  set clock_name [get_name [lindex [get_clocks $clock] 0]]
  set line [list $command -clock $clock_name]
  set note ""
  if {$reference ne ""} {
    if {[llength $reference] != 1} {
      error "$command: expected one reference pin, got [object_names $reference]"
    }
    set pin [get_full_name $reference]
    if {![dict exists $::arrival_notes $clock_name,$pin]} {
      lassign [clock_arrival $clock_name $reference] early late
      dict set ::arrival_notes $clock_name,$pin 1
      set note [format "# %s budgets count from the clock pin of the register nearest the mean\n# arrival, %s,\n# which %s reaches %.3f ps (early) to %.3f ps (late) after the edge at\n# its port on this layout.\n" \
        $clock_name $pin $clock_name $early $late]
    }
    set query "\[get_pins {$pin}\]"
    if {![same_objects [eval [string range $query 1 end-1]] $reference]} {
      error "reference pin query $query does not give back $pin"
    }
    lappend line -reference_pin $query
  }
  lappend line {*}$options [render_word $command $delay] [object_query $ports]
  return [list $note [join $line]]
}

# comment block above a recorded line, past Tcl that sets no constraint
array set file_lines {}
set executed {}
foreach entry $recorded {
  lassign $entry command words file line
  dict set executed $file,$line 1
  if {![info exists file_lines($file)]} {
    set channel [open $file]
    set file_lines($file) [split [read $channel] \n]
    close $channel
  }
}

# A constraint command that is not recorded would drop out of the hand-off
# file, so it stops the run.
foreach file [array names file_lines] {
  foreach text $file_lines($file) {
    if {[regexp {^\s*((?:set|create|remove|group|reset)_\S+)} $text -> first] && $first ni $constraint_commands} {
      error "$file: $first is not carried into the hand-off constraints"
    }
  }
}

proc comment_above {file line} {
  set lines $::file_lines($file)
  set index [expr {$line - 2}]
  while {$index >= 0} {
    set text [string trim [lindex $lines $index]]
    if {[string match #* $text]} {
      set last $index
      while {$index >= 0 && [string match #* [string trim [lindex $lines $index]]]} {
        incr index -1
      }
      return [list [expr {$index + 1}] [lmap text [lrange $lines [expr {$index + 1}] $last] {string trim $text}]]
    }
    if {[regexp {^(\S+)} $text -> first] && $first in $::constraint_commands
        && [dict exists $::executed $file,[expr {$index + 1}]]} {
      return {}
    }
    incr index -1
  }
  return {}
}

# the hand-off file
set relative_sdc [string range $source_sdc [string length [file normalize $repo]/] end]
set channel [open $output.tmp w]
puts $channel "# $level hand-off constraints, $mode mode, $corner corner"
puts $channel "# Generated by flow/views/handoff_sdc.tcl from $relative_sdc and the routed"
puts $channel "# layout with its $corner parasitics. Do not edit. Times in ps, loads in fF."
set written {}
foreach entry $recorded {
  lassign $entry command words file line
  set comment [comment_above $file $line]
  if {[llength $comment] > 0 && ![dict exists $written $file,[lindex $comment 0]]} {
    dict set written $file,[lindex $comment 0] 1
    puts $channel ""
    puts $channel [join [lindex $comment 1] \n]
  } elseif {$command in $exception_commands && [llength $comment] == 0} {
    error "no reason above the exception at $file:$line"
  }
  if {$command in {set_input_delay set_output_delay}} {
    lassign [port_delay $command $words] note text
    if {$note ne ""} {
      puts $channel ""
      puts -nonewline $channel $note
    }
    puts $channel $text
  } else {
    puts $channel [join [concat $command [lmap word $words {render_word $command $word}]]]
  }
}
puts $channel ""
puts $channel "# routed clock tree"
puts $channel "set_propagated_clock \[all_clocks\]"
close $channel
file rename -force $output.tmp $output
