# Functional ECO on the routed layout

source flow/corners.tcl
read_db $::env(FLOW_OUT)/route/cluster_refiner.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_wire_values
set_layers
set out $::env(ECO_OUT)/route
set reports $::env(ECO_OUT)/reports
file mkdir $out $reports
source $::env(ECO_CONE)
set block [ord::get_db_block]
set db [ord::get_db]

# Find a cell by the name that the netlist gives, with or without escapes
proc find_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  return $inst
}

# Return the net on a cell pin, creating one when the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "eco_net_[clean [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Make a netlist name usable in a new cell or net name
proc clean {name} {
  return [string map {\\ {} / _ . _ [ _ ] _ $ _} $name]
}

# Note the placement status and the repair barrier of every cell and net before the change
set start_status [dict create]
set start_untouchable [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst isDoNotTouch]} {
    dict set start_untouchable [$inst getName] 1
  }
}

# Take the fillers out and open the incremental global route
remove_fillers
global_route -start_incremental

# Add the registers that the routed layout lacks, as scan flops clocked and enabled like the
# first changed register that it has
set reference "NULL"
foreach target $eco_targets {
  set inst [find_cell [lindex $target 0]]
  if {$inst ne "NULL"} {
    set reference $inst
    break
  }
}
if {$reference eq "NULL"} {
  error "eco: the routed layout has none of the changed registers"
}
set new_flops {}
set new_insts {}
foreach target $eco_targets {
  lassign $target name master
  if {[find_cell $name] ne "NULL"} {
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} $master -> size vt]} {
    error "eco: no scan twin for $name ($master)"
  }
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  [$flop findITerm CLK] connect [[$reference findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$reference findITerm SE] getNet]
  lappend new_flops $flop
  lappend new_insts $flop
}
puts "eco: [llength $new_flops] registers added on [[[$reference findITerm CLK] getNet] getName]"

# Copy the gates of the cones, each net named after the netlist's
set gate_nets [dict create]
dict for {name entry} $eco_gates {
  lassign $entry master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] "eco_[clean $name]"]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  lappend new_insts $inst
  foreach pin $pins {
    lassign $pin pin_name direction source
    if {$direction eq "output"} {
      set net [odb::dbNet_create $block "eco_net_[clean $source]"]
      dict set gate_nets $source $net
      [$inst findITerm $pin_name] connect $net
    }
  }
}

# Return the net of a cone input: a port, a register pin or a copied gate
proc source_net {source} {
  global gate_nets
  set block [ord::get_db_block]
  switch [lindex $source 0] {
    port {
      return [[$block findBTerm [lindex $source 1]] getNet]
    }
    register {
      set inst [find_cell [lindex $source 1]]
      if {$inst eq "NULL"} {
        error "eco: cone input [lindex $source 1] is not in the layout"
      }
      return [pin_net $inst [lindex $source 2]]
    }
    gate {
      return [dict get $gate_nets [lindex $source 1]]
    }
  }
  error "eco: unknown cone input $source"
}

# Connect the gates' inputs
set touched_nets [dict values $gate_nets]
dict for {name entry} $eco_gates {
  lassign $entry master pins
  set inst [$block findInst "eco_[clean $name]"]
  foreach pin $pins {
    lassign $pin pin_name direction source
    if {$direction eq "input"} {
      set net [source_net $source]
      [$inst findITerm $pin_name] connect $net
      lappend touched_nets $net
    }
  }
}

# Move each changed register's D pin onto its new cone
set old_nets {}
foreach target $eco_targets {
  lassign $target name master source
  set inst [find_cell $name]
  set d_pin [$inst findITerm D]
  set old [$d_pin getNet]
  if {$old ne "NULL"} {
    $d_pin disconnect
    lappend old_nets $old
  }
  $d_pin connect [source_net $source]
}

# Sweep the gates that nothing reads any more, and their own cones in turn
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    return 0
  }
  foreach pattern {DFF* SDF* ICG* DHL* DLL* TAP* FILLER* DECAP*} {
    if {[string match $pattern [$master getName]]} {
      return 0
    }
  }
  return 1
}

set removed {}
set destroyed [dict create]
set queue [lsort -unique $old_nets]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $destroyed $net] || [llength [$net getBTerms]]} {
    continue
  }
  set driver "NULL"
  set readers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr readers
    }
  }
  if {$readers > 0} {
    continue
  }
  if {$driver ne "NULL"} {
    if {![is_logic $driver]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] eq "SIGNAL"} {
        lappend queue $input
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  dict set destroyed $net 1
  odb::dbNet_destroy $net
}
set removed [lsort -unique $removed]
puts "eco: [llength $removed] gates swept: [join $removed { }]"

# Put each new flop on the scan chain ahead of the first changed register, so that one link is
# cut. The chain inverts at every flop, which the chain checks read from the layout.
set scan_in [$reference findITerm SI]
set link [$scan_in getNet]
$scan_in disconnect
foreach flop $new_flops {
  [$flop findITerm SI] connect $link
  set link [pin_net $flop QN]
  lappend touched_nets $link
}
$scan_in connect $link
puts "eco: scan link into [$reference getName] cut for [llength $new_flops] flops"

# Place each new cell at the mean of the placed pins that it joins, three times over so that
# gates between new cells settle between their neighbours
set reference_location [$reference getLocation]
foreach inst $new_insts {
  $inst setLocation {*}$reference_location
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 3} {incr round} {
  foreach inst $new_insts {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        lassign [$neighbour getLocation] nx ny
        incr x $nx
        incr y $ny
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    }
  }
}

# Legalize the new cells with every cell of the routed layout locked
proc legalize {} {
  global start_status
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
      $inst setPlacementStatus [dict get $start_status $name]
    }
  }
}
legalize

# Route the changed nets again
proc drop_wires {nets} {
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set touched_nets [lsort -unique $touched_nets]
drop_wires $touched_nets
global_route -end_incremental
puts "eco: [llength $touched_nets] nets routed again on global routes"

# Repair setup and hold on the changed nets alone, with the margins of the route stage: every
# other net and every cell of the routed layout is closed to repair
set open_nets [dict create]
foreach net $touched_nets {
  dict set open_nets [$net getName] 1
}
foreach net [$block getNets] {
  if {![dict exists $open_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_timing -setup -setup_margin 15 -skip_pin_swap
repair_timing -hold -hold_margin 5
legalize
global_route -end_incremental
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Open the layout's cells and nets again as they were
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch [dict exists $start_untouchable [$inst getName]]
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added, [llength $removed] removed"
check_placement -verbose

# Check antennas, and repair those found
set antenna_nets [check_antennas -report_file $reports/eco.antennas.txt]
if {$antenna_nets > 0} {
  repair_antennas
  check_antennas -report_file $reports/eco.antennas.txt
}

# Route in detail as the route stage does
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.2
set_global_routing_layer_adjustment M7 0.2
set violations $reports/route.drc.rpt
detailed_route -output_drc $violations -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts "eco: detailed route done"

# Fill the rows again and join every supply pin
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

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
source flow/clock_report.tcl
write_clock_report $reports/route.clocks.txt
source flow/report_timing.tcl
write_timing_reports $reports/eco_units
puts "eco: done"
