# Macro placement in engine bands

# Band sizes as derived in the floorplan document. The channel and the AHB gap come with the
# build's settings.
set macro_halo 2.0
set back_gap 1.08

# Convert database units to microns
proc microns {dbu} {
  return [expr {$dbu / double([ord::microns_to_dbu 1.0])}]
}
set core_box [$block getCoreArea]
set core_left [microns [$core_box xMin]]
set core_bottom [microns [$core_box yMin]]
set core_top [microns [$core_box yMax]]
set core_right [microns [$core_box xMax]]

# Snap to the sites and the M5 tracks across, to the rows and the M4 tracks up
proc snap_x {microns} {
  return [expr {round($microns / 0.432) * 0.432}]
}
proc snap_y {microns} {
  return [expr {floor($microns / 2.16 + 1e-6) * 2.16}]
}

# Find each engine's macros, in band order: weights, nodes i and j, edges 0 and 1
set named {}
foreach inst [$block getInsts] {
  set role [lsearch $macro_masters [[$inst getMaster] getName]]
  if {$role >= 0} {
    lappend named [list $role [$inst getName] $inst]
  }
}
set engine_macros [dict create]
foreach entry [lsort -integer -index 0 [lsort -index 1 $named]] {
  lassign $entry role name inst
  if {![regexp {g_engine\W*([0-9]+)} $name -> engine]} {
    error "macros: $name belongs to no engine"
  }
  dict lappend engine_macros $engine $inst
}
set engines [lsort -integer [dict keys $engine_macros]]
if {$engines ni {{0 1} {0 1 2 3}}} {
  error "macros: the bands are drawn for engines 0 and 1, or 0 to 3, and the netlist has $engines"
}
set band_masters {fakeram7_64x256 fakeregfile_128x64 fakeregfile_128x64 fakeram7_256x32 fakeram7_256x32}
dict for {engine macros} $engine_macros {
  set masters [lmap inst $macros {[$inst getMaster] getName}]
  if {$masters ne $band_masters} {
    error "macros: engine $engine has the macros $masters"
  }
}

# Measure one band: five macros, two back gaps and two pin channels
proc width_of {inst} {
  return [microns [[$inst getMaster] getWidth]]
}
proc height_of {inst} {
  return [microns [[$inst getMaster] getHeight]]
}
set band_width [expr {2 * $back_gap + 2 * $channel}]
foreach inst [dict get $engine_macros 0] {
  set band_width [expr {$band_width + [width_of $inst]}]
}

# Place one band from its west end, with the pins of its weight memory facing east or west. Each
# macro faces a pin channel: an east-facing band shares one between weights and node i, one between
# node j and edge 0, and opens east from edge 1. A west-facing band is its mirror image, so that
# its weights open west, and its node and edge memories share a channel each.
proc place_band {macros left side facing} {
  global core_top core_bottom back_gap channel
  if {$facing eq "east"} {
    set pins {east west east west east}
    set gaps [list $channel $back_gap $channel $back_gap 0]
  } else {
    set pins {west east west east west}
    set gaps [list $back_gap $channel $back_gap $channel 0]
  }

  # Turn the read pins of the weight and node memories toward the middle of the die, and the
  # write pins of the edge memories, whose enables come late from the sign of the layer-2 sum.
  # A macro is flipped where that end lies at its top.
  set inner_ends {read read read write write}
  set x $left
  foreach inst $macros pin $pins inner $inner_ends gap $gaps {
    set flipped [expr {($side eq "north") == ($inner eq "write")}]
    if {$flipped} {
      set orient [dict get {east R180 west MX} $pin]
    } else {
      set orient [dict get {east MY west R0} $pin]
    }

    # Lift a flipped macro by half an M4 pitch off the row grid, so that its pins lie on the M4 tracks
    set lift [expr {$flipped ? 0.024 : 0.0}]
    if {$side eq "north"} {
      set y [expr {[snap_y [expr {$core_top - [height_of $inst] - $lift}]] + $lift}]
    } else {
      set y [expr {$core_bottom + $lift}]
    }
    place_macro -macro_name [$inst getName] -location [list [snap_x $x] $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + [width_of $inst] + $gap}]
  }
}

# Give two engines the core width that their bands leave for the AHB gap, down to the placement grid
if {![info exists ahb_gap]} {
  set ahb_gap [expr {floor(($core_right - $core_left - 2 * $band_width) / 0.432 + 1e-6) * 0.432}]
}

# Put engines 0 and 1 along the north edge, their weights facing each other across the AHB gap,
# and engines 2 and 3 along the south edge west of the keep-out, their weights facing each other
# across one channel
set bands [dict create \
  0 [list $core_left north east] \
  1 [list [expr {$core_left + $band_width + $ahb_gap}] north west] \
  2 [list $core_left south east] \
  3 [list [expr {$core_left + $band_width + $channel}] south west]]
foreach engine $engines {
  place_band [dict get $engine_macros $engine] {*}[dict get $bands $engine]
}

# Note the free spans between the bands, which the pins use
proc band_box {engines} {
  global engine_macros
  set xs {}
  set ys {}
  foreach engine $engines {
    foreach inst [dict get $engine_macros $engine] {
      set box [$inst getBBox]
      lappend xs [microns [$box xMin]] [microns [$box xMax]]
      lappend ys [microns [$box yMin]] [microns [$box yMax]]
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
set ahb_left [lindex [band_box 0] 2]
set ahb_right [lindex [band_box 1] 0]
set middle_top [lindex [band_box {0 1}] 1]
set north_end [lindex [band_box {0 1}] 2]
if {$north_end > $core_right} {
  error "macros: the north bands end at $north_end um, beyond the core at $core_right um"
}

# Without south bands, the logic reaches down to the core's south edge
if {[llength $engines] == 4} {
  set middle_bottom [lindex [band_box {2 3}] 3]
  set south_end [lindex [band_box {2 3}] 2]
  if {$south_end > $keepout_left - $channel} {
    error "macros: the south bands end at $south_end um, too near the keep-out at $keepout_left um"
  }
} else {
  set middle_bottom $core_bottom
  set south_end $core_left
}
puts [format "macros: %d bands of %.3f um with channels of %.3f um, AHB gap %.2f to %.2f um, middle %.2f to %.2f um" \
  [dict size $engine_macros] $band_width $channel $ahb_left $ahb_right $middle_bottom $middle_top]
