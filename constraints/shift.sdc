# Cluster refiner scan shift mode

# Hold scan_en at 1, since every register shifts in this mode
set_case_analysis 1 [get_ports scan_en]

# Set periods
set core_period 10000
set fab_period 10000

source constraints/common.sdc
