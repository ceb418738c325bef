# Spare cell groups

# Every group has the same 17 LVT cells in abutted rows, three rows of 3.1 um or, in a narrow
# channel, six rows of 1.4 um, the tie cell in the middle. The names give the group's site column
# and row and the cell's kind and number, spare_<column>_<row>_<kind><n>.
source flow/units.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [ord::microns_to_dbu 1.0]
set layouts {
  wide {
    {flop0 SDFHx1 flop1 SDFHx1}
    {inv0 INVx2 buf0 BUFx2 nand0 NAND2x1 nor0 NOR2x1 tie0 TIELOx1 inv1 INVx2 buf1 BUFx2 nand1 NAND2x1 nor1 NOR2x1}
    {aoi210 AOI21x1 oai210 OAI21x1 aoi220 AOI22x1 oai220 OAI22x1 xor0 XOR2x1 maj0 MAJx2}
  }
  tall {
    {flop0 SDFHx1}
    {flop1 SDFHx1}
    {xor0 XOR2x1 aoi220 AOI22x1 inv0 INVx2}
    {nor0 NOR2x1 nor1 NOR2x1 tie0 TIELOx1 buf1 BUFx2 inv1 INVx2}
    {oai220 OAI22x1 aoi210 AOI21x1 oai210 OAI21x1}
    {maj0 MAJx2 nand0 NAND2x1 nand1 NAND2x1 buf0 BUFx2}
  }
}
# The first pass runs on the global placement. The pass after legalization keeps those groups,
# sees the port and repair buffers that came later and the cells that moved, and adds groups only
# for reach.
if {![info exists spare_pass]} {
  set spare_pass global
}
set grid_pitch 25.0
set reach 23.0
set listed_reach 9.0
set search_radius 12.0
set region_bin 5.0
set region_cells 4

# Measure the footprint of each layout
set layout_width [dict create]
dict for {layout group_rows} $layouts {
  set group_width 0
  foreach cells $group_rows {
    set width 0
    foreach {kind master} $cells {
      incr width [[$db findMaster ${master}_ASAP7_75t_L] getWidth]
    }
    set group_width [expr {max($group_width, $width)}]
  }
  dict set layout_width $layout $group_width
}

# Find the rows by height, each with its spans
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set site [lindex [lindex [dict get $rows [lindex $row_ys 0]] 0] 3]
if {[llength $row_ys] != ([lindex $row_ys end] - [lindex $row_ys 0]) / $row_height + 1} {
  error "spares: the rows do not stand one row height apart"
}
set core [$block getCoreArea]

