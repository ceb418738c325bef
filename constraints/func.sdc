# Cluster refiner functional mode

# Hold scan_en at 0. The tester changes it only between shift and capture, so it has no functional timing.
set_case_analysis 0 [get_ports scan_en]

# Set periods and scan port budgets, which match the node and cluster ports. CORE_PERIOD gives the
# grade's core_clk period in ps: 709 at 1.41 GHz and 625 at 1.6 GHz.
set core_functional_period $::env(CORE_PERIOD)
set core_period $core_functional_period
set fab_period 2857
set scan_input_budget 280
set scan_output_budget 320

source constraints/common.sdc
