# Edges-dropped flag by metal alone

source flow/corners.tcl
read_db $::env(START_OUT)/route/cluster_refiner.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_values
set_layers
set out $::env(METAL_OUT)/route
set reports $::env(METAL_OUT)/reports
file mkdir $out $reports
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Note every cell with its master, place and orientation, to prove at the end that none changed
proc cell_table {} {
  set table {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend table [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return [lsort -index 0 $table]
}
set start_cells [cell_table]
puts "flag: [llength $start_cells] cells in the start layout"

# Find a register by its RTL name, which the netlist's name continues after a '$', stopping if it
# is missing or not unique. The layout's names escape their brackets.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc find_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$" [plain_name $inst]] == 0 && [string match SDFH* [[$inst getMaster] getName]] &&
        ![string match *_clone* [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "flag: [llength $found] registers are named $name, where exactly one must be"
  }
  return [lindex $found 0]
}

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "flag: [$inst getName]/$pin drives no net"
  }
  return $net
}

proc position {inst} {
  global dbu
  set box [$inst getBBox]
  return [format "(%.2f, %.2f)" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Find the registers that the change reads and writes. Each holds its true value, so its QN gives
# the complement.
set drops {}
for {set bit 0} {$bit < 10} {incr bit} {
  set register [find_register "u_merge/edge_drops\[$bit\]"]
  lappend drops [output_net $register QN]
  puts "flag: drop count bit $bit [$register getName] at [position $register]"
}
set stage_valid [find_register "u_loader/u_timer.stage_valid\[3\]"]
set output_start [find_register "u_loader/u_timer.output_start"]
set word0_bit31 [find_register "u_builder/cluster_data\[31\]"]
foreach register [list $stage_valid $output_start $word0_bit31] {
  puts "flag: register [$register getName] at [position $register]"
}

# Read the spare cells by role
set used [dict create]
set list_file eco/spare_cells.txt
set channel [open $list_file]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 2} {
    error "flag: $list_file: cannot read '$line'"
  }
  lassign $line role name
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} {
    error "flag: $list_file: $name of role $role is not a spare cell of the layout"
  }
  dict set used $role $inst
}
close $channel
set gates 0
set flops 0
dict for {role inst} $used {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  } else {
    incr gates
  }
}
puts "flag: $flops spare flops and $gates spare gates from $list_file"
if {$flops > 2 || $gates > 20} {
  error "flag: more than 2 spare flops or 20 spare gates"
}
proc spare {role} {
  global used
  if {![dict exists $used $role]} {
    error "flag: no spare cell of role $role in the list"
  }
  return [dict get $used $role]
}

# Take the slot start from the copy nearest the capture gate, both polarities: the copy's QN and
# the inverter that it drives
set capture_box [[spare capture] getBBox]
set nearest ""
set nearest_distance 0
foreach inst [$block getInsts] {
  if {[string first "u_loader/u_timer.slot_start\$" [plain_name $inst]] != 0 || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {abs([$box xMin] - [$capture_box xMin]) + abs([$box yMin] - [$capture_box yMin])}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $inst
    set nearest_distance $distance
  }
}
if {$nearest eq ""} {
  error "flag: no slot start register"
}
set slot_start_low [output_net $nearest QN]
set slot_start_high ""
foreach iterm [$slot_start_low getITerms] {
  if {[string match INV* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
    set slot_start_high [output_net [$iterm getInst] Y]
  }
}
if {$slot_start_high eq ""} {
  error "flag: [$nearest getName] drives no inverter"
}
puts "flag: slot start from [$nearest getName] at [position $nearest], nets [$slot_start_low getName] and [$slot_start_high getName]"

# Note every net's pins before the change
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

# Check that every used spare still holds its ties and open output
dict for {role inst} $used {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal] && $pin ni {CLK SE SI} && ![string match spare_*_tie [$net getName]]} {
      error "flag: [$inst getName]/$pin of role $role is not on its tie net"
    }
    if {[$iterm isOutputSignal] && ![string match SDFH* [[$inst getMaster] getName]]} {
      error "flag: [$inst getName]/$pin of role $role already drives [$net getName]"
    }
  }
}

# Connect one pin, cutting it from its tie net. The spares and their tie nets are dont_touch, so that
# repair leaves them alone; they are freed for the edit and marked again after it.
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "flag: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
}

# Give the two inputs of a NAND function, from a NAND2 or from a complex gate whose other inputs stay
# tied low: AOI21 with B at 0, OAI21 with A2 at 0
proc nand_pins {inst} {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    NAND2* { return {A B} }
    AOI21* { return {A1 A2} }
    OAI21* { return {A1 B} }
  }
  error "flag: [$inst getName] ($master) cannot serve as a NAND"
}

proc join_nand {role net_a net_b} {
  set inst [spare $role]
  lassign [nand_pins $inst] pin_a pin_b
  join_pin $inst $pin_a $net_a
  join_pin $inst $pin_b $net_b
}

# Give a spare gate's output a new net
proc gate_output {role} {
  set inst [spare $role]
  set net [odb::dbNet_create [ord::get_db_block] flag_$role]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  [$inst findITerm Y] connect $net
  $inst setDoNotTouch $kept
  return $net
}

global_route -start_incremental

