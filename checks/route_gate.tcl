# Routed design gate

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set route_dir [setting ROUTE_DIR build/flow/route]
set report_dir [setting ROUTE_REPORT_DIR build/flow/reports]
set sdc_dir [setting GATE_SDC_DIR constraints]
set pending_file [setting PENDING_FILE signoff/pending]
set log_dir [setting GATE_LOG_DIR build/checks]
set modes {func shift}
set corners {slow fast}
set failed {}
puts "route gate of $route_dir/cluster_refiner.odb, modes $modes from $sdc_dir, corners $corners"

# Print one category's count and verdict
proc verdict {category passed count} {
  puts "[expr {$passed ? {PASS} : {FAIL}}] $category: $count"
  if {!$passed} {
    lappend ::failed $category
  }
}

# Run one category, failing it when its script stops on an error
proc category {name body} {
  if {[catch {uplevel 1 $body} message]} {
    puts "$name: stopped on an error: $message"
    verdict $name 0 "not computed"
  }
}

proc finish {} {
  if {[llength $::failed]} {
    puts "failed: [join $::failed {, }]"
    puts "route-gate: FAIL"
    exit 1
  }
  puts "route-gate: PASS"
  exit 0
}

# Read the project's own pending rows, whose keys have no colon
set pending {}
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] \n] {
    set key [lindex [regexp -inline {^\s*([^\s#]\S*)} $line] 1]
    if {$key ne "" && [string first : $key] < 0} {
      dict set pending $key [string trim [string range [string trim $line] [string length $key] end]]
    }
  }
  close $channel
}
puts "pending rows of the project: [expr {[dict size $pending] ? [dict keys $pending] : {none}}]"

# Stop with every category failed when an input is missing
set inputs [list $route_dir/cluster_refiner.odb $route_dir/cluster_refiner.spef $route_dir/route.log \
  $report_dir/route.drc.rpt]
foreach mode $modes {
  lappend inputs $sdc_dir/$mode.sdc
}
set missing {}
foreach path $inputs {
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  puts "missing inputs: [join $missing {, }]"
  foreach name {"constraint gaps" "unmatched constraints" placement supplies "unrouted nets" "router violations" \
                setup hold} {
    verdict $name 0 "not computed"
  }
  finish
}

# Read both corners, keeping each corner's library files for the scenes of the second mode
rename read_liberty read_liberty_plain
proc read_liberty {args} {
  lappend ::liberty_files([lindex $args [expr {[lsearch -exact $args -corner] + 1}]]) [lindex $args end]
  read_liberty_plain {*}$args
}
source flow/corners.tcl
rename read_liberty {}
rename read_liberty_plain read_liberty
read_db $route_dir/cluster_refiner.odb
set block [ord::get_db_block]

# Give each mode a scene for each corner with the extracted parasitics: the first mode takes the
# corners as defined, the others get scenes of their own. The port budgets of the constraints read
# the clock tree's arrivals, so the scenes come before the constraints.
read_spef -corner slow $route_dir/cluster_refiner.spef
read_spef -corner fast $route_dir/cluster_refiner.spef
read_spef -name routed $route_dir/cluster_refiner.spef
set scenes [dict create]
foreach mode $modes {
  set_mode $mode
  foreach corner $corners {
    if {$mode eq [lindex $modes 0]} {
      dict set scenes $mode $corner $corner
    } else {
      define_scene ${mode}_$corner -mode $mode -liberty $liberty_files($corner) -spef routed
      dict set scenes $mode $corner ${mode}_$corner
    }
  }
}

# Build the timing graph before the constraints, so that library warnings do not count against them
foreach mode $modes {
  set_mode $mode
  find_timing_paths -path_delay max -group_path_count 1
}

# Read each mode's constraints with the clocks propagated, keeping every warning and error they raise
set ::clock_tree_built 1
set sdc_faults 0
foreach mode $modes {
  set_mode $mode
  utl::redirectStringBegin
  set status [catch {read_sdc $sdc_dir/$mode.sdc} message]
  set log [utl::redirectStringEnd]
  set lines [regexp -all -inline -line {^.*\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $log]
  set found [expr {[llength $lines] / 2}]
  foreach {line kind} $lines {
    puts "  $mode: $line"
  }
  if {$status} {
    puts "  $mode: reading stopped: $message"
    incr found
  }
  puts "unmatched or failed constraints in $mode mode: $found"
  incr sdc_faults $found
}
verdict "unmatched constraints" [expr {$sdc_faults == 0}] $sdc_faults

# Time every scene once, so that timing warnings do not mix with the reports below
foreach mode $modes {
  set_mode $mode
  foreach corner $corners {
    find_timing_paths -path_delay min_max -scenes [dict get $scenes $mode $corner] -group_path_count 1
  }
}

# Count the gaps of each check_setup category in each mode
category "constraint gaps" {
  set gaps 0
  foreach mode $modes {
    set_mode $mode
    foreach check {no_input_delay no_output_delay multiple_clock no_clock unconstrained_endpoints loops \
                   generated_clocks clock_gating} {
      utl::redirectStringBegin
      check_setup -verbose -$check
      set log [utl::redirectStringEnd]
      set count 0
      set items {}
      foreach line [split $log \n] {
        if {[regexp {^Warning: There (is|are) ([0-9]+) } $line -> verb number]} {
          incr count $number
        } elseif {[regexp {^\s+\S} $line]} {
          lappend items [string trim $line]
        } elseif {[string trim $line] ne ""} {
          puts "  $mode $check: unread line: $line"
          incr count
        }
      }

      # The timer lists an input port that drives nothing among the unconstrained endpoints. No path
      # ends there, so such a port is shown apart and not counted.
      if {$check eq "unconstrained_endpoints"} {
        set unloaded {}
        set endpoints {}
        foreach item $items {
          set port [get_ports -quiet $item]
          if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
            lappend unloaded $item
          } else {
            lappend endpoints $item
          }
        }
        if {[llength $items] != $count} {
          puts "  $mode $check: $count counted but [llength $items] listed"
          set count [expr {max($count, [llength $items])}]
        } elseif {[llength $unloaded]} {
          puts "  $mode input ports that drive nothing: [join $unloaded { }]"
          set items $endpoints
          set count [llength $items]
        }
      }
      puts [format "  %-6s %-24s %6d  %s" $mode $check $count [join [lrange $items 0 4] " "]]
      incr gaps $count
    }
  }
  verdict "constraint gaps" [expr {$gaps == 0}] $gaps
}

# Check the placement: legal cells, macros placed inside the core, no overlap with a macro
category placement {
  set placement_report $log_dir/route_gate.placement.json
  file mkdir [file dirname $placement_report]
  file delete $placement_report
  set illegal 0
  if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
    package require json
    set channel [open $placement_report]
    set faults [json::json2dict [read $channel]]
    close $channel
    dict for {kind entry} [dict get $faults DPL category] {
      set count [llength [dict get $entry violations]]
      puts "  check_placement $kind: $count"
      incr illegal $count
    }
    if {!$illegal} {
      puts "  check_placement failed without a listed fault: $message"
      incr illegal
    }
  }
  puts "illegal cells: $illegal"

  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set macro_faults 0
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      puts "  macro [$macro getName] is not placed"
      incr macro_faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
        [$box yMax] > [$core yMax]} {
      puts "  macro [$macro getName] lies outside the core"
      incr macro_faults
    }
  }

  # Find cells and macros that overlap a macro
  set macro_boxes [lmap macro $macros {
    set box [$macro getBBox]
    list $macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x_min [$box xMin]
    set y_min [$box yMin]
    set x_max [$box xMax]
    set y_max [$box yMax]
    foreach entry $macro_boxes {
      lassign $entry macro macro_x_min macro_y_min macro_x_max macro_y_max
      if {$inst ne $macro && $x_min < $macro_x_max && $x_max > $macro_x_min && $y_min < $macro_y_max &&
          $y_max > $macro_y_min} {
        puts "  [$inst getName] overlaps macro [$macro getName]"
        incr macro_faults
      }
    }
  }
  puts "macros: [llength $macros], faults: $macro_faults"
  set count [expr {$illegal + $macro_faults}]
  verdict placement [expr {[llength $macros] > 0 && $count == 0}] $count
}

# Check that every supply pin sits on its supply net, and that both grids are connected
category supplies {
  set supply_nets [dict create POWER VDD GROUND VSS]
  set supply_pins [dict create]
  set open_pins 0
  set checked 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $supply_pins $name]} {
      dict set supply_pins $name {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          dict lappend supply_pins $name [list [$mterm getName] [dict get $supply_nets [$mterm getSigType]]]
        }
      }
    }
    foreach pin [dict get $supply_pins $name] {
      lassign $pin pin_name net_name
      set net [[$inst findITerm $pin_name] getNet]
      incr checked
      if {$net eq "NULL" || [$net getName] ne $net_name} {
        if {$open_pins < 10} {
          puts "  [$inst getName]/$pin_name is not on $net_name"
        }
        incr open_pins
      }
    }
  }
  puts "supply pins: $checked, not on their net: $open_pins"
  set grid_faults 0
  foreach net_name [dict values $supply_nets] {
    if {[catch {check_power_grid -net $net_name} result] || $result != 1} {
      puts "  $net_name grid is not connected: $result"
      incr grid_faults
    }
  }
  set count [expr {$open_pins + $grid_faults}]
  verdict supplies [expr {$checked > 0 && $count == 0}] $count
}

