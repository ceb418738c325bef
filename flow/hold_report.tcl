# Hold buffer report

set cts_db $::env(HOLD_CTS_DB)
set route_db $::env(HOLD_ROUTE_DB)
set report_path $::env(HOLD_REPORT)
set scan_limit $::env(HOLD_SCAN_LIMIT)
file delete $report_path

# Match the names that hold repair gives its buffers, hold<N> inside the module of the pins served
proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]
}

# Tell buffers and inverters by their one input and one output
proc is_buffer_master {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
      default {return 0}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [regexp {^(BUF|INV|HB)} [$master getName]]}]
}

# Read one database, stopping where it is missing or empty
proc read_design {path} {
  if {![file isfile $path]} {
    error "hold report: database $path does not exist"
  }
  puts "hold report: reading $path"
  read_db $path
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "hold report: $path holds no design"
  }
  return $block
}

# Collect the hold buffers after the clock tree
set block [read_design $cts_db]
set design [$block getName]
set cts_buffers [dict create]
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} {
    dict set cts_buffers [$inst getName] [[$inst getMaster] getName]
  }
}
puts "hold report: [dict size $cts_buffers] hold buffers after the clock tree"
if {![dict size $cts_buffers]} {
  error "hold report: no hold buffers in $cts_db, which must be the design after the clock tree's hold repair"
}
ord::clear

# Read the routed design
set block [read_design $route_db]
if {[$block getName] ne $design} {
  error "hold report: $route_db holds [$block getName], not $design"
}
set dbu [ord::microns_to_dbu 1.0]

# Count the standard cells without taps, fillers and macros
set cell_count 0
set cell_area 0.0
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {BLOCK CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[is_hold_buffer $inst]} {
    if {![is_buffer_master $master]} {
      error "hold report: [$inst getName] is a [$master getName], not a buffer"
    }
    lappend buffers $inst
  }
}
puts "hold report: [llength $buffers] hold buffers among $cell_count standard cells of $route_db"
if {![llength $buffers]} {
  error "hold report: no hold buffers in $route_db"
}

# Check that the design is routed
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
if {!$routed_nets} {
  error "hold report: $route_db has no routed net"
}

# Follow a buffer's output through the buffers and inverters that the flow's repairs inserted, and
# return its final sinks as pairs of kind and name
proc final_sinks {inst visited} {
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    error "hold report: the output of [$inst getName] is not connected"
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    set pin [[$iterm getMTerm] getName]
    set name "[$load getName]/$pin"
    if {[$iterm getIoType] ne "INPUT"} {
      error "hold report: cannot classify sink $name, a pin of type [$iterm getIoType]"
    }
    if {[$load getSourceType] eq "TIMING" && [is_buffer_master $master]} {
      if {[lsearch -exact $visited $load] >= 0} {
        error "hold report: the buffers after [$inst getName] form a loop"
      }
      lappend sinks {*}[final_sinks $load [linsert $visited end $load]]
    } elseif {[$master getType] eq "BLOCK"} {
      lappend sinks [list functional $name]
    } elseif {[$master getType] ne "CORE"} {
      error "hold report: cannot classify sink $name on a [$master getType] cell"
    } elseif {$pin eq "SI" && [$master findMTerm SE] ne "NULL"} {
      lappend sinks [list scan $name]
    } else {
      lappend sinks [list functional $name]
    }
  }
  foreach bterm [$net getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "OUTPUT"} {
      error "hold report: cannot classify sink port $name of type [$bterm getIoType]"
    }
    if {[string match {scan_out\[*\]} $name]} {
      lappend sinks [list scan $name]
    } else {
      lappend sinks [list functional $name]
    }
  }
  if {![llength $sinks]} {
    error "hold report: [$inst getName] drives no sink"
  }
  return $sinks
}

