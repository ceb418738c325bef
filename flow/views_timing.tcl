# Cluster refiner timing views

source flow/views_corner.tcl
source flow/views_title.tcl
read_db $::env(FLOW_OUT)/route/cluster_refiner.odb

# Extract the corner's parasitics. The platform has one set of rules, so both corners get the
# same resistance and capacitance.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/cluster_refiner_$corner.spef
read_spef $views/cluster_refiner_$corner.spef
puts "views: cluster_refiner_$corner.spef written and read"

# Read the constraints with the parasitics in place, so that the port budgets count from the
# register nearest the mean of the routed tree. Read the parasitics again, because the timer
# takes the constraints' port loads only from a later read.
set ::clock_tree_built 1
read_view_constraints timing_$corner
read_spef $views/cluster_refiner_$corner.spef

# Record each clock's mean register latency and the early and late arrival at the register that
# the port budgets count from, for the hand-off constraints, and the worst slack between registers
# and the port slacks, for their check
set channel [open $work/figures_$corner.tcl w]
foreach clock {core_clk fab_clk} {
  set reference [lindex [at_mean_arrival $clock] end]
  with_output_to_variable text [list report_arrival -digits 3 $reference]
  set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
  if {![regexp $pattern $text -> early late]} {
    error "views: no rising $clock arrival at [get_full_name $reference]"
  }
  set mean [mean_clock_arrival $clock]
  puts $channel [list set latency($corner,$clock) [format %.1f $mean]]
  puts $channel [list set early($corner,$clock) $early]
  puts $channel [list set late($corner,$clock) $late]
  puts [format "views: %s mean register latency %.1f ps, budgets from %s at %.1f to %.1f ps" \
    $clock $mean [get_full_name $reference] $early $late]
}
foreach delay {max min} {
  set slack [internal_slack $delay]
  puts $channel [list set worst_slack($corner,$delay) [format %.1f $slack]]
  puts [format "views: worst %s slack between registers %.1f ps" $delay $slack]
}
dict for {key slack} [port_slacks] {
  puts $channel [list set port_slack($corner,[join $key ,]) [format %.1f $slack]]
  puts [format "views: port slack %-16s %7.1f ps" $key $slack]
}
close $channel

# Write the timing model
write_timing_model -library_name cluster_refiner_$corner $views/cluster_refiner_$corner.lib
title_view $views/cluster_refiner_$corner.lib liberty "Cluster refiner [string toupper $corner] timing model"
puts "views: cluster_refiner_$corner.lib written"
