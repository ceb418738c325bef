# Cluster refiner functional mode

# Set periods
set core_period 709
set fab_period 2857

source constraints/common.sdc

# Scan enable

# Time scan_en as an input of both domains, with the enable free. Capture and shift paths are then both
# timed here, and the flow repairs hold on the shift paths.
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 140 [get_ports scan_en]
set_input_delay {*}$fab -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$fab -max 140 -add_delay [get_ports scan_en]
