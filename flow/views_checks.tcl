# Read-back checks of the hand-off views

set views $::env(FLOW_OUT)/views
set work $::env(FLOW_OUT)/views_work
file mkdir $work
set check_failures 0

# Print one result, and count it when it failed
proc judge {passed line} {
  global check_failures
  puts "  [expr {$passed ? "ok  " : "FAIL"}] $line"
  if {!$passed} {
    incr check_failures
  }
}

# End the check with its verdict, and exit with an error when any result failed
proc finish_check {name} {
  global check_failures
  if {$check_failures} {
    puts "views check $name: FAIL ($check_failures)"
    exit 1
  }
  puts "views check $name: PASS"
}

# Name up to ten items that a result found under a label, or nothing when there are none
proc listing {label items} {
  if {![llength $items]} {
    return ""
  }
  set more [expr {[llength $items] > 10 ? " and [expr {[llength $items] - 10}] more" : ""}]
  return ", $label: [lrange $items 0 9]$more"
}

# List the ports of the views netlist as {direction name msb lsb}, with no bits for a scalar
proc netlist_ports {path} {
  set channel [open $path]
  set ports {}
  set header 1
  while {[gets $channel line] >= 0} {
    if {$header} {
      set header [expr {[string first ");" $line] < 0}]
    } elseif {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
      lappend ports [list $direction $name $msb $lsb]
    } elseif {[string trim $line] ne ""} {
      break
    }
  }
  close $channel
  if {![llength $ports]} {
    error "views check: no ports found in $path"
  }
  return $ports
}

# Expand the ports to their bit names
proc port_bits {ports} {
  set bits {}
  foreach port $ports {
    lassign $port direction name msb lsb
    if {$msb eq ""} {
      dict set bits $name $direction
      continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      dict set bits "$name\[$bit\]" $direction
    }
  }
  return $bits
}