# Find signal nets with two or more pins and no wire
category "unrouted nets" {
  set unrouted 0
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN TIEOFF ANALOG}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      if {$unrouted < 10} {
        puts "  [$net getName] has no wire"
      }
      incr unrouted
    } else {
      incr routed
    }
  }
  puts "routed nets: $routed"
  verdict "unrouted nets" [expr {$routed > 0 && $unrouted == 0}] $unrouted
}

# Count the router's violations in its report and in the last count of its log
category "router violations" {
  set channel [open $report_dir/route.drc.rpt]
  set listed [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  set channel [open $route_dir/route.log]
  set counts [regexp -all -inline -line {\[INFO DRT-0199\]\s+Number of violations = ([0-9]+)} [read $channel]]
  close $channel
  if {![llength $counts]} {
    error "the route log holds no violation count"
  }
  set logged [lindex $counts end]
  puts "router violations: $listed in the report, $logged in the log"
  set count [expr {max($listed, $logged)}]
  if {$count > 0 && [dict exists $pending route_drc]} {
    puts "  pending route_drc: [dict get $pending route_drc]"
    verdict "router violations" 1 "$count, pending"
  } else {
    verdict "router violations" [expr {$count == 0}] $count
  }
  if {$count == 0 && [dict exists $pending route_drc]} {
    puts "  pending row route_drc lists no violation: remove it"
    verdict "pending route_drc" 0 "stale"
  }
}

# Find the worst setup and hold slack of each clock in each mode and corner
proc worst_slack {scene clock delay} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -to $clock -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return {none 0}
  }
  set failing 0
  foreach path $paths {
    if {[$path slack] < 0} {
      incr failing
    }
  }
  return [list [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] $failing]
}

