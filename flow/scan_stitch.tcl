# Scan chain stitching by location

# Chains 0 to 14 take the core_clk flops and chain 15 the fab_clk flops. Each chain is cut from one
# serpentine walk over the placed flops, so that neighbours in a chain are neighbours on the die.
set block [ord::get_db_block]
set core_chains 15

# Find the clock port behind a clock pin, through the clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  error "scan stitch: [[$iterm getInst] getName] has no clock port"
}

# Sort the flops of each domain along rows of 5.4 um, west to east and back
set flops [dict create core_clk {} fab_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr {int($y / [ord::microns_to_dbu 5.4])}]
  set key [expr {$band % 2 ? -$x : $x}]
  dict lappend flops [clock_root [$inst findITerm CLK]] [list $band $key $inst]
}
foreach domain {core_clk fab_clk} {
  dict set flops $domain [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $domain]]] {lindex $entry 2}]
}

# Connect a port to a net, creating the net for a port that has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Remove a net that nothing reads, with its driver and what only that driver read
proc remove_unread {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
    return
  }
  set inputs {}
  foreach term [$net getITerms] {
    set driver [$term getInst]
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unread $input
  }
}

# Stitch one chain from its scan_in port through SI and QN to its scan_out port
proc stitch {index chain} {
  set block [ord::get_db_block]

  # Move the last flop off a synchronizer's first stage, whose value is not to be shifted out
  if {[string match *first_stage* [[lindex $chain end] getName]]} {
    set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
  }
  set previous [port_net scan_in\[$index\]]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # Free the scan output from the constant that held it low
  set out [$block findBTerm scan_out\[$index\]]
  set old [$out getNet]
  if {$old ne "NULL"} {
    $out disconnect
    remove_unread $old
  }
  $out connect $previous
  return [llength $chain]
}

# Cut the core walk into chains of equal length and stitch every chain
set core [dict get $flops core_clk]
set length [expr {int(ceil([llength $core] / double($core_chains)))}]
set lengths {}
for {set index 0} {$index < $core_chains} {incr index} {
  lappend lengths [stitch $index [lrange $core [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]]
}
lappend lengths [stitch $core_chains [dict get $flops fab_clk]]
puts "scan stitch: chain lengths $lengths"
