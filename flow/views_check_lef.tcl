# Abstract read-back check

source flow/views_checks.tcl

# Read the technology and the abstract into a fresh session
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $views/cluster_refiner.lef
set master [[ord::get_db] findMaster cluster_refiner]
if {$master eq "NULL"} {
  error "views check: cluster_refiner.lef holds no cluster_refiner macro"
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Read the die from the routed layout
set channel [open $::env(FLOW_OUT)/route/cluster_refiner.def]
set die {}
while {[gets $channel line] >= 0 && ![llength $die]} {
  if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x1 y1 x2 y2]} {
    set die [list $x1 $y1 $x2 $y2]
  }
}
close $channel
if {![llength $die]} {
  error "views check: no DIEAREA in the routed DEF"
}
lassign $die die_left die_bottom die_right die_top
set def_units 1000
proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Check the class and the outline
puts "outline"
judge [expr {[$master getType] eq "BLOCK"}] "class [$master getType] (BLOCK)"
set width [expr {[$master getWidth] * $def_units / $dbu}]
set height [expr {[$master getHeight] * $def_units / $dbu}]
judge [expr {$width == $die_right - $die_left && $height == $die_top - $die_bottom}] \
  "size [microns $width] x [microns $height] um, die [microns [expr {$die_right - $die_left}]] x [microns [expr {$die_top - $die_bottom}]] um"

# Keep-out, 30 x 30 um at the south-east corner
set keepout_size [expr {30 * $dbu}]
set right [$master getWidth]
set top [$master getHeight]
set keepout [list [expr {$right - $keepout_size}] 0 $right $keepout_size]
proc inside_keepout {box} {
  lassign $::keepout left bottom right top
  expr {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top}
}

# Check the signal pins against the netlist's ports
puts "signal pins"
set expected [port_bits [netlist_ports $views/cluster_refiner.v]]
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies [$mterm getName] $mterm
  } else {
    dict set signals [$mterm getName] $mterm
  }
}
set missing [lmap name [dict keys $expected] {expr {[dict exists $signals $name] ? [continue] : $name}}]
set extra [lmap name [dict keys $signals] {expr {[dict exists $expected $name] ? [continue] : $name}}]
judge [expr {![llength $missing]}] "every port of the netlist ([dict size $expected] bits) has a pin[listing missing $missing]"
judge [expr {![llength $extra]}] "no pin without a port[listing extra $extra]"
set wrong_direction {}
dict for {name mterm} $signals {
  if {[dict exists $expected $name] && [string toupper [dict get $expected $name]] ne [$mterm getIoType]} {
    lappend wrong_direction $name
  }
}
judge [expr {![llength $wrong_direction]}] "pin directions match the ports[listing wrong $wrong_direction]"

# Check each pin's side and layer, and the keep-out's edges. West and east pins lie on M4, north and
# south pins on M5, and no pin lies within 2 um of the keep-out along the south or east edge.
set sides {
  {^node_} west M4
  {^cluster_} east M4
  {^(fab_clk|fab_rst_n|h)} north M5
  {^(core_clk|core_rst_n|scan_)} south M5
}
set off_side {}
set near_keepout {}
set unmatched {}
dict for {name mterm} $signals {
  set side ""
  foreach {pattern edge layer} $sides {
    if {[regexp $pattern $name]} {
      set side $edge
      break
    }
  }
  if {$side eq ""} {
    lappend unmatched $name
    continue
  }
  set shapes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  if {![llength $shapes]} {
    lappend off_side "$name (no shape)"
  }
  foreach box $shapes {
    set on_edge [dict get [dict create \
      west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == $right}] \
      north [expr {[$box yMax] == $top}] south [expr {[$box yMin] == 0}]] $side]
    if {!$on_edge || [[$box getTechLayer] getName] ne $layer} {
      lappend off_side "$name ([[$box getTechLayer] getName] at [microns [$box xMin]] [microns [$box yMin]])"
    }
    if {([$box yMin] == 0 && [$box xMax] > [lindex $keepout 0] - 2 * $dbu) ||
        ([$box xMax] == $right && [$box yMin] < [lindex $keepout 3] + 2 * $dbu) || [inside_keepout $box]} {
      lappend near_keepout $name
    }
  }
}
judge [expr {![llength $unmatched]}] "every pin has a side[listing without $unmatched]"
judge [expr {![llength $off_side]}] "pins on their side and layer[listing off $off_side]"
judge [expr {![llength $near_keepout]}] "no pin on or beside the keep-out[listing found $near_keepout]"

# Check the supply pins: VDD and VSS, on M9 only, outside the keep-out
puts "supply pins"
judge [expr {[lsort [dict keys $supplies]] eq {VDD VSS}}] "supply pins [lsort [dict keys $supplies]] (VDD VSS)"
dict for {name mterm} $supplies {
  set shapes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  set layers [lsort -unique [lmap box $shapes {[$box getTechLayer] getName}]]
  set inside [llength [lmap box $shapes {expr {[inside_keepout $box] ? 1 : [continue]}}]]
  judge [expr {$layers eq "M9" && [llength $shapes] >= 2}] "$name has [llength $shapes] shapes on $layers (M9)"
  judge [expr {$inside == 0}] "$name has $inside shapes in the keep-out"
}

# Check the obstructions: none in the keep-out, and M1 to M9 covered everywhere else, sampled on a
# 2 um grid
puts "obstructions"
set obstructions {}
set in_keepout {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict lappend obstructions $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[inside_keepout $box]} {
    lappend in_keepout "$layer at [microns [$box xMin]] [microns [$box yMin]]"
  }
}
judge [expr {![llength $in_keepout]}] "no obstruction in the keep-out[listing found $in_keepout]"
set step [expr {2 * $dbu}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set open 0
  for {set x [expr {$step / 2}]} {$x < $right} {incr x $step} {
    for {set y [expr {$step / 2}]} {$y < $top} {incr y $step} {
      if {$x > [lindex $keepout 0] && $y < [lindex $keepout 3]} {
        continue
      }
      set covered 0
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        incr open
      }
    }
  }
  judge [expr {$open == 0}] "$layer covered outside the keep-out ([llength $boxes] rectangles, $open open samples)"
}

finish_check lef
