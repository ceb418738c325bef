# Timing model read-back check

source flow/views_corner.tcl
source flow/views_checks.tcl
source $work/figures_$corner.tcl

# Read the abstract and the model into a session of their own
read_physical_views
read_lef $views/cluster_refiner.lef
read_liberty $views/cluster_refiner_$corner.lib

# Wrap the model in a top with the same ports
set ports [netlist_ports $views/cluster_refiner.v]
set wrapper $work/model_top_$corner.v
set channel [open $wrapper w]
puts $channel "module model_top ([join [lmap port $ports {lindex $port 1}] {, }]);"
foreach port $ports {
  lassign $port direction name msb lsb
  puts $channel [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
}
puts $channel "  cluster_refiner block ([join [lmap port $ports {format ".%s(%s)" [lindex $port 1] [lindex $port 1]}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design model_top

# Read the hand-off constraints. Their 5% cell derate acts on the model's clock-to-output arcs,
# which carry none of their own. The setup and hold arcs already hold the block's derates.
read_sdc $views/cluster_refiner_$::env(VIEWS_CHECK_GRADE).sdc

# Report a few arcs of the model, in ps at the pins with a 10 fF load
set report [open $work/model_arcs_$corner.txt w]
puts $report [format "%-16s %-6s %10s %10s" pin corner max min]
foreach pin {cluster_first cluster_valid cluster_data[0] cluster_data[31] hreadyout hrdata[0] scan_out[0]} {
  set values [lmap delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -to [get_ports $pin]] 0]
    format %.1f [sta::time_sta_ui [$path data_arrival_time]]
  }]
  puts $report [format "%-16s %-6s %10s %10s   clock to output" $pin $corner {*}$values]
}
foreach pin {node_sof node_valid node_data[0] node_data[27] hsel hwdata[0] scan_in[0]} {
  set values [lmap delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -from [get_ports $pin]] 0]
    format %.1f [sta::time_sta_ui [$path margin]]
  }]
  puts $report [format "%-16s %-6s %10s %10s   setup, hold" $pin $corner {*}$values]
}
close $report
set channel [open $work/model_arcs_$corner.txt]
puts [read $channel]
close $channel

# Compare the port slacks through the model with those of the netlist and parasitics under the same
# constraints: setup at SS, hold at FF
source $work/views_slacks_$corner.tcl
puts "port slacks through the model against the netlist"
set delay [expr {$corner eq "ss" ? "max" : "min"}]
dict for {key slack} [port_slacks] {
  if {[lindex $key end] ne $delay} {
    continue
  }
  set netlist $views_slack($corner,[join $key ,])
  judge [expr {abs($slack - $netlist) <= 2.0}] [format "%-16s model %7.1f ps, netlist %7.1f ps" $key $slack $netlist]
}

finish_check model_$corner
