# Fan-in cones of the changed registers

# Read the netlist of the patched RTL and write, for each changed register, the gates between its
# D pin and the registers, macros and ports that feed it. The ECO script copies these gates into
# the routed database, where register names match and gate and net names do not.
source flow/libraries.tcl
read_physical_views
read_verilog $::env(ECO_SYNTH)
link_design cluster_refiner
set block [ord::get_db_block]
source eco/registers.tcl

# End a cone at sequential cells and macros
proc is_boundary {master} {
  foreach pattern {DFF* SDF* ICG* DHL* DLL* fakeram* fakeregfile*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Name what drives a net: a port, a register pin, or a gate of the cone
proc source_of {net} {
  global cone_cells pending
  foreach bterm [$net getBTerms] {
    return [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_boundary $master]} {
      return [list register [$inst getName] [[$iterm getMTerm] getName]]
    }
    if {![dict exists $cone_cells [$inst getName]]} {
      dict set cone_cells [$inst getName] {}
      lappend pending $inst
    }
    return [list gate [$net getName]]
  }
  error "cone: net [$net getName] has no driver"
}

# Walk back from each changed register's D pin
set cone_cells [dict create]
set pending {}
set targets {}
foreach register $changed_registers {
  set matches {}
  foreach inst [$block getInsts] {
    if {[string first "$register\$" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "cone: register $register matches [llength $matches] cells"
  }
  set found [lindex $matches 0]
  set d_net [[$found findITerm D] getNet]
  lappend targets [list [$found getName] [[$found getMaster] getName] [source_of $d_net]]
}
while {[llength $pending]} {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend pins [list [$mterm getName] output [$net getName]]
    } else {
      lappend pins [list [$mterm getName] input [source_of $net]]
    }
  }
  dict set cone_cells [$inst getName] [list [[$inst getMaster] getName] $pins]
}

# Write the cones
set out [open $::env(ECO_CONE) w]
puts $out "# Cones of the changed registers, written by eco/cone.tcl from $::env(ECO_SYNTH)"
puts $out [list set eco_targets $targets]
puts $out [list set eco_gates $cone_cells]
close $out
puts "cone: [llength $targets] registers, [dict size $cone_cells] gates"
foreach target $targets {
  puts "cone: [lindex $target 0] ([lindex $target 1]) from [lindex $target 2]"
}