# Note what a group may not overlap, row by row: fixed cells, macros with the halo that cut their
# rows, and placement blockages such as the keep-out
set row_obstacles [dict create]
proc add_obstacle {x_min y_min x_max y_max} {
  global row_obstacles row_ys row_height
  set first [expr {max(0, ($y_min - [lindex $row_ys 0]) / $row_height)}]
  set last [expr {min([llength $row_ys] - 1, ($y_max - 1 - [lindex $row_ys 0]) / $row_height)}]
  for {set r $first} {$r <= $last} {incr r} {
    dict lappend row_obstacles $r [list $x_min $x_max]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Tell whether a footprint of a layout with its lower left corner at x on row index r is free
proc footprint_free {layout x r} {
  global rows row_ys layouts layout_width row_obstacles
  set group_rows [dict get $layouts $layout]
  set group_width [dict get $layout_width $layout]
  if {$r < 0 || $r + [llength $group_rows] > [llength $row_ys]} {
    return 0
  }
  for {set level 0} {$level < [llength $group_rows]} {incr level} {
    set y [lindex $row_ys [expr {$r + $level}]]
    set inside 0
    foreach span [dict get $rows $y] {
      lassign $span low high orient spacing
      if {$x >= $low && $x + $group_width <= $high && ($x - $low) % $spacing == 0} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
    if {[dict exists $row_obstacles [expr {$r + $level}]]} {
      foreach interval [dict get $row_obstacles [expr {$r + $level}]] {
        if {$x < [lindex $interval 1] && $x + $group_width > [lindex $interval 0]} {
          return 0
        }
      }
    }
  }
  return 1
}

# Find the free footprint nearest to a point, in database units, in the wide layout or else the
# tall one, or nothing within the radius
proc free_spot {x y} {
  global row_ys search_radius dbu core layouts layout_width row_height site
  set radius [expr {int($search_radius * $dbu)}]
  foreach layout {wide tall} {
    set half_height [expr {[llength [dict get $layouts $layout]] * $row_height / 2}]
    set left [expr {$x - [dict get $layout_width $layout] / 2}]
    set best ""
    set best_distance inf
    for {set r 0} {$r < [llength $row_ys]} {incr r} {
      set dy [expr {abs([lindex $row_ys $r] + $half_height - $y)}]
      if {$dy > $radius} {
        continue
      }
      for {set step 0} {$step <= $radius / $site} {incr step} {
        foreach sign {1 -1} {
          set try [expr {[$core xMin] + (($left - [$core xMin]) / $site + $sign * $step) * $site}]
          set distance [expr {abs($try - $left) + $dy}]
          if {$distance >= $best_distance} {
            continue
          }
          if {[footprint_free $layout $try $r]} {
            set best [list $layout $try $r]
            set best_distance $distance
          }
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

# Place one group with its lower left corner at x on row index r, tie its inputs low and put its
# flops on the clock's root net and the scan enable. The flop outputs get nets for the chains.
set groups {}
proc place_group {layout x r clock} {
  global block db layouts layout_width row_ys rows row_height groups core site
  set group_rows [dict get $layouts $layout]
  set group_width [dict get $layout_width $layout]
  set column [expr {($x - [$core xMin]) / $site}]
  set prefix spare_${column}_$r
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  set cells {}
  for {set level 0} {$level < [llength $group_rows]} {incr level} {
    set y [lindex $row_ys [expr {$r + $level}]]
    set orient [lindex [lindex [dict get $rows $y] 0] 2]
    set at $x
    foreach {kind master} [lindex $group_rows $level] {
      set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_L] ${prefix}_$kind]
      $inst setOrient $orient
      $inst setLocation $at $y
      $inst setPlacementStatus FIRM
      incr at [[$inst getMaster] getWidth]
      lappend cells $inst
    }
  }
  set clock_net [[$block findBTerm $clock] getNet]
  set scan_enable [[$block findBTerm scan_en] getNet]
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
      [$inst findITerm L] connect $tie_net
      $inst setDoNotTouch 1
    } elseif {[string match SDFH* $master]} {
      [$inst findITerm D] connect $tie_net
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm QN] connect [odb::dbNet_create $block [$inst getName]_qn]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  set top [expr {[lindex $row_ys $r] + [llength $group_rows] * $row_height}]
  add_obstacle $x [lindex $row_ys $r] [expr {$x + $group_width}] $top
  set center [list [expr {$x + $group_width / 2}] [expr {([lindex $row_ys $r] + $top) / 2}]]
  lappend groups [list $prefix {*}$center $clock $layout]
  return $center
}

# Keep the groups of the first pass, each at the middle of its cells
if {$spare_pass eq "legal"} {
  set kept [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> prefix]} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $kept $prefix]} {
      lassign [dict get $kept $prefix] x_min y_min x_max y_max clock
      dict set kept $prefix [list [expr {min($x_min, [$box xMin])}] [expr {min($y_min, [$box yMin])}] \
        [expr {max($x_max, [$box xMax])}] [expr {max($y_max, [$box yMax])}] $clock]
    } else {
      dict set kept $prefix [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set clock [lindex [dict get $kept $prefix] 4]
      if {$clock eq ""} {
        dict set kept $prefix [lreplace [dict get $kept $prefix] 4 4 [[lindex [[[$inst findITerm CLK] getNet] getBTerms] 0] getName]]
      }
    }
  }
  dict for {prefix box} $kept {
    lassign $box x_min y_min x_max y_max clock
    set layout [expr {($y_max - $y_min) > 3 * $row_height ? "tall" : "wide"}]
    lappend groups [list $prefix [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}] $clock $layout]
  }
}

# Note every logic cell's center and unit
set cell_units [assign_units]
set listed [listed_units]
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_logic_cell $inst] || [string match spare_* $name]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set unit [expr {[dict exists $cell_units $name] ? [dict get $cell_units $name] : ""}]
  lappend cells [list $x $y 0 $unit]
}
proc unit_clock {unit} {
  return [expr {$unit eq "ahb_slave" ? "fab_clk" : "core_clk"}]
}