# Class each buffer by its final sinks and its stage. A buffer that serves a scan input and a
# functional pin at once counts as functional.
set stages {cts route}
set stage_names [dict create cts "after clock tree" route "after global route"]
set classes {scan functional}
set class_names [dict create scan "scan shift only" functional "functional"]
set counts [dict create]
set areas [dict create]
foreach class $classes {
  foreach stage $stages {
    dict set counts [list $class $stage] 0
    dict set areas [list $class $stage] 0.0
  }
}
set both 0
set resized 0
set total_count 0
set total_area 0.0
foreach inst $buffers {
  set name [$inst getName]
  set master [$inst getMaster]
  set kinds {}
  foreach sink [final_sinks $inst [list $inst]] {
    lappend kinds [lindex $sink 0]
  }
  set kinds [lsort -unique $kinds]
  set class [expr {$kinds eq "scan" ? "scan" : "functional"}]
  if {[llength $kinds] > 1} {
    incr both
  }
  set stage [expr {[dict exists $cts_buffers $name] ? "cts" : "route"}]
  if {$stage eq "cts" && [dict get $cts_buffers $name] ne [$master getName]} {
    incr resized
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  foreach key [list [list $class $stage] [list [$master getName] $class $stage]] {
    dict incr counts $key
    dict set areas $key [expr {([dict exists $areas $key] ? [dict get $areas $key] : 0.0) + $area}]
  }
  incr total_count
  set total_area [expr {$total_area + $area}]
}
puts "hold report: buffers classed by their final sinks"

# Count the clock tree's buffers that routing removed
set removed 0
dict for {name master} $cts_buffers {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# Sort the scan links by where they start and by whether hold buffers delay them. A link is followed
# back from one SI pin through buffers and inverters to the flop or port that launches it.
set link_sources {same other port}
set link_names [dict create same "from a flop on the same clock net" other "from a flop on another clock net" \
  port "from a scan input port"]
set links [dict create]
foreach source $link_sources {
  dict set links $source 0 0
  dict set links $source 1 0
}
set clock_nets [dict create]
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  dict set clock_nets [[$inst findITerm CLK] getNet] 1
  set net [$scan_input getNet]
  set held 0
  set source ""
  set steps 0
  while {$source eq ""} {
    if {[incr steps] > 100} {
      error "hold report: the scan link into [$inst getName] runs through more than 100 buffers"
    }
    if {$net eq "NULL"} {
      error "hold report: the scan link into [$inst getName] is open"
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source port
      }
    }
    if {$source ne ""} {
      break
    }
    if {$driver eq "NULL"} {
      error "hold report: the scan link into [$inst getName] has no driver"
    }
    set cell [$driver getInst]
    if {[is_buffer_master [$cell getMaster]]} {
      if {[is_hold_buffer $cell]} {
        set held 1
      }
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } elseif {[$cell findITerm SI] ne "NULL" && [$cell findITerm CLK] ne "NULL"} {
      set source [expr {[[$cell findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet] ? "same" : "other"}]
    } else {
      error "hold report: the scan link into [$inst getName] starts at [$cell getName], neither a flop nor a port"
    }
  }
  dict set links $source $held [expr {[dict get $links $source $held] + 1}]
}
puts "hold report: scan links followed back to their flops and ports"

# Count the chains, and the links between clock nets that no order of the chains can avoid: each
# net after the first in a chain is entered once
set chains 0
while {[$block findBTerm scan_in\[$chains\]] ne "NULL"} {
  incr chains
}
set fewest_crossings [expr {max(0, [dict size $clock_nets] - $chains)}]
set crossings [expr {[dict get $links other 0] + [dict get $links other 1]}]
set scan_only [expr {[dict get $counts {scan cts}] + [dict get $counts {scan route}]}]

# Add up the classes and the stages
set rows {}
foreach class $classes {
  foreach stage $stages {
    lappend rows [list [dict get $class_names $class] [dict get $stage_names $stage] [list $class] [list $stage]]
  }
}
foreach class $classes {
  lappend rows [list [dict get $class_names $class] "both stages" [list $class] $stages]
}
foreach stage $stages {
  lappend rows [list "all classes" [dict get $stage_names $stage] $classes [list $stage]]
}
lappend rows [list total "" $classes $stages]

# Write the report
set report [open $report_path w]
puts $report "Hold buffers of $design"
puts $report "routed design:         $route_db"
puts $report "after the clock tree:  $cts_db"
puts $report ""
puts $report [format "%-18s %-20s %8s %11s" class stage buffers "area (um2)"]
foreach row $rows {
  lassign $row class_label stage_label row_classes row_stages
  set count 0
  set area 0.0
  foreach class $row_classes {
    foreach stage $row_stages {
      incr count [dict get $counts [list $class $stage]]
      set area [expr {$area + [dict get $areas [list $class $stage]]}]
    }
  }
  puts $report [format "%-18s %-20s %8d %11.1f" $class_label $stage_label $count $area]
}

puts $report ""
puts $report [format "%-18s %-18s %-20s %8s %11s" cell class stage buffers "area (um2)"]
foreach master [lsort -unique [lmap inst $buffers {[$inst getMaster] getName}]] {
  foreach class $classes {
    foreach stage $stages {
      set key [list $master $class $stage]
      if {[dict exists $counts $key]} {
        puts $report [format "%-18s %-18s %-20s %8d %11.1f" $master [dict get $class_names $class] \
          [dict get $stage_names $stage] [dict get $counts $key] [dict get $areas $key]]
      }
    }
  }
}

puts $report ""
puts $report [format "%-36s %12s %12s %8s" "scan links" "without hold" "with hold" total]
set link_totals {0 0}
foreach source $link_sources {
  set plain [dict get $links $source 0]
  set held [dict get $links $source 1]
  puts $report [format "%-36s %12d %12d %8d" [dict get $link_names $source] $plain $held [expr {$plain + $held}]]
  set link_totals [list [expr {[lindex $link_totals 0] + $plain}] [expr {[lindex $link_totals 1] + $held}]]
}
lassign $link_totals plain held
puts $report [format "%-36s %12d %12d %8d" "all scan links" $plain $held [expr {$plain + $held}]]

puts $report ""
puts $report [format "%-50s %d" "standard cells without taps and fillers" $cell_count]
puts $report [format "%-50s %.1f" "standard cell area (um2)" $cell_area]
puts $report [format "%-50s %.2f%%" "hold buffers, share of the cells" [expr {100.0 * $total_count / $cell_count}]]
puts $report [format "%-50s %.2f%%" "hold buffers, share of the cell area" [expr {100.0 * $total_area / $cell_area}]]
puts $report [format "%-50s %d" "functional buffers that also serve a scan input" $both]
puts $report [format "%-50s %d" "clock tree buffers resized after global route" $resized]
puts $report [format "%-50s %d" "clock tree buffers removed after global route" $removed]

puts $report ""
puts $report [format "%-50s %d" "scan chains" $chains]
puts $report [format "%-50s %d" "clock nets that hold scan flops" [dict size $clock_nets]]
puts $report [format "%-50s %d" "fewest links between clock nets" $fewest_crossings]
puts $report [format "%-50s %d" "links between clock nets" $crossings]
puts $report [format "%-50s %.2f" "scan-only buffers per link between clock nets" \
  [expr {$crossings ? double($scan_only) / $crossings : 0.0}]]
puts $report [format "%-50s %d" "scan-only buffers, limit" $scan_limit]
set passed [expr {$scan_only <= $scan_limit}]
set verdict [format "hold-report: %s: %d scan-only hold buffers, limit %d" \
  [expr {$passed ? "PASS" : "FAIL"}] $scan_only $scan_limit]
puts $report $verdict
close $report

puts "hold report: [file tail $report_path]"
set channel [open $report_path]
puts [read $channel]
close $channel
puts $verdict
exit [expr {$passed ? 0 : 1}]
