# Pins by side

# Node input on the west edge, low, toward the loader and the south band
set_io_pin_constraint -region left:8-[expr {$die_height * 0.6}] \
  -pin_names [get_ports {node_sof node_valid node_data*}]

# Cluster output on the east edge, above the keep-out, toward the output registers
set_io_pin_constraint -region right:[expr {$keepout_top + 10}]-[expr {$die_height - 4}] \
  -pin_names [get_ports {cluster_first cluster_valid cluster_data*}]

# AHB-Lite, its clock and reset at the middle of the north edge
set_io_pin_constraint -region top:[expr {$die_width * 0.25}]-[expr {$die_width * 0.75}] \
  -pin_names [get_ports {fab_clk fab_rst_n h*}]

# Core clock, reset and scan on the south edge, west of the keep-out
set_io_pin_constraint -region bottom:4-[expr {$keepout_left - 4}] \
  -pin_names [get_ports {core_clk core_rst_n scan_*}]

# Keep the edges of the keep-out free of pins
place_pins -hor_layers M4 -ver_layers M5 \
  -corner_avoidance 4 \
  -exclude bottom:[expr {$keepout_left - 2}]-$die_width \
  -exclude right:0-[expr {$keepout_top + 2}]