# A unit's region is made of the bins of 5 um in which it has the most cells, and at least four.
# Cells of a listed unit inside its region get the short reach, and every other cell the long one.
set bin [expr {int($region_bin * $dbu)}]
set bin_counts [dict create]
foreach cell $cells {
  lassign $cell x y limit unit
  if {$unit ne ""} {
    dict incr bin_counts "[expr {$x / $bin}],[expr {$y / $bin}] $unit"
  }
}
set bin_owner [dict create]
dict for {key count} $bin_counts {
  lassign $key square unit
  if {$count >= $region_cells && (![dict exists $bin_owner $square] || [lindex [dict get $bin_owner $square] 1] < $count)} {
    dict set bin_owner $square [list $unit $count]
  }
}
set unit_points [dict create]
set index 0
foreach cell $cells {
  lassign $cell x y limit unit
  set square "[expr {$x / $bin}],[expr {$y / $bin}]"
  set inside [expr {$unit ne "" && [dict exists $bin_owner $square] && [lindex [dict get $bin_owner $square] 0] eq $unit}]
  if {$inside} {
    dict lappend unit_points $unit [list $x $y]
  }

  # After legalization, the clock tree's and hold repair's buffers can still give a listed unit a bin
  # in which it has enough cells and at least half as many as the bin's owner, so such bins get the
  # short reach too.
  set short $inside
  if {!$inside && $spare_pass eq "legal" && $unit ne "" && [dict exists $bin_counts "$square $unit"] &&
      [dict exists $bin_owner $square]} {
    set count [dict get $bin_counts "$square $unit"]
    set short [expr {$count >= $region_cells && 2 * $count >= [lindex [dict get $bin_owner $square] 1]}]
  }
  lset cells $index 2 [expr {int(($short && $unit in $listed ? $listed_reach : $reach) * $dbu)}]
  incr index
}

# After legalization, give each SRAM input pin that a listed unit drives, and its driver, the short
# reach of that unit. Hold repair puts the unit's buffers between them after the clock tree is
# built, and they can make the bins there the unit's.
if {$spare_pass eq "legal"} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      set unit ""
      foreach term [$net getITerms] {
        set name [[$term getInst] getName]
        if {[$term isOutputSignal] && [dict exists $cell_units $name]} {
          set unit [dict get $cell_units $name]
          set driver [$term getInst]
        }
      }
      if {$unit in $listed} {
        foreach box [list [$iterm getBBox] [$driver getBBox]] {
          lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [expr {int($listed_reach * $dbu)}] $unit]
        }
      }
    }
  }
}

# Keep each cell's distance to its nearest group as groups are placed
set nearest [lrepeat [llength $cells] inf]
proc note_group {center} {
  global cells nearest
  lassign $center group_x group_y
  set index 0
  foreach cell $cells {
    set distance [expr {abs([lindex $cell 0] - $group_x) + abs([lindex $cell 1] - $group_y)}]
    if {$distance < [lindex $nearest $index]} {
      lset nearest $index $distance
    }
    incr index
  }
}
foreach group $groups {
  note_group [lrange $group 1 2]
}
set kept_groups [llength $groups]

proc place_near {x y clock why} {
  global dbu
  set spot [free_spot $x $y]
  if {$spot eq ""} {
    puts [format "spares: no free spot near %.1f %.1f um (%s)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $why]
    return 0
  }
  note_group [place_group {*}$spot $clock]
  return 1
}

if {$spare_pass eq "global"} {
  # Put two groups inside every unit's region, one at the median of each half of its cells along the
  # region's longer side
  dict for {unit points} $unit_points {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
      set middle [expr {[llength $part] / 2}]
      set x [lindex [lsort -integer [lmap point $part {lindex $point 0}]] $middle]
      set y [lindex [lsort -integer [lmap point $part {lindex $point 1}]] $middle]
      place_near $x $y [unit_clock $unit] "unit $unit"
    }
  }
  set unit_groups [llength $groups]

  # Fill a grid over the rows where no group lies within one pitch of a grid point, taking the clock
  # of the nearest cell's unit
  proc nearest_unit {x y} {
    global cells
    set best inf
    set unit ""
    foreach cell $cells {
      set distance [expr {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y)}]
      if {$distance < $best} {
        set best $distance
        set unit [lindex $cell 3]
      }
    }
    return $unit
  }
  set pitch [expr {int($grid_pitch * $dbu)}]
  set saved_radius $search_radius
  set search_radius [expr {$grid_pitch / 2}]
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      set covered 0
      foreach group $groups {
        lassign $group name group_x group_y
        if {abs($group_x - $x) + abs($group_y - $y) <= $pitch} {
          set covered 1
        }
      }
      if {!$covered} {
        place_near $x $y [unit_clock [nearest_unit $x $y]] "grid"
      }
    }
  }
  set search_radius $saved_radius
  set grid_groups [expr {[llength $groups] - $unit_groups}]
} else {
  set unit_groups 0
  set grid_groups 0
}

