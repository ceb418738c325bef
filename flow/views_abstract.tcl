# Cluster refiner abstract and netlist

source flow/libraries.tcl
source flow/views_title.tcl
read_db $::env(FLOW_OUT)/route/cluster_refiner.odb
set views $::env(FLOW_OUT)/views
file mkdir $views
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Take the keep-out's obstructions and blockage out of this session, so that the abstract leaves
# the corner free for the top's PLL. The keep-out is the 30 x 30 um at the south-east die corner.
set die [$block getDieArea]
set keepout_size [ord::microns_to_dbu 30.0]
set keepout_left [expr {[$die xMax] - $keepout_size}]
set keepout_top [expr {[$die yMin] + $keepout_size}]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] >= $keepout_left && [$box yMax] <= $keepout_top} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] >= $keepout_left && [$box yMax] <= $keepout_top} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed == 0} {
  error "views: no obstruction or blockage found over the keep-out"
}
puts "views: $removed keep-out obstructions and blockages left out of the abstract"

# Cover the die less the keep-out on M1 to M9 and the implant layers, so that the top routes
# neither through the block's gaps nor over it, yet keeps the whole keep-out
set top_level [[$tech findLayer M9] getRoutingLevel]
set covered {}
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {($type eq "ROUTING" && [$layer getRoutingLevel] <= $top_level) || $type eq "IMPLANT"} {
    odb::dbObstruction_create $block $layer [$die xMin] $keepout_top [$die xMax] [$die yMax]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] $keepout_left $keepout_top
    lappend covered [$layer getName]
  }
}
puts "views: die less the keep-out covered on $covered"

# Write the abstract
write_abstract_lef $views/cluster_refiner.lef
title_view $views/cluster_refiner.lef lef "Cluster refiner abstract"
puts "views: cluster_refiner.lef written"

# Write the netlist without taps and fillers
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views/cluster_refiner.v
puts "views: cluster_refiner.v written without [llength $physical_only] physical-only masters"
