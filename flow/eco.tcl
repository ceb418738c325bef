# Cluster refiner timing ECO

source flow/corners.tcl
read_db $::env(FLOW_OUT)/route/cluster_refiner.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
source flow/units.tcl
set_unit_margin $unit_margin
set_wire_values
set_layers
set out $::env(ECO_OUT)/route
set reports $::env(ECO_OUT)/reports
file mkdir $out $reports
set block [ord::get_db_block]

# Time both corners with the route stage's extracted parasitics
read_spef -corner slow $::env(FLOW_OUT)/route/cluster_refiner.spef
read_spef -corner fast $::env(FLOW_OUT)/route/cluster_refiner.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Size each SRAM's own clock buffer so that the SRAM's clock pins lie furthest inside the register
# range at both corners. The routed tree moves the latencies by up to about 10 ps from those that the
# clock tree stage judged on estimated wires. A new size keeps the buffer's nets and their parasitics.
# No size is taken that slows the pins' clock edge beyond 60 ps at the slow corner, against the
# clocking document's 70 ps.
source flow/clock_report.tcl
proc latency_range {pins corner} {
  set latencies {}
  foreach pin $pins {
    set latency [clock_pin_latency $pin core_clk $corner]
    if {$latency ne ""} {
      lappend latencies $latency
    }
  }
  if {![llength $latencies]} {
    error "eco: no clock latency at [llength $pins] pins at the $corner corner"
  }
  return [list [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}
set register_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {![get_property [get_property $pin instance] is_memory]} {
    lappend register_pins $pin
  }
}
set sram_clocks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      dict lappend sram_clocks [$inst getName] $iterm
    }
  }
}
set register_range [dict create]
foreach corner {slow fast} {
  dict set register_range $corner [latency_range $register_pins $corner]
}
proc range_margin {pins} {
  global register_range
  set margin inf
  foreach corner {slow fast} {
    lassign [latency_range $pins $corner] earliest latest
    lassign [dict get $register_range $corner] low high
    set margin [expr {min($margin, $earliest - $low, $high - $latest)}]
  }
  return $margin
}
proc worst_slew {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
}
set sram_buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set sram_slew_limit 60
set resized 0
dict for {name iterms} $sram_clocks {
  set pins [lmap iterm $iterms {get_pins "$name/[[$iterm getMTerm] getName]"}]
  set clock_net [[lindex $iterms 0] getNet]
  set buffer [[$clock_net getFirstOutput] getInst]
  set start [[$buffer getMaster] getName]
  if {![regexp {^BUF} $start] || [llength [$clock_net getITerms]] != [llength $pins] + 1} {
    continue
  }
  set best $start
  set best_margin [range_margin $pins]
  foreach size $sram_buffer_sizes {
    set master ${size}_ASAP7_75t_L
    if {$master eq $start} {
      continue
    }
    replace_cell [$buffer getName] $master
    set margin [range_margin $pins]
    if {$margin > $best_margin && [worst_slew $pins] <= $sram_slew_limit} {
      set best $master
      set best_margin $margin
    }
  }
  replace_cell [$buffer getName] $best
  if {$best ne $start} {
    incr resized
  }
  puts [format "eco: %s clock buffer %s, %.1f ps inside the register range, slew %.1f ps" $name $best \
    $best_margin [worst_slew $pins]]
}
puts "eco: $resized SRAM clock buffers resized"

