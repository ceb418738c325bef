# Cluster refiner floorplan

source flow/libraries.tcl
read_physical_views
read_verilog $::env(FLOW_NETLIST)
link_design cluster_refiner
read_sdc constraints/func.sdc
set_wire_values

# Read the outline, bands and pins of this build
source $::env(FLOW_SETTINGS)

# Outline: a 3:2 die with a 2.16 um margin to the core on every side
set margin 2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_layers

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# Keep-out, 30 x 30 um at the south-east corner of the die
set keepout_size 30.0
set keepout_left [expr {$die_width - $keepout_size}]
set keepout_top $keepout_size

# Shorten the rows that reach into the keep-out
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [dbu $keepout_top]} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set sites [expr {([dbu $keepout_left] - [$box xMin]) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites $site_width
}

# Block cells and wires on every layer over the keep-out
create_blockage -region [list $keepout_left 0 $die_width $keepout_top]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [dbu $keepout_left] 0 [dbu $die_width] [dbu $keepout_top]
  }
}

source flow/macros.tcl

# Place taps, cutting the rows around the macros
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

source flow/pins.tcl
source flow/scan_swap.tcl
source flow/pdn.tcl

# Save the floorplan
set out $::env(FLOW_OUT)/floorplan
file mkdir $out
write_db $out/cluster_refiner.odb
write_def $out/cluster_refiner.def
report_design_area
puts "floorplan: die $die_width x $die_height um, saved in $out"
