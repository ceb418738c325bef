# Cluster refiner libraries and layer settings

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set macro_masters {fakeram7_64x256 fakeregfile_128x64 fakeram7_256x32}
set_thread_count $::env(FLOW_THREADS)

# Read the slow corner, logic in three Vts and flops on LVT
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

# Read the physical views, unless a saved stage brings them
proc read_physical_views {} {
  global lef_dir macro_masters
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
  }
}

# Set the wire estimate
proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl

  # Estimate clock wires on M5, whose resistance is far below the kit's default for clocks
  set_wire_rc -clock -layer M5
}

# Bar cells that repair must not use
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFFL* DFFASR* DFFHQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# Set the routing layers, M8 and M9 carry the supply only
proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
