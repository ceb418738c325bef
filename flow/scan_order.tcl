# Scan chain order by clock net

# The chains stitched after global placement follow the die row by row, so that about every second
# link joins flops under different leaf buffers or clock gates, and hold repair then delays those
# links by the skew between the leaves. With the tree built, each chain is stitched again so that it
# takes every flop of one clock net before it moves to the next net. The nets follow one another
# along bands of the die, west to east and back, and each net's flops are walked from the flop
# nearest to the last one. The cut into 16 chains stays as before.
set block [ord::get_db_block]
set core_chains 15
set band_height [ord::microns_to_dbu 14.0]

# Tell buffers and inverters
proc is_repeater {inst} {
  return [regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$inst getMaster] getName]]
}

# Find the driving pin of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Count the pins and ports that a net drives
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Find the clock port above a clock net, through the tree's buffers and the clock gates
proc clock_root {net} {
  set steps 0
  while {$net ne "NULL" && [incr steps] < 100} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan order: clock net [$net getName] reaches no clock port"
}

# Find a chain's first scan input and its last link into scan_out, through the port buffers
proc chain_ends {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set head "NULL"
  for {set steps 0} {$head eq "NULL" && $steps < 20} {incr steps} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        set head $net
      } elseif {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$head eq "NULL"} {
      set net $next
    }
  }
  if {$head eq "NULL"} {
    error "scan order: scan_in\[$index\] reaches no scan input"
  }

  # Walk back from the output port through the repeaters that serve it alone. The walk stops at
  # the first net with other loads, since repair may have put a buffer on the last flop's output
  # that also drives functional pins, and that buffer must stay on its flop.
  set tail [$block findBTerm scan_out\[$index\]]
  set net [$tail getNet]
  for {set steps 0} {$steps < 20} {incr steps} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]] || [load_count $net] != 1} {
      break
    }
    set tail [[$driver getInst] findITerm A]
    set net [$tail getNet]
  }
  return [list $head $tail]
}

# Remove a repeater whose output nothing reads any longer, and the repeaters before it that only it read
proc remove_unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      return 0
    }
  }
  if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
    return 0
  }
  set input [[[$driver getInst] findITerm A] getNet]
  odb::dbInst_destroy [$driver getInst]
  odb::dbNet_destroy $net
  return [expr {1 + [remove_unread $input]}]
}

# Group the scan flops of each clock by the net on their clock pins
set nets [dict create core_clk {} fab_clk {}]
set members [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $members $clock_net]} {
    dict lappend nets [clock_root $clock_net] $clock_net
  }
  dict lappend members $clock_net $inst
}

# Order the nets of each clock by their flops' mean location, along bands west to east and back
proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Walk a net's flops, each time to the nearest flop not yet taken
proc walk {insts x y} {
  set order {}
  while {[llength $insts]} {
    set best 0
    set best_distance inf
    set index 0
    foreach inst $insts {
      lassign [$inst getLocation] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $insts $best]
    set insts [lreplace $insts $best $best]
    lappend order $inst
    lassign [$inst getLocation] x y
  }
  return $order
}

set flops [dict create]
foreach domain {core_clk fab_clk} {
  set entries {}
  foreach net [dict get $nets $domain] {
    lassign [centre [dict get $members $net]] x y
    set band [expr {int($y / $band_height)}]
    lappend entries [list $band [expr {$band % 2 ? -$x : $x}] $net]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $entries]] {lindex $entry 2}]
  set x 0
  set y 0
  set chain {}
  foreach net $ordered {
    set walked [walk [dict get $members $net] $x $y]
    lappend chain {*}$walked
    lassign [[lindex $walked end] getLocation] x y
  }
  dict set flops $domain $chain
  puts "scan order: $domain [llength $chain] flops on [llength $ordered] clock nets"
}

# Note the ends of every chain before any link is undone
set chain_count [expr {$core_chains + 1}]
set ends {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend ends [chain_ends $index]
}

# Free every scan input
set old_nets {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_input [$inst findITerm SI]
    lappend old_nets [$scan_input getNet]
    $scan_input disconnect
  }
}
foreach entry $ends {
  set tail [lindex $entry 1]
  lappend old_nets [$tail getNet]
  $tail disconnect
}

# Stitch one chain from its head net through SI and QN to the pin before its scan output
proc stitch {chain head tail} {
  # Move the last flop off a synchronizer's first stage, whose value is not to be shifted out
  if {[string match *first_stage* [[lindex $chain end] getName]]} {
    set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
  }
  set previous $head
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail connect $previous
  return [llength $chain]
}

# Cut the core order into chains of equal length and stitch every chain
set core [dict get $flops core_clk]
set length [expr {int(ceil([llength $core] / double($core_chains)))}]
set lengths {}
for {set index 0} {$index < $core_chains} {incr index} {
  lassign [lindex $ends $index] head tail
  lappend lengths [stitch [lrange $core [expr {$index * $length}] [expr {($index + 1) * $length - 1}]] $head $tail]
}
lassign [lindex $ends $core_chains] head tail
lappend lengths [stitch [dict get $flops fab_clk] $head $tail]
puts "scan order: chain lengths $lengths"

# Remove the repeaters that served only the old links
set removed 0
foreach net [lsort -unique $old_nets] {
  incr removed [remove_unread $net]
}
puts "scan order: $removed repeaters of the old links removed"
