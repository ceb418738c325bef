# Units of the flat netlist

# Each unit is named by its registers, as patterns with the patterns of an earlier unit taken out.
# A unit takes the logic in the fan-in of its registers that no earlier unit took, short of the
# cells that a port drives, and then the rest of its module's logic. The label table comes before the merge unit, so that the merge unit
# holds only what lies outside the label loop. Listed units keep the spare reach and setup room
# of metal-only changes.
set unit_table {
  slot_timer      {u_loader/u_timer.*}                                        listed
  loader          {u_loader/*}                                                 {}
  label_table     {u_merge/g_label*}                                           {}
  merge           {u_merge/*}                                                  listed
  sequencer       {u_sequencer/*}                                              listed
  ahb_slave       {u_control/u_slave.*}                                        listed
  control_core    {u_control/*}                                                listed
  builder_data    {u_builder/g_buffer* u_builder/quad_energy* u_builder/quad_count* u_builder/quad_seed*
                   u_builder/part_energy* u_builder/part_count* u_builder/part_seed* u_builder/cluster_data*} {}
  builder_control {u_builder/*}                                                listed
  attributes      {u_attributes/*}                                             {}
  engine_0        {g_engine?0?.u_engine/*}                                     {}
  engine_1        {g_engine?1?.u_engine/*}                                     {}
  engine_2        {g_engine?2?.u_engine/*}                                     {}
  engine_3        {g_engine?3?.u_engine/*}                                     {}
}

# Tell registers, clock gates and macros, where the fan-in of a unit ends
proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
}

# Tell cells that take part in the logic: no tap, filler or macro
proc is_logic_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] ni {CORE_WELLTAP CORE_SPACER BLOCK ENDCAP} && ![$master isBlock]}]
}

# Tell the cells that a port drives, such as the port buffers, which belong to the port's budget
# and to no unit
proc is_port_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
      return 1
    }
  }
  return 0
}

# Find the unit of a register name, or nothing. Names are matched without the escapes of their
# brackets.
proc register_unit {name} {
  global unit_table
  set name [string map {\\ {}} $name]
  foreach {unit patterns listed} $unit_table {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $unit
      }
    }
  }
  return ""
}

# Find the module prefix of an instance name, the part before its first '/'
proc module_of {name} {
  set name [string map {\\ {}} $name]
  set slash [string first / $name]
  return [expr {$slash < 0 ? "" : [string range $name 0 [expr {$slash - 1}]]}]
}

# Give every logic cell its unit, as a dict from instance name to unit. Spares, clock tree and port
# buffers and cells outside every module stay out of it.
proc assign_units {} {
  global unit_table
  set block [ord::get_db_block]
  set assigned [dict create]

  # Registers by name, and the module of each unit
  set seeds [dict create]
  set unit_module [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || ![is_logic_cell $inst] || ![is_sequential $inst]} {
      continue
    }
    set unit [register_unit $name]
    if {$unit ne ""} {
      dict set assigned $name $unit
      dict lappend seeds $unit $inst
      dict set unit_module $unit [module_of $name]
    }
  }

  # Walk the fan-in of each unit's registers in table order, through logic cells of the same
  # module or of none, up to registers, macros and ports. Scan and clock pins lead nowhere.
  foreach {unit patterns listed} $unit_table {
    if {![dict exists $seeds $unit]} {
      continue
    }
    set module [dict get $unit_module $unit]
    set queue [dict get $seeds $unit]
    while {[llength $queue]} {
      set next {}
      foreach inst $queue {
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SI SE}} {
            continue
          }
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
          }
          foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
              continue
            }
            set cell [$driver getInst]
            set name [$cell getName]
            if {[dict exists $assigned $name] || [string match spare_* $name] || ![is_logic_cell $cell] ||
                [is_sequential $cell] || [module_of $name] ni [list $module ""] || [is_port_cell $cell]} {
              continue
            }
            dict set assigned $name $unit
            lappend next $cell
          }
        }
      }
      set queue $next
    }
  }

  # Give the rest of a module's logic to the module's last unit in the table
  set module_unit [dict create]
  foreach {unit patterns listed} $unit_table {
    if {[dict exists $unit_module $unit]} {
      dict set module_unit [dict get $unit_module $unit] $unit
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set module [module_of $name]
    if {$module eq "" || [dict exists $assigned $name] || ![dict exists $module_unit $module] ||
        [string match spare_* $name] || ![is_logic_cell $inst] || [is_port_cell $inst]} {
      continue
    }
    dict set assigned $name [dict get $module_unit $module]
  }
  return $assigned
}

# List the units that keep the reach and setup room of metal-only changes
proc listed_units {} {
  global unit_table
  set units {}
  foreach {unit patterns listed} $unit_table {
    if {$listed eq "listed"} {
      lappend units $unit
    }
  }
  return $units
}

# List the clock pins of each listed unit's registers, as a dict from unit to pins
proc listed_clock_pins {} {
  set listed [listed_units]
  set pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || ![is_logic_cell $inst] || ![is_sequential $inst]} {
      continue
    }
    set unit [register_unit $name]
    if {$unit in $listed && [$inst findITerm CLK] ne "NULL"} {
      dict lappend pins $unit [get_pins -of_objects [get_cells $name] -filter "name == CLK"]
    }
  }
  return $pins
}

# Ask repair for more setup slack at the listed units' registers, by a larger setup uncertainty on
# their clock pins for this session only. Sign-off reads the constraints without it.
# The extra 45 ps on the flow's margins of 5 and 15 ps leave at least 50 ps after routing.
set setup_uncertainty 21
set unit_margin 45
proc set_unit_margin {extra} {
  global setup_uncertainty
  set count 0
  dict for {unit pins} [listed_clock_pins] {
    set_clock_uncertainty -setup [expr {$setup_uncertainty + $extra}] $pins
    incr count [llength $pins]
  }
  puts "units: setup uncertainty of $count listed register clock pins raised by $extra ps"
}

# Take the extra uncertainty back, for reports that judge the constraints alone
proc clear_unit_margin {} {
  dict for {unit pins} [listed_clock_pins] {
    unset_clock_uncertainty -setup $pins
  }
}

# Write the worst setup slack of the paths that end at each unit's registers
proc write_unit_room {path} {
  set listed [listed_units]
  set room [open $path w]
  puts $room [format "%-16s %-7s %9s %12s" unit listed registers "setup (ps)"]
  set unit_pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || ![is_logic_cell $inst] || ![is_sequential $inst] ||
        [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set unit [register_unit $name]
    if {$unit ne ""} {
      dict lappend unit_pins $unit [get_cells $name]
    }
  }
  global unit_table
  foreach {unit patterns kind} $unit_table {
    if {![dict exists $unit_pins $unit]} {
      continue
    }
    set cells [dict get $unit_pins $unit]
    set paths [find_timing_paths -path_delay max -to [get_pins -of_objects $cells -filter "direction == input"] \
      -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
    puts $room [format "%-16s %-7s %9d %12s" $unit [expr {$unit in $listed ? "yes" : ""}] [llength $cells] $slack]
  }
  close $room
  puts "units: [file tail $path]"
  puts [read [set channel [open $path]]]
  close $channel
}
