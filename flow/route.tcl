# Cluster refiner routing

source flow/corners.tcl
read_db $::env(FLOW_OUT)/cts/cluster_refiner.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Free the scan enable, so that repair sees the shift paths too
unset_case_analysis [get_ports scan_en]
source flow/units.tcl
set_unit_margin $unit_margin

# Set wire values and layers
set_wire_values
set_layers
set out $::env(FLOW_OUT)/route
set reports $::env(FLOW_OUT)/reports
file mkdir $out $reports

# Keep M5 off the pin column of each register file that an M5 track crosses. The router would
# drop vias onto those pins from M5, and the landing pads break the spacing to the supply stripes
# and the obstruction that the macro's LEF starts 24 and 76 nm inside its pins.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] track_origin track_count track_step
set guarded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set x_min inf
  set x_max -inf
  set y_min inf
  set y_max -inf
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  set track [expr {$track_origin + int(ceil(double($x_min - $track_origin) / $track_step)) * $track_step}]
  if {$track < $x_max} {
    odb::dbObstruction_create $block $m5 $x_min $y_min $x_max $y_max
    incr guarded
  }
}
puts "route: M5 kept off the pins of $guarded register files"

# Keep back routing capacity for the detailed router. Unadjusted, the global route fills 2.8% of
# the die beyond what the detailed router is taken to use, on M3 and M4 over the engine datapaths
# and on M6 over the engine bands. M2 keeps more for the rails and pin access. Of the settings
# tried on one clock tree, this one left no gcell edge over its capacity and the most setup slack
# (run record *First routed layout*).
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.2
set_global_routing_layer_adjustment M7 0.2

# Route globally, stopping on any overflow
set congestion $reports/route.congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -verbose
puts "route: global route done"

# Repair timing against the global routes, then route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
# Keep each cone's logic as it is. Rebuilt cones gave a register clone its own feedback, so that
# it was no longer a plain copy of its original for the equivalence proof.
# Aim 15 ps above the mark. Repair stops once a path has its margin, and with 5 ps the engines'
# layer-1 sum paths, carry chains that end within a ps of one another in all four engines, left
# only 13 ps after extraction (run record *Release 1.1*).
repair_timing -setup -setup_margin 15 -skip_pin_swap
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
check_placement -verbose
puts "route: timing repaired on global routes"

# Check antennas, and repair those found
set antenna_nets [check_antennas -report_file $reports/route.antennas.txt]
if {$antenna_nets > 0} {
  repair_antennas
  check_antennas -report_file $reports/route.antennas.txt
}

# Route in detail on M2 to M7, with pins reached on M1
set violations $reports/route.drc.rpt
detailed_route -output_drc $violations -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts "route: detailed route done"

# Fill the rows with fillers of every Vt and join every supply pin
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Save the routed layout before extraction, which drops the router's patches, and the netlist
# without taps and fillers
write_db $out/cluster_refiner.odb
write_def $out/cluster_refiner.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/cluster_refiner.v

# Extract parasitics and time both corners with them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/cluster_refiner.spef
read_spef -corner slow $out/cluster_refiner.spef
read_spef -corner fast $out/cluster_refiner.spef
source flow/clock_report.tcl
write_clock_report $reports/route.clocks.txt
source flow/report_timing.tcl
write_timing_reports $reports/route_units
source flow/route_report.tcl
write_route_summary $reports/route.summary.txt $congestion $violations
clear_unit_margin
write_unit_room $reports/route.units.txt
