# Cluster refiner hand-off constraints

source flow/views_corner.tcl
source flow/views_title.tcl
read_physical_views
read_verilog $views/cluster_refiner.v
link_design cluster_refiner
set ::clock_tree_built 1
source $work/figures_ss.tcl
source $work/figures_ff.tcl

# Resolve the port budgets at the pins. The project's budgets count from the clock arrival at a
# register near the mean, which the top cannot see through the timing model. Each delay therefore
# takes that register's arrival as the block's own timing does: late for a launch and early for a
# capture, from SS for -max and from FF for -min.
proc at_mean_arrival {clock} {
  return [list -clock $clock]
}
proc resolve_budget {command direction arguments} {
  global early late
  set at [lsearch -exact $arguments -clock]
  if {$at < 0} {
    error "views: a port delay without -clock: $arguments"
  }
  set clock [lindex $arguments [expr {$at + 1}]]
  set sides {}
  foreach side {max min} {
    set at [lsearch -exact $arguments -$side]
    if {$at >= 0} {
      lappend sides $side [lindex $arguments [expr {$at + 1}]]
      set arguments [lreplace $arguments $at [expr {$at + 1}]]
    }
  }
  if {![llength $sides]} {
    set delay [lindex $arguments end-1]
    set arguments [lreplace $arguments end-1 end-1]
    set sides [list max $delay min $delay]
  }
  foreach {side delay} $sides {
    set corner [expr {$side eq "max" ? "ss" : "ff"}]
    set launch [expr {($direction > 0) == ($side eq "max")}]
    set arrival [expr {$launch ? $late($corner,$clock) : $early($corner,$clock)}]
    $command -$side [format %.1f [expr {$delay + $direction * $arrival}]] {*}$arguments
  }
}

# Read the constraints through the resolving commands
rename set_input_delay set_input_delay_at_pin
rename set_output_delay set_output_delay_at_pin
proc set_input_delay {args} {
  resolve_budget set_input_delay_at_pin 1 $args
}
proc set_output_delay {args} {
  resolve_budget set_output_delay_at_pin -1 $args
}
read_view_constraints sdc 0
rename set_input_delay {}
rename set_output_delay {}
rename set_input_delay_at_pin set_input_delay
rename set_output_delay_at_pin set_output_delay

# Write the constraints of the grade, whose core_clk period CORE_PERIOD gives
set grade $::env(VIEWS_GRADE)
write_sdc -no_timestamp $views/cluster_refiner_$grade.sdc
title_view $views/cluster_refiner_$grade.sdc sdc "Cluster refiner functional constraints, core_clk $::env(CORE_PERIOD) ps"
puts "views: cluster_refiner_$grade.sdc written"
