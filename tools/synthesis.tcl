# Cluster refiner synthesis for gatesyn

# Run from the project root as: gatesyn tools/synthesis.tcl OUT_DIR THREADS [NUM_ENGINES]
# Without NUM_ENGINES the RTL's own default engine count is built.
lassign $argv out_dir threads engines
set engine_define {}
if {$engines ne ""} {
  set engine_define [list -define CLUSTER_REFINER_ENGINES=$engines]
} else {
  set engines "the default count of"
}
file mkdir $out_dir
set_thread_count $threads
puts "synthesis: cluster_refiner with $engines engines on $threads threads into $out_dir"

# Read the slow corner, every Vt of logic, flops on LVT only
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT RVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# The RVT sequential library is read for the clock gate that the RTL instantiates.
lappend libs $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
lappend libs $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Read the macros last, since the first library sets the time unit (ps)
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram7_256x32} {
  lappend libs $lib_dir/$macro.lib
}

# Bar cells: thin sizes, scan and gating cells (placed later or by hand), latches, other edges,
# asynchronous flops, DFFHQx4 (no scan twin) and flops of other Vts
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DHL* DLL* DFFL* DFFASR* DFFHQx4*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
}
read_liberty -dont_use $dont_use {*}$libs

# Read the technology and cells for the wire estimate
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram7_256x32} {
  read_lef $lef_dir/$macro.lef
}

# Tie constants with LVT cells
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep registers as written, never as their complement, for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units as modules so that cells count by unit
set_keep_hierarchy {control_unit node_loader attribute_store pair_sequencer edge_engine merge_unit cluster_builder}

# Read the RTL, package first
set sources [list rtl/refiner_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ni $sources} {
    lappend sources $file
  }
}
read_rtl -top cluster_refiner {*}$engine_define -ignore_assertions {*}$sources
link_design

# Keep the clock gates, scan enable pin included
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synthesis: [llength $gates] clock gates kept"
set_dont_touch $gates

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Synthesize, keeping the inner stages that guide the equivalence proof, and report
synthesize -effort medium -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt

# Write the netlist
write_netlist $out_dir/cluster_refiner.v
puts "synthesis: wrote $out_dir/cluster_refiner.v"