# Give each unit two groups inside its region of the legal placement, nearest the middle of its
# cells there, since legalization can gather a unit's cells into bins that hold fewer of the first
# pass's groups
if {$spare_pass eq "legal"} {
  set saved_radius $search_radius
  set search_radius [expr {$region_bin / 2}]
  dict for {unit points} $unit_points {
    set squares [lsort -unique [lmap point $points {
      format "%d,%d" [expr {[lindex $point 0] / $bin}] [expr {[lindex $point 1] / $bin}]
    }]]
    set inside 0
    foreach group $groups {
      if {[format "%d,%d" [expr {[lindex $group 1] / $bin}] [expr {[lindex $group 2] / $bin}]] in $squares} {
        incr inside
      }
    }
    if {$inside >= 2} {
      continue
    }

    # Try the unit's cells from the middle of its region outward
    set middle_x [lindex [lsort -integer [lmap point $points {lindex $point 0}]] [expr {[llength $points] / 2}]]
    set middle_y [lindex [lsort -integer [lmap point $points {lindex $point 1}]] [expr {[llength $points] / 2}]]
    set tries [lsort -integer -index 0 [lmap point $points {
      list [expr {abs([lindex $point 0] - $middle_x) + abs([lindex $point 1] - $middle_y)}] {*}$point
    }]]
    foreach try $tries {
      if {$inside >= 2} {
        break
      }
      set spot [free_spot [lindex $try 1] [lindex $try 2]]
      if {$spot eq ""} {
        continue
      }
      lassign $spot layout x r
      set center_x [expr {$x + [dict get $layout_width $layout] / 2}]
      set center_y [expr {[lindex $row_ys $r] + [llength [dict get $layouts $layout]] * $row_height / 2}]
      if {[format "%d,%d" [expr {$center_x / $bin}] [expr {$center_y / $bin}]] in $squares} {
        note_group [place_group {*}$spot [unit_clock $unit]]
        incr inside
        incr unit_groups
      }
    }
    puts "spares: $unit has $inside groups in its region of [llength $squares] bins at legal placement"
  }
  set search_radius $saved_radius
}

