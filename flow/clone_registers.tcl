# Register duplication by location

set block [ord::get_db_block]
set fanout_limit 24

# Give each net 20 sinks, so that with the scan input of the next flop in its chain and one inverter for the
# sinks of the other polarity it has at most 22 direct loads before repair buffers it.
set group_sinks 20
set direct_limit 22

# Walk the buffers and inverters below a net, returning its sinks with their polarity and the tree's cells.
# Synthesis drives some wide nets with clock inverters (CKINVDC), which repair may later size into plain ones.
proc fanout_tree {net {parity 0}} {
  set sinks {}
  set cells {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] || ![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {![regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$inst getMaster] getName]]} {
      lappend sinks [list iterm $term $parity]
      continue
    }
    lappend cells $inst
    set next [expr {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]] ? 1 - $parity : $parity}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [fanout_tree [$output getNet] $next] below inside
        lappend sinks {*}$below
        lappend cells {*}$inside
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend sinks [list bterm $bterm $parity]
  }
  return [list $sinks $cells]
}

# Count the direct loads of a net
proc direct_loads {net} {
  set count [llength [$net getBTerms]]
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Trace every chain from scan_in[k] through SI and QN, returning the flops of each chain in order
proc scan_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set index 0} {[$block findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set chain {}
    while 1 {
      if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] scan_out\[$index\]] >= 0} {
        break
      }
      set next {}
      foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] eq "SI"} {
          lappend next [$term getInst]
        }
      }
      if {[llength $next] != 1} {
        error "clone registers: scan chain $index broken after [llength $chain] flops on net [$net getName]"
      }
      lappend chain [lindex $next 0]
      set net [[[lindex $next 0] findITerm QN] getNet]
    }
    lappend chains $chain
  }
  return $chains
}

# Split sinks into groups of nearly equal size, cutting across the wider side each time
proc split_sinks {sinks count} {
  if {$count == 1} {
    return [list $sinks]
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 3}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 4}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 3 : 4}]
  set sorted [lsort -integer -index $axis $sinks]
  set first [expr {$count / 2}]
  set cut [expr {[llength $sinks] * $first / $count}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                 [split_sinks [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Trace the scan chains as stitched
set chains [scan_chains]
set chain_index [dict create]
set chained 0
set index 0
foreach chain $chains {
  foreach flop $chain {
    dict set chain_index $flop $index
  }
  incr chained [llength $chain]
  incr index
}
puts "clone registers: [llength $chains] scan chains hold $chained flops"

# Query the registers of each group by name
set group_patterns [dict create \
  "weight word" {hidden_weights hidden_triples hidden_bias output_weights late_weights late_triples} \
  shifts {shift1_local shift2_local coarse_shift fine_shift overflow_mask hidden_constant {u_core\.shift[12]} \
          {u_slave\.shift[12]}} \
  threshold {threshold_local threshold_scaled output_round output_constant accept_all {u_core\.threshold} \
             {u_slave\.threshold}} \
  "slot control" {{u_core\.slot_length} {u_slave\.slot_length} {u_timer\.\w+}}]
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend registers [list [string map {\\ {}} [$inst getName]] $inst]
  }
}
set members [dict create]
foreach {group patterns} $group_patterns {
  foreach pattern $patterns {
    set expression "(^|\[/.\])${pattern}(\\\[|\\\$|\$)"
    set found 0
    foreach entry $registers {
      lassign $entry name inst
      if {[regexp $expression $name]} {
        dict set members $inst $group
        incr found
      }
    }
    if {!$found} {
      error "clone registers: $group pattern $pattern matches no register"
    }
    puts [format "clone registers: %-12s %-20s %5d registers" $group $pattern $found]
  }
}

# Add every register loaded from the weight memory outputs through logic of any depth
set stack {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        lappend stack [$term getNet]
      }
    }
  }
}
if {![llength $stack]} {
  error "clone registers: no weight memory outputs found"
}
set seen [dict create]
set loaded 0
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]} {
      if {![dict exists $members $inst]} {
        dict set members $inst "weight word"
        incr loaded
      }
    } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stack [$output getNet]
        }
      }
    }
  }
}
puts "clone registers: $loaded more weight word registers loaded from the weight memories"