foreach {check delay key} {setup max route_setup hold min route_hold} {
  category $check {
    set failing 0
    set worst none
    puts [format "  %-6s %-6s %-10s %10s %8s" mode corner clock "WNS ps" failing]
    foreach mode $modes {
      set_mode $mode
      foreach corner $corners {
        foreach clock [all_clocks] {
          lassign [worst_slack [dict get $scenes $mode $corner] $clock $delay] slack endpoints
          puts [format "  %-6s %-6s %-10s %10s %8d" $mode $corner [get_name $clock] $slack $endpoints]
          incr failing $endpoints
          if {$slack ne "none" && ($worst eq "none" || $slack < $worst)} {
            set worst $slack
          }
        }
      }
    }
    if {$worst eq "none"} {
      error "no $check path in any mode"
    }
    set count "$failing failing endpoints, WNS $worst ps"
    if {$failing > 0 && [dict exists $pending $key]} {
      puts "  pending $key: [dict get $pending $key]"
      verdict $check 1 "$count, pending"
    } else {
      verdict $check [expr {$failing == 0}] $count
    }
    if {$failing == 0 && [dict exists $pending $key]} {
      puts "  pending row $key lists no failing endpoint: remove it"
      verdict "pending $key" 0 "stale"
    }
  }
}

finish