# Add groups for the cells farthest beyond their reach, such as those in channels between macros,
# until every cell is in reach or has no free spot near it. Each group goes from the farthest cell
# toward the middle of the cells near it that are out of reach too, by at most two thirds of the
# reach, so that it takes in as many of them as it can.
set given_up {}
while {1} {
  set worst 0
  set worst_index -1
  set index 0
  foreach cell $cells distance $nearest {
    set excess [expr {$distance - [lindex $cell 2]}]
    if {$excess > $worst && $index ni $given_up} {
      set worst $excess
      set worst_index $index
    }
    incr index
  }
  if {$worst_index < 0} {
    break
  }
  lassign [lindex $cells $worst_index] x y limit unit
  set sum_x 0
  set sum_y 0
  set count 0
  foreach cell $cells distance $nearest {
    lassign $cell cell_x cell_y cell_limit
    if {$cell_limit == $limit && $distance > $cell_limit && abs($cell_x - $x) + abs($cell_y - $y) <= 2 * $limit} {
      incr sum_x $cell_x
      incr sum_y $cell_y
      incr count
    }
  }
  set dx [expr {$sum_x / $count - $x}]
  set dy [expr {$sum_y / $count - $y}]
  set length [expr {abs($dx) + abs($dy)}]
  set scale [expr {$length > 2 * $limit / 3 ? 2.0 * $limit / 3 / $length : 1.0}]
  set target_x [expr {int($x + $scale * $dx)}]
  set target_y [expr {int($y + $scale * $dy)}]
  if {![place_near $target_x $target_y [unit_clock $unit] "reach of a $unit cell"] ||
      [lindex $nearest $worst_index] > $limit} {
    lappend given_up $worst_index
    puts [format "spares: a %s cell at %.1f %.1f um stays %.1f um from a group, limit %.1f um" \
      [expr {$unit eq "" ? "top" : $unit}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [expr {[lindex $nearest $worst_index] / double($dbu)}] [expr {$limit / double($dbu)}]]
  }
}
set reach_groups [expr {[llength $groups] - $kept_groups - $unit_groups - $grid_groups}]

# Chain the flops of the groups added after legalization, each in front of the nearest chained flop
# of its clock. The clock tree stage orders every chain again.
if {$spare_pass eq "legal"} {
  set chained {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
      lappend chained [list $inst {*}[$inst getLocation] [clock_root [$inst findITerm CLK]]]
    }
  }
  foreach group [lrange $groups $kept_groups end] {
    foreach kind {flop0 flop1} {
      set flop [$block findInst [lindex $group 0]_$kind]
      lassign [$flop getLocation] x y
      set clock [clock_root [$flop findITerm CLK]]
      set next ""
      set best inf
      foreach entry $chained {
        lassign $entry inst inst_x inst_y inst_clock
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$inst_clock eq $clock && $distance < $best} {
          set next $inst
          set best $distance
        }
      }
      if {$next eq ""} {
        error "spares: no chained flop on $clock for [$flop getName]"
      }
      set link [[$next findITerm SI] getNet]
      [$next findITerm SI] disconnect
      [$flop findITerm SI] connect $link
      [$next findITerm SI] connect [[$flop findITerm QN] getNet]

      # Take the scan enable from the nearest spare flop of the first pass, whose net the port buffer
      # and repair reach through plain buffers, since the ports are buffered by now
      set nearest_spare ""
      set best inf
      foreach kept_group [lrange $groups 0 [expr {$kept_groups - 1}]] {
        lassign $kept_group prefix group_x group_y
        set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
        if {$distance < $best} {
          set nearest_spare [$block findInst ${prefix}_flop0]
          set best $distance
        }
      }
      [$flop findITerm SE] disconnect
      [$flop findITerm SE] connect [[$nearest_spare findITerm SE] getNet]
      lappend chained [list $flop $x $y $clock]
    }
  }
}

# Report the groups and the worst reach, overall and in each listed unit's region
set worst_reach [dict create all 0]
foreach cell $cells distance $nearest {
  lassign $cell x y limit unit
  dict set worst_reach all [expr {max([dict get $worst_reach all], $distance)}]
  if {$unit in $listed && $limit < int($reach * $dbu)} {
    set old [expr {[dict exists $worst_reach $unit] ? [dict get $worst_reach $unit] : 0}]
    dict set worst_reach $unit [expr {max($old, $distance)}]
  }
}
proc write_spare_report {path} {
  global groups kept_groups unit_groups grid_groups reach_groups given_up worst_reach dbu spare_pass
  set report [open $path w]
  if {$spare_pass eq "global"} {
    puts $report [format "%d groups (%d in units, %d on the grid, %d for reach), %d cells, %d cells beyond reach" \
      [llength $groups] $unit_groups $grid_groups $reach_groups [expr {17 * [llength $groups]}] [llength $given_up]]
  } else {
    puts $report [format "%d groups (%d kept, %d for reach after legalization), %d cells, %d cells beyond reach" \
      [llength $groups] $kept_groups $reach_groups [expr {17 * [llength $groups]}] [llength $given_up]]
  }
  dict for {unit distance} $worst_reach {
    puts $report [format "worst reach at %s placement %-16s %5.1f um" $spare_pass $unit [expr {$distance / double($dbu)}]]
  }
  puts $report [format "%-20s %-6s %8s %8s %s" group layout "x (um)" "y (um)" clock]
  foreach group $groups {
    lassign $group name x y clock layout
    puts $report [format "%-20s %-6s %8.2f %8.2f %s" $name $layout [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $clock]
  }
  close $report
  set channel [open $path]
  puts "spares: [gets $channel]"
  close $channel
}
