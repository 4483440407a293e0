# ipred in scan shift mode

source constraints/clocks_shift.sdc

# Test pins
# Shift holds every clock gate open through its test enable.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizer, so resets come straight from rst_n.
set_case_analysis 1 [get_ports scan_mode]
set reset_test_mode 1

source constraints/derates.sdc
source constraints/ports.sdc
source constraints/reset.sdc