# OR the ten drop count bits from their complements
set drops_01 [gate_output drops_01]
join_nand drops_01 [lindex $drops 0] [lindex $drops 1]
set drops_23 [gate_output drops_23]
join_nand drops_23 [lindex $drops 2] [lindex $drops 3]
set drops_45 [gate_output drops_45]
join_nand drops_45 [lindex $drops 4] [lindex $drops 5]
set drops_67 [gate_output drops_67]
join_nand drops_67 [lindex $drops 6] [lindex $drops 7]
set drops_89 [gate_output drops_89]
join_nand drops_89 [lindex $drops 8] [lindex $drops 9]
set none_03 [gate_output none_03]
join_pin [spare none_03] A $drops_01
join_pin [spare none_03] B $drops_23
set none_47 [gate_output none_47]
join_pin [spare none_47] A $drops_45
join_pin [spare none_47] B $drops_67
set drops_07 [gate_output drops_07]
join_nand drops_07 $none_03 $none_47

# Qualify the count with the S3 event's valid bit, which was the write enable of the count in S2
set stage_valid_3 [gate_output stage_valid_3]
join_pin [spare stage_valid_3] A [output_net $stage_valid QN]
set capture_none [gate_output capture_none]
join_pin [spare capture_none] A1 $drops_07
join_pin [spare capture_none] A2 $drops_89
join_pin [spare capture_none] B $stage_valid_3

# Load the flag at the slot start and hold it otherwise: D = slot_start ? new : flag
set flag [spare flag]
set flag_low [output_net $flag QN]
set capture [gate_output capture]
join_pin [spare capture] A1 $slot_start_high
join_pin [spare capture] A2 $capture_none
join_pin [spare capture] B1 $slot_start_low
join_pin [spare capture] B2 $flag_low
join_pin $flag D $capture

# Put the flag on bit 31 of the output register in the cycle that reads word 0. The output start
# drives the builder's read path from its QN and from the inverter beside it, so the change loads
# the stronger inverter's net with one spare inverter there, whose output takes the complement to
# the far output gate.
set output_start_high ""
foreach iterm [[output_net $output_start QN] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
    set net [output_net $inst Y]
    if {$output_start_high eq "" || [llength [$net getITerms]] > [llength [$output_start_high getITerms]]} {
      set output_start_high $net
    }
  }
}
if {$output_start_high eq ""} {
  error "flag: [$output_start getName] drives no inverter"
}
puts "flag: output start from [$output_start getName] through [$output_start_high getName]"
set output_start_low [gate_output output_start_low]
join_pin [spare output_start_low] A $output_start_high
set word0 [gate_output word0_bit31]
join_pin [spare word0_bit31] A $output_start_low
join_pin [spare word0_bit31] B $flag_low
set tie_net [[$word0_bit31 findITerm D] getNet]
join_pin $word0_bit31 D $word0
puts "flag: [$word0_bit31 getName]/D cut from [$tie_net getName]"

# Every spare listed must now be in use
dict for {role inst} $used {
  set output [expr {[string match SDFH* [[$inst getMaster] getName]] ? "D" : "Y"}]
  if {[[$inst findITerm $output] getNet] eq "NULL" || [string match spare_*_tie [[[$inst findITerm $output] getNet] getName]]} {
    error "flag: [$inst getName] of role $role is listed but not connected"
  }
}

# Route again every net whose pins changed
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    lappend touched $net
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "flag: route again [$net getName] ([llength [net_pins $net]] pins)"
}
global_route -end_incremental
puts "flag: [llength $touched] nets with changed pins routed again"

# Check antennas. Nothing may be inserted, so a violation stops the change.
set antenna_nets [check_antennas -report_file $reports/flag.antennas.txt]
if {$antenna_nets > 0} {
  error "flag: $antenna_nets nets break the antenna rule, and a diode would change the base layers"
}

# Route in detail with the route stage's layers and adjustments
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.2
set_global_routing_layer_adjustment M7 0.2
set violations $reports/route.drc.rpt
detailed_route -output_drc $violations -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts "flag: detailed route done"
set antenna_nets [check_antennas -report_file $reports/flag.antennas.txt]
if {$antenna_nets > 0} {
  error "flag: $antenna_nets nets break the antenna rule after detailed routing"
}

# Stop if any cell was added, removed, moved, resized or turned
set end_cells [cell_table]
if {$end_cells ne $start_cells} {
  set differences 0
  foreach row [lsort -unique [concat $start_cells $end_cells]] {
    if {($row in $start_cells) != ($row in $end_cells)} {
      puts "flag: cell changed: $row"
      incr differences
    }
  }
  error "flag: $differences cell rows differ from the start layout"
}
puts "flag: [llength $end_cells] cells, every one in its start place with its start master"

# Save the layout, and the netlist without taps and fillers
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
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Report the new paths: into the flag, and from it into bit 31 of the output register
set new_paths $reports/flag.paths.txt
set channel [open $new_paths w]
close $channel
foreach {what endpoint} [list flag [$flag getName]/D "word 0 bit 31" [$word0_bit31 getName]/D] {
  foreach {check corner} {max slow min fast} {
    set path [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay $check -corner $corner] 0]
    set slack [get_property $path slack]
    puts [format "flag: %s, %s at the %s corner: slack %.1f ps from %s" $what \
      [expr {$check eq "max" ? "setup" : "hold"}] $corner $slack [get_property [get_property $path startpoint] full_name]]
    report_checks -to [get_pins $endpoint] -path_delay $check -corner $corner -fields {slew cap fanout} \
      -digits 1 >> $new_paths
  }
}
source flow/clock_report.tcl
write_clock_report $reports/route.clocks.txt
source flow/route_report.tcl
write_route_summary $reports/route.summary.txt $::env(FLOW_OUT)/reports/route.congestion.rpt $violations
puts "flag: done"
