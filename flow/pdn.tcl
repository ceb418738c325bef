# Power grid

# Connect every supply pin, taps and macros included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps from M5 to M9, block pins on M9. M8 and M9 carry no
# signals, so their straps stand 1.1 um apart, the widest spacing rule of the two layers.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0

# Find the rows beside the macro bands: the middle of each pin channel, and 2.4 um off each macro
# side that faces a wider space. A pitch alone leaves some of these rows fed from one end only.
set core_box [$block getCoreArea]
set core_left [microns [$core_box xMin]]
set core_right [microns [$core_box xMax]]
set core_middle [microns [expr {([$core_box yMin] + [$core_box yMax]) / 2}]]
set band_spans [dict create north {} south {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    set box [$inst getBBox]
    set band [expr {[microns [$box yMin]] > $core_middle ? "north" : "south"}]
    dict lappend band_spans $band [list [microns [$box xMin]] [microns [$box xMax]]]
  }
}
set row_inset [expr {$macro_halo + 0.4}]
set channel_places {}
dict for {band spans} $band_spans {
  if {![llength $spans]} {
    continue
  }
  set left_end ""
  foreach span [lsort -real -index 0 $spans] {
    lassign $span span_left span_right
    set gap [expr {$span_left - ($left_end eq "" ? $core_left : $left_end)}]
    if {$gap > 4 * $macro_halo} {
      if {$left_end ne ""} {
        lappend channel_places [expr {$left_end + $row_inset}]
      }
      lappend channel_places [expr {$span_left - $row_inset}]
    } elseif {$gap > 2 * $macro_halo + 1.0 && $left_end ne ""} {
      lappend channel_places [expr {($left_end + $span_left) / 2}]
    }
    set left_end $span_right
  }
  if {$core_right - $left_end > 4 * $macro_halo} {
    lappend channel_places [expr {$left_end + $row_inset}]
  }
}

# Merge places closer than an M7 pair, since each strap runs the height of the core
set places {}
foreach x [lsort -real $channel_places] {
  if {[llength $places] > 0 && $x - [lindex $places end] < 1.6} {
    lset places end [expr {([lindex $places end] + $x) / 2}]
  } else {
    lappend places $x
  }
}

# Add a pair of M5 and of M7 straps at each place, unless a regular pair already runs close by
proc near_regular_pair {x center pitch reach} {
  global core_left
  set phase [expr {fmod($x - $core_left - $center + 100 * $pitch, $pitch)}]
  return [expr {min($phase, $pitch - $phase) < $reach}]
}
set added 0
foreach x $places {
  if {![near_regular_pair $x 2.796 5.4 0.6]} {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 21.6 \
      -offset [expr {$x - $core_left - 0.096}] -number_of_straps 1
    incr added
  }
  if {![near_regular_pair $x 5.88 10.8 1.6]} {
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 21.6 \
      -offset [expr {$x - $core_left - 0.48}] -number_of_straps 1
    incr added
  }
}
puts "pdn: [llength $places] places beside the macros, $added strap pairs added"

# Connect the core layers. Space the V6 and V8 cuts apart, because the default arrays break the
# deck's spacing there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Center a set of strap pairs on a macro, as many as fit 0.5 um inside its sides, so that mirrored
# copies get the same straps and both sides stay clear of the pin column
proc centered_pairs {master width spacing pitch} {
  set macro_width [microns [[[ord::get_db] findMaster $master] getWidth]]
  set pair [expr {$width + $spacing}]
  set count [expr {int(floor(($macro_width - 1.0 - $width - $pair) / $pitch + 1e-6)) + 1}]
  set span [expr {($count - 1) * $pitch + $pair + $width}]
  return [list [expr {($macro_width - $span + $width) / 2}] $count]
}

# Macro grids: M5 across each SRAM's M4 supply pins, M6 and M7 up to the core's M8. The core
# straps stop 1 um from each macro, inside the 2 um of the cut rows, because a flipped macro sits
# off the row grid and the first row beyond it would otherwise reach no strap. The weight memory
# draws a seventh of the current per area of the narrow memories, so it has half their M5 pairs.
# M6 runs at twice the M7 pitch, because it is the only layer that signals can cross a macro on.
set macro_m5_pitch {fakeram7_64x256 3.456 fakeregfile_128x64 1.728 fakeram7_256x32 1.728}
foreach master $macro_masters {
  set m5_pitch [dict get $macro_m5_pitch $master]
  lassign [centered_pairs $master 0.312 [expr {$m5_pitch / 2 - 0.312}] $m5_pitch] m5_offset m5_count
  lassign [centered_pairs $master 0.544 1.616 4.32] m7_offset m7_count
  define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE -halo 1.0
  add_pdn_stripe -grid $master -layer M5 -width 0.312 -spacing [expr {$m5_pitch / 2 - 0.312}] \
    -pitch $m5_pitch -offset $m5_offset -number_of_straps $m5_count
  add_pdn_stripe -grid $master -layer M6 -width 0.288 -spacing 4.032 -pitch 8.64 -offset 2.16
  add_pdn_stripe -grid $master -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 \
    -offset $m7_offset -number_of_straps $m7_count
  add_pdn_connect -grid $master -layers {M4 M5}
  add_pdn_connect -grid $master -layers {M5 M6}
  add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $master -layers {M7 M8}
  puts [format "pdn: %s, %d M5 pairs from %.3f um, %d M7 pairs from %.3f um" \
    $master $m5_count $m5_offset $m7_count $m7_offset]
}

pdngen
