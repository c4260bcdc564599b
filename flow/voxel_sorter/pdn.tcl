source [file dirname [info script]]/../common/setup.tcl

read_liberty $partition_liberty
load_stage 2_floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails in the top's rows, M7 straps over the whole die and an M8 and M9 mesh
# under the bumps. Vias above M6 get an explicit cut pitch, because pdngen's
# default arrays break the cut spacing of V6 to V8.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
# M8 and M9 form a square mesh at the M9 pitch. Fed at the bumps, a 25 um M8
# pitch set the drop (4.4%), because only every eighth M9 strap has bumps and
# the others are reached across M8. The straps stay under the 2 um maximum
# width of M8 and M9.
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_pitch
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins meet the M7 straps
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# interval SRAMs: M5 and M6 straps join the M4 supply stripes to the M7 straps
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo $sram_halo
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

pdngen

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName] has no supply on [[$iterm getMTerm] getName]"
    }
  }
}

# Bumps form a checkerboard 50 um apart: VDD on every eighth VDD strap of M9,
# VSS on a VSS strap between each pair, VSS rows halfway between VDD rows.
# Each bump feeds every strap of its net under its 16 um pad, at three
# points along it. Sign-off
# reads the same sites from its configuration, which is generated from the
# settings, so the stage stops where the two lists differ.
proc strap_centres {net_name layer_name} {
  set centres {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $::dbu}]
    }
  }
  return [lsort -real -unique $centres]
}

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set vdd_row [expr {fmod($die_height / 2, $bump_pitch)}]
set bumps [open $build/bumps.csv w]
puts $bumps "net,layer,x,y"
set bump_step [expr {round($bump_pitch / $m9_pitch)}]
set sites {}
foreach net {VDD VSS} parity [list 0 [expr {$bump_step / 2}]] first_row [list $vdd_row [expr {$vdd_row + $bump_pitch / 2}]] {
  set vsrc [open $build/bumps_$net.vsrc w]
  set index 0
  set straps [strap_centres $net M9]
  foreach x $straps {
    if {$index % $bump_step == $parity && $x > $bump_edge && $x < $die_width - $bump_edge} {
      set under_pad {}
      foreach strap $straps {
        if {abs($strap - $x) <= $bump_pad / 2} {
          lappend under_pad $strap
        }
      }
      for {set y $first_row} {$y < $die_height - $bump_edge} {set y [expr {$y + $bump_pitch}]} {
        foreach strap $under_pad {
          foreach offset $bump_feed_offsets {
            set site [format "%s,M9,%.3f,%.3f" $net $strap [expr {$y + $offset}]]
            puts $bumps $site
            lappend sites $site
            puts $vsrc [format "%.3f, %.3f, 1.6, 0.63" $strap [expr {$y + $offset}]]
          }
        }
      }
    }
    incr index
  }
  close $vsrc
}
close $bumps

# the sign-off configuration's sources
set configured {}
set channel [open $bump_sites]
set net ""
foreach line [split [read $channel] \n] {
  if {[regexp {^sources\.(\w+)} $line -> name]} {
    set net $name
  }
  foreach {-> layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $line] {
    lappend configured [format "%s,%s,%.3f,%.3f" $net $layer $x $y]
  }
}
close $channel
if {[lsort $sites] ne [lsort $configured]} {
  error "the bump sites differ from $bump_sites ([llength $sites] here, [llength $configured] there): run signoff/bump_sites.py"
}
puts "bump sites: [llength $sites] feed points, as in $bump_sites"

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
