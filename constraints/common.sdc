# Cluster refiner clocks and interfaces

# Times in ps and loads in fF. The mode file sets the periods, the functional core period and the scan
# port budgets first.

# Create clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Set pin drivers and loads
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros, whose only timing view is typical
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Load the port budget helper
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fab [at_mean_arrival fab_clk]

# Node input, west
set node_inputs [get_ports {node_sof node_valid node_data*}]
set_input_delay {*}$core -min 0 $node_inputs
set_input_delay {*}$core -max 280 $node_inputs

# Cluster output, east
set cluster_outputs [get_ports {cluster_first cluster_valid cluster_data*}]
set_output_delay {*}$core -min 0 $cluster_outputs
set_output_delay {*}$core -max 320 $cluster_outputs

# AHB-Lite slave, north
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$fab -min 0 $ahb_inputs
set_input_delay {*}$fab -max 1400 $ahb_inputs
set_output_delay {*}$fab -min 0 $ahb_outputs
set_output_delay {*}$fab -max 1400 $ahb_outputs

# Scan data, chains 0 to 14 on core_clk and chain 15 on fab_clk, budgets from the mode file
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -min 0 $core_scan_inputs
set_input_delay {*}$core -max $scan_input_budget $core_scan_inputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_output_delay {*}$core -max $scan_output_budget $core_scan_outputs
set_input_delay {*}$fab -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$fab -max $scan_input_budget [get_ports {scan_in[15]}]
set_output_delay {*}$fab -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$fab -max $scan_output_budget [get_ports {scan_out[15]}]

# Resets, asynchronous at the pins

# Bound each reset pin to its two-flop synchronizer by the functional period of its domain. The input
# delays only give the pins a clock. Hold is not checked, because the pins are asynchronous.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$fab 0 [get_ports fab_rst_n]
set_max_delay $core_functional_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 2857 -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# Clock-domain crossings

# Bound fab to core paths (RUN, request, held weight and configuration data) by one core period, so that
# held data settles before the request has passed its synchronizer. The clocks are asynchronous, so hold
# is not checked.
set_max_delay $core_functional_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Bound core to fab paths (status, acknowledge, read-back and counter snapshots) by one core period as
# well, far inside the two fab cycles of the acknowledge synchronizer. The clocks are asynchronous, so
# hold is not checked.
set_max_delay $core_functional_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
