# Timing reports by clock, unit and interface

# Group the leaf instances by unit
proc unit_cells {} {
  set units [dict create]
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[regexp {^g_engine\W*([0-9]+)\W} $name -> engine]} {
      dict lappend units engine_$engine $cell
    } elseif {[regexp {^u_(control|loader|attributes|sequencer|merge|builder)/} $name -> unit]} {
      dict lappend units $unit $cell
    }
  }
  return $units
}

# Worst slack and total negative slack in ps of the paths that a report_checks option list selects
proc slack_figures {delay selection} {
  set paths [find_timing_paths -path_delay $delay {*}$selection -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return [list none 0.0 0]
  }
  set worst [sta::time_sta_ui [[lindex $paths 0] slack]]
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list [format %.1f $worst] [format %.1f $total] $failing]
}

proc write_timing_reports {prefix} {
  set units [unit_cells]
  set summary [open $prefix.summary.txt w]
  set details $prefix.paths.txt
  file delete $details
  puts $summary [format "%-34s %10s %12s %8s" group "WNS ps" "TNS ps" failing]

  # Setup and hold per clock
  foreach clock {core_clk fab_clk} {
    foreach delay {max min} {
      set figures [slack_figures $delay [list -to [get_clocks $clock]]]
      puts $summary [format "%-34s %10s %12s %8s" "$clock [dict get {max setup min hold} $delay]" {*}$figures]
    }
  }

  # Setup per unit, by the registers and macro pins that end the path
  foreach unit [lsort [dict keys $units]] {
    set figures [slack_figures max [list -to [dict get $units $unit]]]
    puts $summary [format "%-34s %10s %12s %8s" "to $unit" {*}$figures]
    report_checks -path_delay max -to [dict get $units $unit] -fields {slew cap fanout} -digits 1 >> $details
  }

  # Engine stages: worst setup slack of each register bank and macro that ends an engine path
  set stages [open $prefix.stages.txt w]
  puts $stages [format "%-10s %-34s %10s" engine bank "WNS ps"]
  foreach unit [lsort [dict keys $units]] {
    if {![string match engine_* $unit]} {
      continue
    }
    set banks [dict create]
    foreach path [find_timing_paths -path_delay max -to [dict get $units $unit] -group_path_count 100000 -endpoint_path_count 1] {
      set name [get_full_name [[$path pin] instance]]
      regsub {^[^/]*/} $name {} name
      regsub -all {\[[0-9]+\]|\$.*$} $name {} bank
      set slack [sta::time_sta_ui [$path slack]]
      if {![dict exists $banks $bank] || $slack < [dict get $banks $bank]} {
        dict set banks $bank $slack
      }
    }
    set rank 0
    foreach {bank slack} [lsort -stride 2 -index 1 -real $banks] {
      puts $stages [format "%-10s %-34s %10.1f" $unit $bank $slack]
      if {[incr rank] <= 5} {
        puts $summary [format "%-34s %10.1f" "  $unit $bank" $slack]
      }
    }
  }
  close $stages

  # Label loop: merge unit to merge unit
  set merge [dict get $units merge]
  set figures [slack_figures max [list -from $merge -to $merge]]
  puts $summary [format "%-34s %10s %12s %8s" "label loop (merge to merge)" {*}$figures]
  report_checks -path_delay max -from $merge -to $merge -fields {slew cap fanout} -digits 1 >> $details

  # Ports and crossings
  set interfaces [list \
    "node inputs" [list -from [get_ports {node_sof node_valid node_data*}]] \
    "cluster outputs" [list -to [get_ports {cluster_first cluster_valid cluster_data*}]] \
    "AHB inputs" [list -from [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]] \
    "AHB outputs" [list -to [get_ports {hrdata* hreadyout hresp}]] \
    "fab to core crossing" [list -from [get_clocks fab_clk] -to [get_clocks core_clk]] \
    "core to fab crossing" [list -from [get_clocks core_clk] -to [get_clocks fab_clk]]]
  foreach {name selection} $interfaces {
    set figures [slack_figures max $selection]
    puts $summary [format "%-34s %10s %12s %8s" $name {*}$figures]
    report_checks -path_delay max {*}$selection -fields {slew cap fanout} -digits 1 >> $details
  }

  # Twenty worst setup paths overall
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $prefix.worst.txt
  close $summary
  puts "timing: [file tail $prefix] summary"
  puts [read [set channel [open $prefix.summary.txt]]]
  close $channel
}