# Raise the Vt of logic cells whose paths have slack to spare, SLVT to LVT and then LVT to RVT, to
# cut leakage. The setup repairs reach their slack with fast cells wherever they are free, and many of
# those cells keep far more slack than they need. A swap keeps the footprint and the pins, so no wire
# moves. Each pass swaps the cells with at least its threshold of setup slack, then takes back the
# swaps with the least slack until no path is under the setup margin. The spares and the cells of
# the listed units keep their Vt, since a metal-only change cannot swap a cell later and the listed
# units keep their setup room for such changes.
set keep_vt [dict create]
dict for {name unit} [assign_units] {
  if {$unit in [listed_units]} {
    dict set keep_vt $name 1
  }
}
puts "eco: [dict size $keep_vt] cells of the listed units keep their Vt"
proc worst_output_slack {inst {with_inputs 0}} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && !($with_inputs && [$iterm isInputSignal])} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      if {[$iterm isOutputSignal]} {
        return -1e9
      }
      continue
    }
    set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc raise_vt {from to threshold margin {cells logic}} {
  global keep_vt
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [dict exists $keep_vt [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp "^(.+)_ASAP7_75t_$from\$" $master -> base]} {
      continue
    }
    set flop [regexp {^SDFH} $base]
    if {$cells eq "flops" ? !$flop : [regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|FILLER|DECAP)} $base]} {
      continue
    }
    set twin "${base}_ASAP7_75t_$to"
    if {[$db findMaster $twin] eq "NULL"} {
      continue
    }
    if {[worst_output_slack $inst $flop] < $threshold} {
      continue
    }
    lappend swapped [list [$inst getName] $master $twin]
  }
  foreach swap $swapped {
    lassign $swap name master twin
    replace_cell $name $twin
  }
  set kept [llength $swapped]
  set rounds 0
  while {[sta::worst_slack -max] < $margin && $rounds < 50} {
    incr rounds
    set back {}
    set rest {}
    foreach swap $swapped {
      set slack [worst_output_slack [$block findInst [lindex $swap 0]] 1]
      if {$slack < $margin + 5} {
        lappend back $swap
      } else {
        lappend rest $swap
      }
    }
    if {![llength $back]} {
      break
    }
    foreach swap $back {
      replace_cell [lindex $swap 0] [lindex $swap 1]
    }
    set swapped $rest
  }
  puts [format "eco: %d $cells cells from %s to %s Vt (threshold %s ps), %d taken back, worst setup %.1f ps" \
    [llength $swapped] $from $to $threshold [expr {$kept - [llength $swapped]}] [sta::worst_slack -max]]
}

raise_vt SL L 40 15
raise_vt L R 60 15

# Give the scan flops with slack to spare on both sides the RVT twin, whose clock pin draws less
# internal power; the flops are most of the logic power. Their clock pins stay on the same tree.
raise_vt L R 40 15 flops

# Note every cell with its master and placement, and every net with its pins, before the repair
set start_status [dict create]
set start_master [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_master [$inst getName] [[$inst getMaster] getName]
}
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

# Put a buffer back between each input port and the logic that a repair joined to it directly,
# since the top level drives each port with one buffer load in mind. An output port that no buffer
# drives stops the stage.
remove_fillers
global_route -start_incremental
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set logic_pins {}
  set driver_masters {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      lappend driver_masters [$master getName]
    } elseif {![string match BUF* [$master getName]]} {
      lappend logic_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    foreach master $driver_masters {
      if {![string match BUF* $master]} {
        error "eco: output port [$bterm getName] is driven by $master, not a buffer"
      }
    }
  } elseif {[llength $logic_pins]} {
    set name [$bterm getName]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $logic_pins \
      -buffer_name "eco_port_buffer" -net_name "eco_port_net"
    incr port_buffers
    puts "eco: buffer put between port $name and [llength $logic_pins] logic pins"
  }
}
puts "eco: $port_buffers port buffers put back"

# Repair setup and hold with the extracted parasitics. The margins are those of the route stage,
# whose slack after extraction came within a few ps of the sign-off's: 15 ps of setup covers the
# change from estimated to routed wires of the new cells, and 5 ps of hold the fast corner's spread.
# Keep each cone's logic as it is, so that register clones stay plain copies for the equivalence proof.
repair_timing -setup -setup_margin 15 -skip_pin_swap
repair_timing -hold -hold_margin 5

# Legalize the new and resized cells with every other cell locked
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_status $name]} {
    lappend changed_cells $name
  } elseif {[dict get $start_master $name] ne [[$inst getMaster] getName]} {
    lappend changed_cells $name
    $inst setPlacementStatus PLACED
  } else {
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
check_placement -verbose
puts "eco: [llength $changed_cells] cells added or resized"

# Route again every net whose pins changed, or that joins a new, resized or moved cell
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
foreach name $changed_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [llength $touched] nets routed again"

# Check antennas, and repair those found
set antenna_nets [check_antennas -report_file $reports/eco.antennas.txt]
if {$antenna_nets > 0} {
  repair_antennas
  check_antennas -report_file $reports/eco.antennas.txt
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
source flow/route_report.tcl
write_route_summary $reports/route.summary.txt $::env(FLOW_OUT)/reports/route.congestion.rpt $violations
clear_unit_margin
write_unit_room $reports/eco.units.txt
puts "eco: done"
