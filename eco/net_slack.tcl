# Slack through the changed nets

source flow/corners.tcl
read_db $::env(SLACK_OUT)/route/cluster_refiner.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef -corner slow $::env(SLACK_OUT)/route/cluster_refiner.spef
read_spef -corner fast $::env(SLACK_OUT)/route/cluster_refiner.spef

# Read the net names, one a line
set channel [open $::env(SLACK_NETS)]
set names [split [string trim [read $channel]] "\n"]
close $channel

# Write the worst setup slack at the slow corner and hold slack at the fast corner through each net
set out [open $::env(SLACK_REPORT) w]
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts $out [format "%-40s %9s %9s" $name absent absent]
    continue
  }
  set row [list $name]
  foreach {check corner} {max slow min fast} {
    set path [lindex [find_timing_paths -through $net -path_delay $check -corner $corner] 0]
    lappend row [expr {$path eq "" ? "none" : [format "%.1f" [get_property $path slack]]}]
  }
  puts $out [format "%-40s %9s %9s" {*}$row]
}
close $out
puts "net-slack: [llength $names] nets written to $::env(SLACK_REPORT)"
