# drivers sized up ahead of design repair
# Design repair buffers a net that breaks the transition limit even where a
# larger driver of the same kind would meet it. On a partition, 4,113 of its
# 6,330 buffers sat on nets of about four loads and 10 um, so the weak
# drivers of such nets are first sized up, in their threshold voltage, to the
# smallest cell that meets the limit less a margin.
proc threshold_flavor {master_name} {
  return [lindex [split $master_name _] end]
}

proc size_weak_drivers {slew_limit most_loads} {
  set sized 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads > $most_loads || [[$driver getInst] isFixed]} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set pin_name [$driver getName /]
    if {[get_property [get_pins $pin_name] slew_max] <= $slew_limit} {
      continue
    }
    set cell [get_lib_cells */[$master getName]]
    set flavor [threshold_flavor [$master getName]]
    set candidates {}
    foreach twin [sta::find_equiv_cells $cell] {
      set twin_name [get_name $twin]
      if {[threshold_flavor $twin_name] ne $flavor || [get_property $twin dont_use]} {
        continue
      }
      if {[get_property $twin area] > [get_property $cell area]} {
        lappend candidates [list [get_property $twin area] $twin_name]
      }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
      replace_cell [$inst getName] [lindex $candidate 1]
      if {[get_property [get_pins $pin_name] slew_max] <= $slew_limit} {
        incr sized
        break
      }
    }
  }
  puts "drivers sized up for transition: $sized"
}
