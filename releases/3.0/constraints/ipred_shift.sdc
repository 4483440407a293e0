# ipred in scan shift mode

source releases/3.0/constraints/clocks_shift.sdc

# Test pins
# Shift holds every clock gate open through its test enable.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizer, so resets come straight from rst_n.
set_case_analysis 1 [get_ports scan_mode]
set reset_test_mode 1

source releases/3.0/constraints/derates.sdc
source releases/3.0/constraints/ports.sdc
source releases/3.0/constraints/reset.sdc
