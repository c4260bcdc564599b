# classes by the register or port that starts or ends a path
# The first pattern that matches either end names the class, so the loops
# inside a unit come ahead of the units that feed them.
set classes {
  scan        {scan_in* scan_out* u_partition*/scan_* */SI}
  histogram   {g_bank* u_histogram*}
  scatter     {u_scatter* scatter*}
  interval    {u_interval* interval_*}
  crossbar    {u_channel* *crossbar* u_partition*/ingress_* u_partition*/egress_* ingress_* egress_*}
  arithmetic  {u_ray_unit* u_scale_translate* u_quantizer* u_point_generator*}
  prefix      {u_prefix*}
  registers   {u_register_file* u_ahb_slave* u_config* ahb_* cfg_* table_* u_table_port* u_parameter_table*}
}
set class_names [concat [dict keys $classes] other]

# In flat timing a partition's own registers are named under its instance,
# and a level that wraps the top names every instance under its prefix.
proc path_class {start end} {
  if {[info exists ::instance_prefix]} {
    foreach name {start end} {
      if {[string first $::instance_prefix [set $name]] == 0} {
        set $name [string range [set $name] [string length $::instance_prefix] end]
      }
    }
  }
  regsub {^u_partition[0-9]+/(?=.*/)} $start {} start
  regsub {^u_partition[0-9]+/(?=.*/)} $end {} end
  dict for {name patterns} $::classes {
    foreach pattern $patterns {
      if {[string match $pattern $start] || [string match $pattern $end]} {
        return $name
      }
    }
  }
  return other
}

# a path's logic depth, the share of its delay that is wire, and its ends
proc path_figures {path_end} {
  set depth 0
  set wire 0.0
  set total 0.0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - [lindex $previous 1]}]
      set total [expr {$total + $step}]
      set port [get_property $pin is_port]
      set direction [get_property $pin direction]
      if {(!$port && $direction eq "input") || ($port && $direction eq "output")} {
        set wire [expr {$wire + $step}]
      } else {
        incr depth
      }
    }
    set previous [list $pin $arrival]
  }
  return [list $depth $wire $total]
}

# worst path of each class among the worst ends, written as a table
proc report_path_classes {title report paths} {
  set worst {}
  set counts {}
  set path_ends [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $path_ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set class [path_class $start $end]
    dict incr counts $class
    if {[dict exists $worst $class]} {
      continue
    }
    lassign [path_figures $path_end] depth wire total
    set skew [expr {1e12 * [$path_end clk_skew]}]
    # the plain timer keeps the credit inside the skew
    set crpr 0.0
    if {![catch {$path_end check_crpr} credit]} {
      set crpr [expr {1e12 * $credit}]
    }
    dict set worst $class [list [get_property $path_end slack] $depth $wire $total $skew $crpr $start $end]
  }

  set channel [open $report w]
  puts $channel [format "%s, worst %d endpoints" $title [llength $path_ends]]
  puts $channel "skew is the launch clock's latency less the capture clock's, crpr the credit taken back"
  puts $channel [format "%-11s %9s %6s %6s %8s %8s %6s %s" class slack depth wire% skew crpr ends "start -> end"]
  foreach class $::class_names {
    if {![dict exists $worst $class]} {
      puts $channel [format "%-11s %9s" $class "none"]
      continue
    }
    lassign [dict get $worst $class] slack depth wire total skew crpr start end
    puts $channel [format "%-11s %9.1f %6d %6.1f %8.1f %8.1f %6d %s -> %s" $class $slack $depth \
      [expr {100.0 * $wire / max($total, 1e-9)}] $skew $crpr [dict get $counts $class] $start $end]
  }
  close $channel
  puts [exec cat $report]
  return $worst
}
