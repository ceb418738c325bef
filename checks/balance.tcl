# Engine stage balance at the slow corner

set place_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/flow/place"}]
set period [expr {double($::env(CORE_PERIOD))}]
set limit [expr {0.15 * $period}]
puts "balance check of $place_dir/cluster_refiner.odb, functional mode, slow corner"

proc finish {passed message} {
  puts "check-balance: [expr {$passed ? {PASS} : {FAIL}}]$message"
  exit [expr {$passed ? 0 : 1}]
}

if {![file exists $place_dir/cluster_refiner.odb]} {
  finish 0 ": missing file $place_dir/cluster_refiner.odb"
}

# Read the design as the flow's timing reports do, with scan_en held at 0
source flow/libraries.tcl
read_db $place_dir/cluster_refiner.odb
read_sdc constraints/func.sdc
set_wire_values
estimate_parasitics -placement

# Endpoint banks of each register stage. Banks that only the memory read stage loads are listed so that
# every bank is known. Pair fields and layer-2 weights that ride along unchanged end no register stage.
# The configuration copies are loaded every cycle from settings that change only while the core is idle,
# so they end or start none.
set stage_banks {
  "layer-1 rows" {g_hidden.u_partial.*}
  "layer-1 sums" {g_sum.u_sum.*}
  "requantize" {g_quantize.* late_weights late_triples}
  "layer-2 rows" {u_output.*}
  "edge write" {write_count last_store even_edge edge_drop edge_count read_select g_edges.u_edges.u_macro}
}
set read_banks {
  g_read.u_digits.* hidden_weights hidden_triples hidden_bias u_weights.u_macro u_nodes_i.u_macro u_nodes_j.u_macro
}
set carried_banks {pair_valid pair_parity pair_i pair_j output_weights}
set configuration_banks {
  shift1_local shift2_local threshold_local hidden_constant coarse_shift fine_shift overflow_mask output_round
  threshold_scaled output_constant accept_all
}

proc bank_in {bank patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $bank]} {
      return 1
    }
  }
  return 0
}

# Sort the engine registers and macros into banks, and find the issue registers
set engines {}
set issue {}
set unknown {}
set ambiguous {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {![regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|fakeram|fakeregfile)} $master]} {
    continue
  }
  if {[regexp {^u_sequencer/issue_(valid|i|j|eta|parity)\M} $name]} {
    lappend issue $cell
    continue
  }
  if {![regexp {^g_engine\[([0-9]+)\]\.u_engine/(.*)$} $name -> engine local]} {
    continue
  }
  regsub -all {\[[0-9]+\]} $local {} bank
  regsub {\$.*$} $bank {} bank
  if {$engine ni $engines} {
    lappend engines $engine
    foreach kind {configuration pipeline memories read carried} {
      set cells($engine,$kind) {}
    }
  }

  # Find every table that holds the bank, which must be exactly one
  set tables {}
  foreach {table patterns} [list configuration $configuration_banks read $read_banks carried $carried_banks] {
    if {[bank_in $bank $patterns]} {
      lappend tables $table
    }
  }
  foreach {stage patterns} $stage_banks {
    if {[bank_in $bank $patterns]} {
      lappend tables $stage
    }
  }
  if {![llength $tables] && $bank ni $unknown} {
    lappend unknown $bank
  }
  if {[llength $tables] > 1 && "$bank ([join $tables { and }])" ni $ambiguous} {
    lappend ambiguous "$bank ([join $tables { and }])"
  }

  # File the cell under each of its tables
  foreach table $tables {
    lappend cells($engine,$table) $cell
  }
  if {"configuration" in $tables} {
    continue
  }
  if {[bank_in $bank {u_weights.u_macro u_nodes_i.u_macro u_nodes_j.u_macro}]} {
    lappend cells($engine,memories) $cell
  } else {
    lappend cells($engine,pipeline) $cell
  }
}
puts "[llength $engines] engines, [llength $issue] issue registers"
if {![llength $engines] || ![llength $issue]} {
  finish 0 ": no engine registers or no issue registers found"
}

# List the cells of each table, engine by engine
set tables [list configuration read carried {*}[dict keys $stage_banks]]
foreach engine [lsort -integer $engines] {
  set counts {}
  foreach table $tables {
    set count [expr {[info exists cells($engine,$table)] ? [llength $cells($engine,$table)] : 0}]
    lappend counts "$table $count"
  }
  puts "engine $engine cells: [join $counts {, }]"
}

# Data inputs of registers and macros, without the scan inputs, whose paths carry no stage logic
proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![regexp {/(SI|SE|CLK|clk)$} [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Worst setup path from a cell set to a pin set, as {slack endpoint startpoint}
proc worst {from to} {
  set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]] [get_full_name [$path startpoint]]]
}

# Measure each stage of each engine
set results {}
set missing {}
puts [format "%-7s %-13s %9s  %s" engine stage "slack ps" "worst path"]
foreach engine [lsort -integer $engines] {
  set stages [list address [list $issue [data_pins $cells($engine,memories)]] \
    read [list $cells($engine,memories) [data_pins $cells($engine,pipeline)]]]
  foreach {stage patterns} $stage_banks {
    if {[info exists cells($engine,$stage)]} {
      lappend stages $stage [list $cells($engine,pipeline) [data_pins $cells($engine,$stage)]]
    }
  }
  foreach {stage ends} $stages {
    set figures [worst {*}$ends]
    if {![llength $figures]} {
      puts [format "%-7s %-13s %9s  %s" $engine $stage "-" "no path from the stage's start registers"]
      if {$stage in {address read "edge write"}} {
        lappend missing "engine $engine $stage"
      }
      continue
    }
    lassign $figures slack endpoint startpoint
    puts [format "%-7s %-13s %9.1f  %s -> %s" $engine $stage $slack $startpoint $endpoint]

    # Report the address path but leave it out of the spread: it starts at the sequencer's issue registers.
    if {$stage ne "address"} {
      lappend results [list $engine $stage $slack]
    }
  }
}

# Judge the spread over every stage of every engine
if {![llength $results]} {
  finish 0 ": no stage has a path"
}
set sorted [lsort -real -index 2 $results]
lassign [lindex $sorted 0] low_engine low_stage low
lassign [lindex $sorted end] high_engine high_stage high
set spread [expr {$high - $low}]
puts [format "worst stage engine %s %s %.1f ps, best stage engine %s %s %.1f ps" \
  $low_engine $low_stage $low $high_engine $high_stage $high]
puts [format "spread %.1f ps over %d stages, limit %.2f ps (15%% of %.0f ps)" $spread [llength $results] $limit $period]
if {[llength $unknown]} {
  finish 0 ": engine banks in no stage: [join $unknown {, }]"
}
if {[llength $ambiguous]} {
  finish 0 ": engine banks in more than one table: [join $ambiguous {, }]"
}
if {[llength $missing]} {
  finish 0 ": no path for [join $missing {, }]"
}
finish [expr {$spread <= $limit}] ""
