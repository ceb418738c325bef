# Cluster refiner functional mode

# Hold scan_en at 0. The tester changes it only between shift and capture, so it has no functional timing.
set_case_analysis 0 [get_ports scan_en]

# Set periods and scan port budgets, which match the node and cluster ports
set core_period 709
set fab_period 2857
set scan_input_budget 280
set scan_output_budget 320

source constraints/common.sdc
