# Cluster refiner placement

source flow/libraries.tcl
read_db $::env(FLOW_OUT)/floorplan/cluster_refiner.odb
read_sdc constraints/func.sdc

# Free the scan enable, held at 0 in the functional mode, so that repair sees the shift paths too
unset_case_analysis [get_ports scan_en]

# Set wire values and layers
set_wire_values
set_layers
set out $::env(FLOW_OUT)/place
set reports $::env(FLOW_OUT)/reports
file mkdir $out $reports

# Place globally, driven by timing
global_placement -timing_driven -density 0.72
puts "place: global placement done"

source flow/spares.tcl
write_spare_report $reports/spares.txt
source flow/scan_stitch.tcl
source flow/clone_registers.tcl

# Ask for the setup room of metal-only changes in the listed units
set_unit_margin $unit_margin

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design
puts "place: design repaired"

# Repair setup against the placed wires, then legalize
repair_timing -setup -setup_margin 5
detailed_placement

# Add spare groups for the reach of the legal placement, port and repair buffers included, and
# legalize the cells that they cover again. The clock tree stage chains their flops.
set spare_pass legal
source flow/spares.tcl
write_spare_report $reports/spares_legal.txt
detailed_placement
check_placement -verbose
puts "place: detailed placement done"

# Save the placement
write_db $out/cluster_refiner.odb
write_def $out/cluster_refiner.def

# Report timing at the slow corner
estimate_parasitics -placement
source flow/report_timing.tcl
write_timing_reports $reports/place
clear_unit_margin
write_unit_room $reports/place.units.txt
