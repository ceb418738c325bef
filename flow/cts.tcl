# Cluster refiner clock tree

source flow/corners.tcl
read_db $::env(FLOW_OUT)/place/cluster_refiner.odb
read_sdc constraints/func.sdc

# Free the scan enable, so that repair sees the shift paths too
unset_case_analysis [get_ports scan_en]

# Set wire values and layers
set_wire_values
set_layers
set out $::env(FLOW_OUT)/cts
set reports $::env(FLOW_OUT)/reports
file mkdir $out $reports
set block [ord::get_db_block]

# Give each SRAM its own clock buffer beside its clock pins, so that the tree builder takes the
# macro as a branch of the register tree and balances its latency with the registers. Left as
# plain sinks, the macros would get a tree of their own, clocked well before the registers.
set dbu [ord::microns_to_dbu 1.0]
set core_clock_net [[$block findBTerm core_clk] getNet]
set macro_pins [dict create]
foreach iterm [$core_clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_pins [$inst getName] $iterm
  }
}
dict for {name iterms} $macro_pins {
  set box [[lindex $iterms 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set pins [lmap iterm $iterms {get_pins "$name/[[$iterm getMTerm] getName]"}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
    -buffer_name clock_sram -net_name clock_sram
}
puts "cts: [dict size $macro_pins] SRAMs with a clock buffer of their own"

# Build both trees from LVT buffers, the flops' Vt, to the skew target of the 1.6 GHz grade
set_cts_config -apply_ndr half
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -max_skew 35 \
  -max_slew 70
puts "cts: trees built"

source flow/scan_order.tcl

# Read the constraints again with the tree built, so that the port budgets count from the mean
# clock arrival
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
source flow/units.tcl
set_unit_margin $unit_margin
estimate_parasitics -placement
source flow/clock_report.tcl
write_clock_report $reports/cts_tree.txt

# Hang an SRAM's own clock buffer one level up the tree where that puts its pins further inside the
# register range at both corners. The tree builder balances the buffer's input with the registers,
# so the SRAM pins come one buffer delay after them. One level up, the buffer stands in place of a
# leaf buffer.
proc latency_range {pins corner} {
  set latencies {}
  foreach pin $pins {
    set latency [clock_pin_latency $pin core_clk $corner]
    if {$latency ne ""} {
      lappend latencies $latency
    }
  }
  if {![llength $latencies]} {
    error "cts: no clock latency at [llength $pins] pins at the $corner corner"
  }
  return [list [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}
set register_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {![get_property [get_property $pin instance] is_memory]} {
    lappend register_pins $pin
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
set raised 0
dict for {name iterms} $macro_pins {
  set pins [lmap iterm $iterms {get_pins "$name/[[$iterm getMTerm] getName]"}]
  set margin [range_margin $pins]
  set input [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
  set input [$input findITerm A]
  set leaf_net [$input getNet]
  set leaf_driver [[$leaf_net getFirstOutput] getInst]
  if {![string match BUF* [[$leaf_driver getMaster] getName]]} {
    continue
  }
  $input connect [[$leaf_driver findITerm A] getNet]
  estimate_parasitics -placement
  set raised_margin [range_margin $pins]
  if {$raised_margin > $margin} {
    incr raised
    set margin $raised_margin
  } else {
    $input connect $leaf_net
    estimate_parasitics -placement
  }
  puts [format "cts: %s %.1f ps inside the register range" $name $margin]
}
puts "cts: $raised SRAM clock buffers hung one level up"
write_clock_report $reports/cts_sram.txt

# Repair setup and hold at both corners, then legalize
# Keep each cone's logic as it is. Rebuilt cones gave a register clone its own feedback, so that
# it was no longer a plain copy of its original for the equivalence proof.
repair_timing -setup -setup_margin 5 -skip_pin_swap
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
puts "cts: timing repaired"

# Save the clock tree
write_db $out/cluster_refiner.odb
write_def $out/cluster_refiner.def

# Report the tree and the timing
estimate_parasitics -placement
write_clock_report $reports/cts.clocks.txt
source flow/report_timing.tcl
write_timing_reports $reports/cts
