# Libraries and constraints of the hand-off views

# Read one corner's libraries, the FF twins in place of the SS files at the fast corner. With
# both corners loaded, the fast model would get the slow clock-to-output.
set corner $::env(VIEWS_CORNER)
if {$corner ni {ss ff}} {
  error "views: VIEWS_CORNER is '$corner', not ss or ff"
}
if {$corner eq "ff"} {
  rename read_liberty read_liberty_slow
  proc read_liberty {path} {
    read_liberty_slow [string map {_SS_ _FF_} $path]
  }
}
source flow/libraries.tcl
set views $::env(FLOW_OUT)/views
set work $::env(FLOW_OUT)/views_work
file mkdir $views $work
puts "views: $corner corner"

# Replace a pattern in a constraint text exactly once
proc replace_once {text pattern replacement what} {
  if {[regsub -all -line $pattern $text $replacement text] != 1} {
    error "views: $what not found exactly once"
  }
  return $text
}

# Read a copy of the functional constraints without the pin drivers. The model would add the clock
# pin's driver to every arc, and the top drives the pins with cells of its own. Without the budget
# helper, the copy leaves at_mean_arrival to the caller.
proc read_view_constraints {name {budget_helper 1}} {
  global work
  set channel [open constraints/common.sdc]
  set common [replace_once [read $channel] {^set_driving_cell .*\n} {} "set_driving_cell in constraints/common.sdc"]
  close $channel
  if {!$budget_helper} {
    set common [replace_once $common {^source /opt/signoff/sdc\.tcl\n} {} "the budget helper in constraints/common.sdc"]
  }
  set channel [open constraints/func.sdc]
  set func [replace_once [read $channel] {constraints/common\.sdc} $work/${name}_common.sdc \
    "constraints/common.sdc in constraints/func.sdc"]
  close $channel
  set channel [open $work/${name}_common.sdc w]
  puts -nonewline $channel $common
  close $channel
  set channel [open $work/${name}_func.sdc w]
  puts -nonewline $channel $func
  close $channel
  read_sdc $work/${name}_func.sdc
  puts "views: functional constraints read without set_driving_cell"
}

# Worst slack in ps of the paths from the input ports and to the output ports of each interface,
# for setup and hold
proc port_slacks {} {
  set inputs [dict create node {node_sof node_valid node_data*} ahb {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
  set outputs [dict create cluster {cluster_first cluster_valid cluster_data*} ahb {hrdata* hreadyout hresp}]
  set slacks {}
  foreach {side ports} [list from $inputs to $outputs] {
    dict for {interface names} $ports {
      foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -$side [get_ports $names] -sort_by_slack]
        if {![llength $paths]} {
          error "views: no $delay path $side the $interface ports"
        }
        dict set slacks "$side $interface $delay" [sta::time_sta_ui [[lindex $paths 0] slack]]
      }
    }
  }
  return $slacks
}

# Worst slack in ps of the paths from register to register. Port paths are judged apart, because the
# hand-off constraints resolve their budgets at one register and may read up to 25 ps lower.
proc internal_slack {delay} {
  set paths [find_timing_paths -path_delay $delay -from [all_registers] -to [all_registers] -sort_by_slack]
  if {![llength $paths]} {
    error "views: no $delay path from register to register"
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
