# Macro placement by engine column

# Column sizes as derived in the floorplan document
set west_band 4.32
set column_width 50.544
set macro_halo 2.0
set back_gap 1.08
set core_box [$block getCoreArea]
set microns [$tech getDbUnitsPerMicron]
set core_left [expr {[$core_box xMin] / double($microns)}]
set core_bottom [expr {[$core_box yMin] / double($microns)}]
set core_top [expr {[$core_box yMax] / double($microns)}]

# Snap to the sites and the M5 tracks across, to the rows and the M4 tracks up
proc snap_x {microns} {
  return [expr {round($microns / 0.432) * 0.432}]
}
proc snap_y {microns} {
  return [expr {floor($microns / 2.16 + 1e-6) * 2.16}]
}

# Find each engine's macros by master, in name order
set engine_macros [dict create]
set named {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    lappend named [list [$inst getName] $inst]
  }
}
foreach pair [lsort -index 0 $named] {
  lassign $pair name inst
  if {![regexp {g_engine\W*([0-9]+)} $name -> engine]} {
    error "macros: $name belongs to no engine"
  }
  dict lappend engine_macros $engine,[[$inst getMaster] getName] $inst
}

# Place one macro on the grid and fix it
proc place_one {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list [snap_x $x] [snap_y $y]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Place each column, engine 0 at the west
set engines [lsort -integer -unique [lmap key [dict keys $engine_macros] {lindex [split $key ,] 0}]]
foreach engine $engines {
  set left [expr {$core_left + $west_band + $engine * $column_width}]
  set right [expr {$left + $column_width}]
  set weights [dict get $engine_macros $engine,fakeram7_64x256]
  set nodes [dict get $engine_macros $engine,fakeregfile_128x64]
  set edges [dict get $engine_macros $engine,fakeram7_256x32]
  if {[llength $weights] != 1 || [llength $nodes] != 2 || [llength $edges] != 2} {
    error "macros: engine $engine has [llength $weights] weight, [llength $nodes] node and [llength $edges] edge memories"
  }

  # Put the weight memory at the north-east corner of the column, pins west into the datapath
  set weight [lindex $weights 0]
  set weight_width [expr {[[$weight getMaster] getWidth] / double($microns)}]
  set weight_height [expr {[[$weight getMaster] getHeight] / double($microns)}]
  place_one $weight [expr {$right - $back_gap / 2 - $weight_width}] [expr {$core_top - $weight_height}] R0

  # Put the node pair and the edge pair in a row at the south end. Each pair faces a shared channel
  # with its pins, and backs meet backs, of this column or the next, across a narrow gap.
  set row_width 0.0
  foreach inst [concat $nodes $edges] {
    set row_width [expr {$row_width + [[$inst getMaster] getWidth] / double($microns)}]
  }
  set channel [expr {($column_width - $row_width - 2 * $back_gap) / 2}]
  set x [expr {$left + $back_gap / 2}]
  foreach {first second} [concat $nodes $edges] {
    place_one $first $x $core_bottom MY
    set x [expr {$x + [[$first getMaster] getWidth] / double($microns) + $channel}]
    place_one $second $x $core_bottom R0
    set x [expr {$x + [[$second getMaster] getWidth] / double($microns) + $back_gap}]
  }
}
puts "macros: [llength $engines] engine columns of [format %.3f $column_width] um, pin channels of [format %.3f $channel] um"
