# Routed design summary

# Worst slack, total negative slack and failing endpoints in ps of one clock at one corner
proc corner_slack {clock corner delay} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -to [get_clocks $clock] \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return [list none 0.0 0]
  }
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] [format %.1f $total] $failing]
}

# Count the entries of a report that the router wrote, or 0 where it wrote none
proc report_entries {path pattern} {
  if {![file exists $path]} {
    return 0
  }
  set channel [open $path]
  set count [regexp -all -line $pattern [read $channel]]
  close $channel
  return $count
}

proc write_route_summary {path congestion violations} {
  set summary [open $path w]

  # Slack per clock and corner
  puts $summary [format "%-10s %-6s %10s %10s %8s %10s %10s %8s" clock corner "setup WNS" "setup TNS" failing \
    "hold WNS" "hold TNS" failing]
  foreach clock {core_clk fab_clk} {
    foreach corner {slow fast} {
      puts $summary [format "%-10s %-6s %10s %10s %8s %10s %10s %8s" $clock $corner \
        {*}[corner_slack $clock $corner max] {*}[corner_slack $clock $corner min]]
    }
  }

  # Count cells by kind, and the core less its placement blockages
  set block [ord::get_db_block]
  set dbu [ord::microns_to_dbu 1.0]
  set counts [dict create CORE 0 BLOCK 0 CORE_WELLTAP 0 CORE_SPACER 0]
  set areas [dict create CORE 0.0 BLOCK 0.0 CORE_WELLTAP 0.0 CORE_SPACER 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![dict exists $counts $type]} {
      set type CORE
    }
    dict incr counts $type
    dict set areas $type [expr {[dict get $areas $type] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set core [$block getCoreArea]
  set free [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set free [expr {$free - [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
  }
  set used [expr {[dict get $areas CORE] + [dict get $areas BLOCK]}]

  puts $summary ""
  puts $summary [format "%-34s %s" "global route overflow (edges)" [report_entries $congestion {^violation type}]]
  puts $summary [format "%-34s %s" "router violations" [report_entries $violations {^violation type}]]
  puts $summary [format "%-34s %d" "standard cells" [dict get $counts CORE]]
  puts $summary [format "%-34s %.1f" "standard cell area (um2)" [dict get $areas CORE]]
  puts $summary [format "%-34s %d" "macros" [dict get $counts BLOCK]]
  puts $summary [format "%-34s %d" "taps" [dict get $counts CORE_WELLTAP]]
  puts $summary [format "%-34s %d" "fillers" [dict get $counts CORE_SPACER]]
  puts $summary [format "%-34s %.1f%%" "utilization (cells and macros)" [expr {100.0 * $used / $free}]]
  close $summary
  puts "route summary: [file tail $path]"
  puts [read [set channel [open $path]]]
  close $channel
}
