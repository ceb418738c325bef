# Cluster refiner scan shift mode

# Hold scan_en at 1, since every register shifts in this mode
set_case_analysis 1 [get_ports scan_en]

# Set periods and scan port budgets, 40% of the period each. The crossings keep the bound of the
# functional grade, which CORE_PERIOD gives.
set core_functional_period $::env(CORE_PERIOD)
set core_period 10000
set fab_period 10000
set scan_input_budget 4000
set scan_output_budget 4000

source constraints/common.sdc
