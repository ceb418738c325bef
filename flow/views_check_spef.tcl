# Netlist, parasitics and constraints read-back check

source flow/views_corner.tcl
source flow/views_checks.tcl
source $work/figures_$corner.tcl

# Read the netlist, the hand-off constraints of the fastest grade and the corner's parasitics into a
# fresh session
read_physical_views
read_verilog $views/cluster_refiner.v
link_design cluster_refiner
read_sdc $views/cluster_refiner_$::env(VIEWS_CHECK_GRADE).sdc
read_spef $views/cluster_refiner_$corner.spef

# Check that every driver with a load has its parasitics. A driver whose net has no load has no
# wire to extract.
puts "parasitics"
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  error "views check: report_parasitic_annotation not understood"
}
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -of_objects [get_pins $name]]
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
      [llength [get_ports -quiet -of_objects $net]]} {
    lappend loaded $name
  }
}
judge [expr {![llength $loaded]}] "$listed unannotated drivers, [llength $loaded] of them with loads[listing loaded $loaded]"

# Check that the constraints leave no endpoint unconstrained
puts "constraints"
with_output_to_variable gaps {check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks}
set gaps [split [string trim $gaps] \n]
judge [expr {![llength $gaps]}] "check_setup finds nothing[listing found $gaps]"

# Compare the slacks with those of the routed design: setup at SS and hold at FF, where the
# constraints take their -max and -min budgets. The worst path lies inside the block and must agree.
# A port path must not gain slack, and may lose up to 25 ps: the block credits the clock paths that
# its launch and capture registers share with the budget's register, and the pins cannot.
puts "slacks of the views against the routed design"
set delay [expr {$corner eq "ss" ? "max" : "min"}]
set slack [internal_slack $delay]
set routed $worst_slack($corner,$delay)
judge [expr {abs($slack - $routed) <= 1.0}] [format "worst %s slack between registers: views %.1f ps, routed %.1f ps" \
  $delay $slack $routed]
dict for {key slack} [port_slacks] {
  if {[lindex $key end] ne $delay} {
    continue
  }
  set routed $port_slack($corner,[join $key ,])
  judge [expr {$slack <= $routed + 1.0 && $slack >= $routed - 25.0}] \
    [format "%-16s views %7.1f ps, routed %7.1f ps" $key $slack $routed]
}

# Record the port slacks for the model's check
set channel [open $work/views_slacks_$corner.tcl w]
dict for {key slack} [port_slacks] {
  puts $channel [list set views_slack($corner,[join $key ,]) [format %.1f $slack]]
}
close $channel

finish_check spef_$corner
