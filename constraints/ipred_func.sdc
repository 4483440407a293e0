# ipred in functional mode

source constraints/clocks_func.sdc

# Test pins
# Functional operation never shifts, so every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional operation takes the core reset through its synchronizer.
set_case_analysis 0 [get_ports scan_mode]
set reset_test_mode 0

source constraints/derates.sdc
source constraints/ports.sdc
source constraints/reset.sdc
source constraints/crossings.sdc
