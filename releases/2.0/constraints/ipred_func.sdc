# ipred in functional mode

source releases/2.0/constraints/clocks_func.sdc

# Test pins
# Functional operation never shifts, so every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional operation takes the core reset through its synchronizer.
set_case_analysis 0 [get_ports scan_mode]
set reset_test_mode 0

source releases/2.0/constraints/derates.sdc
source releases/2.0/constraints/ports.sdc
source releases/2.0/constraints/reset.sdc
source releases/2.0/constraints/crossings.sdc