# Pick the registers over the limit, sinks counted through buffers and inverters with scan inputs
set over {}
dict for {inst group} $members {
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    error "clone registers: [$inst getName] has no QN net"
  }
  set count [llength [lindex [fanout_tree [$output getNet]] 0]]
  if {$count > $fanout_limit} {
    lappend over [list $inst $count]
  }
}
puts "clone registers: [dict size $members] registers in the groups, [llength $over] over $fanout_limit sinks"

# Clone each register over the limit
set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
set clones {}
set report {}
set rebuilt {}
foreach entry [lsort -integer -decreasing -index 1 $over] {
  lassign $entry original count
  set name [$original getName]
  set master [$original getMaster]
  set net [[$original findITerm QN] getNet]

  # Take the scan successor out of the sinks, as it stays on the original
  set link ""
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "SI"} {
      set link $term
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      set link $bterm
    }
  }
  if {[dict exists $chain_index $original] && $link eq ""} {
    error "clone registers: $name is chained but its QN net holds no scan successor"
  }

  # Collect the sinks with their locations and free them from the old tree
  lassign [fanout_tree $net] tree cells
  set sinks {}
  foreach sink $tree {
    lassign $sink kind object parity
    if {$object eq $link} {
      continue
    }
    set box [expr {$kind eq "iterm" ? [[$object getInst] getBBox] : [$object getBBox]}]
    lappend sinks [list $kind $object $parity [expr {([$box xMin] + [$box xMax]) / 2}] \
                                               [expr {([$box yMin] + [$box yMax]) / 2}]]
    $object disconnect
  }
  foreach cell $cells {
    foreach term [$cell getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        set inner [$term getNet]
        $term disconnect
        odb::dbNet_destroy $inner
      }
    }
    odb::dbInst_destroy $cell
  }

  # Group the sinks by location and give the original the group nearest to it
  set groups [split_sinks $sinks [expr {int(ceil([llength $sinks] / double($group_sinks)))}]]
  set box [$original getBBox]
  set home_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set home_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set centres {}
  set nearest 0
  set best inf
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 3}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 4}]] / double([llength $group]))}]
    lappend centres [list $x $y]
    set distance [expr {abs($x - $home_x) + abs($y - $home_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest [expr {[llength $centres] - 1}]
    }
  }

  # Create a clone for every other group, on the original's inputs and at the group's centre
  set clone_number 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    lassign [lindex $centres $index] x y
    if {$index == $nearest} {
      set driver $original
      set target $net
    } else {
      incr clone_number
      set driver [odb::dbInst_create $block $master ${name}_clone$clone_number]
      if {$driver eq "NULL"} {
        error "clone registers: cannot create ${name}_clone$clone_number"
      }
      foreach term [$original getITerms] {
        set pin [[$term getMTerm] getName]
        if {[$term isOutputSignal] || $pin eq "SI" || [$term getNet] eq "NULL"} {
          continue
        }
        [$driver findITerm $pin] connect [$term getNet]
      }
      set target [odb::dbNet_create $block [$net getName]_clone$clone_number]
      [$driver findITerm QN] connect $target
      $driver setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $driver setPlacementStatus PLACED
      lappend clones [list $driver $original $x $y]
    }

    # Connect the group, its sinks of the other polarity through one inverter
    set inverted {}
    foreach sink $group {
      lassign $sink kind object parity
      if {$parity} {
        lappend inverted $object
      } else {
        $object connect $target
      }
    }
    if {[llength $inverted]} {
      set inverter [odb::dbInst_create $block $inverter_master [$driver getName]_inverter]
      set flipped [odb::dbNet_create $block [$target getName]_inverted]
      [$inverter findITerm A] connect $target
      [$inverter findITerm Y] connect $flipped
      $inverter setLocation $x $y
      $inverter setPlacementStatus PLACED
      foreach object $inverted {
        $object connect $flipped
      }
    }
  }
  lappend report [list $name $count [llength $sinks] [llength $cells] $clone_number]
  lappend rebuilt $original
  puts "clone registers: $name $count sinks, $clone_number clones"
}

