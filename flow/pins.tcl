# Pins by side

# Put every signal pin where release 1.2 has it, so that the block drops into the place of the
# 1.41 GHz block: node input west between the bands, cluster output east above the keep-out, AHB-Lite
# north in the gap between the bands, core clock, reset and scan south, and no pin along the keep-out
if {[info exists pin_positions]} {
  source $pin_positions
} else {
  # Otherwise place them by side, in the spans that the bands leave free. Node input goes on the west
  # edge below the north bands, next to the loader.
  set_io_pin_constraint -region left:[expr {$middle_bottom + 2}]-[expr {$middle_top - 2}] \
    -pin_names [get_ports {node_sof node_valid node_data*}]

  # Cluster output on the east edge, above the keep-out and below a band that reaches the east side
  set east_top [expr {$north_end > $core_right - $channel ? $middle_top - 2 : $die_height - 4}]
  set_io_pin_constraint -region right:[expr {$keepout_top + 10}]-$east_top \
    -pin_names [get_ports {cluster_first cluster_valid cluster_data*}]

  # AHB-Lite, its clock and reset in the gap between the north bands
  set_io_pin_constraint -region top:[expr {$ahb_left + 1}]-[expr {$ahb_right - 1}] \
    -pin_names [get_ports {fab_clk fab_rst_n h*}]

  # Core clock, reset and scan on the south edge, between the south bands and the keep-out
  set_io_pin_constraint -region bottom:[expr {$south_end + 1}]-[expr {$keepout_left - 4}] \
    -pin_names [get_ports {core_clk core_rst_n scan_*}]

  # Keep the edges of the keep-out free of pins
  place_pins -hor_layers M4 -ver_layers M5 \
    -corner_avoidance 4 \
    -exclude bottom:[expr {$keepout_left - 2}]-$die_width \
    -exclude right:0-[expr {$keepout_top + 2}]
}