# Splice each clone into the chain of its original's clock, after the nearest chained flop.
# clock_root is the scan stitching's own procedure, so this step must follow the stitching.
set chain_clock [lmap chain $chains {clock_root [[lindex $chain 0] findITerm CLK]}]
set candidates [dict create]
foreach chain $chains clock $chain_clock {
  foreach flop $chain {
    if {![string match *first_stage* [$flop getName]]} {
      lassign [$flop getLocation] x y
      dict lappend candidates $clock [list $flop $x $y]
    }
  }
}
set spliced 0
foreach entry $clones {
  lassign $entry clone original x y
  if {![dict exists $chain_index $original]} {
    continue
  }
  set best inf
  foreach candidate [dict get $candidates [lindex $chain_clock [dict get $chain_index $original]]] {
    lassign $candidate flop flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set after $flop
    }
  }

  # Move the successor of that flop onto the clone's output
  set net [[$after findITerm QN] getNet]
  set moved 0
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "SI"} {
      $term disconnect
      $term connect [[$clone findITerm QN] getNet]
      incr moved
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      $bterm disconnect
      $bterm connect [[$clone findITerm QN] getNet]
      incr moved
    }
  }
  if {$moved != 1} {
    error "clone registers: [$after getName] has $moved scan successors"
  }
  [$clone findITerm SI] connect $net
  incr spliced
}
puts "clone registers: [llength $clones] clones added, $spliced spliced into scan chains"

# Check the chains again
set lengths [lmap chain [scan_chains] {llength $chain}]
set total [tcl::mathop::+ {*}$lengths]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL" && [regexp {^SDF} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$total != $chained + $spliced || $total != $scan_flops} {
  error "clone registers: chains hold $total flops, expected [expr {$chained + $spliced}] of $scan_flops scan flops"
}
puts "clone registers: chain lengths $lengths"

# Count the sinks of every register in the groups again, clones included
foreach entry $clones {
  lassign $entry clone original
  dict set members $clone [dict get $members $original]
  lappend rebuilt $clone
}
set worst {0 ""}
set failures 0
dict for {inst group} $members {
  set count [llength [lindex [fanout_tree [[$inst findITerm QN] getNet]] 0]]
  if {$count > [lindex $worst 0]} {
    set worst [list $count [$inst getName]]
  }
  if {$count > $fanout_limit} {
    puts "clone registers: $group register [$inst getName] still drives $count sinks"
    incr failures
  }
}
puts "clone registers: most sinks [lindex $worst 0] on [lindex $worst 1], limit $fanout_limit"

# Count the direct loads of the rebuilt nets
set worst {0 ""}
foreach inst $rebuilt {
  set direct [direct_loads [[$inst findITerm QN] getNet]]
  if {$direct > [lindex $worst 0]} {
    set worst [list $direct [$inst getName]]
  }
  if {$direct > $direct_limit} {
    puts "clone registers: [$inst getName] has $direct direct loads"
    incr failures
  }
}
puts "clone registers: most direct loads [lindex $worst 0] on [lindex $worst 1], limit $direct_limit"
if {$failures} {
  error "clone registers: $failures registers over the limit after cloning"
}

# Report the clones by register
puts [format "clone registers: %-60s %6s %6s %10s %6s" register sinks shared "tree cells" clones]
foreach entry $report {
  puts [format "clone registers: %-60s %6d %6d %10d %6d" {*}$entry]
}
