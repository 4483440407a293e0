# ipred in scan test with scan_en and scan_mode free

source releases/2.0/constraints/clocks_shift.sdc

# Test pins
# Neither pin is held here, so every path from scan_en into the scan flops' and clock gates' test enables, and from
# scan_mode into the reset bypass, is timed at the tester clock, as are shift and capture paths alike.

source releases/2.0/constraints/derates.sdc
source releases/2.0/constraints/ports.sdc
source releases/2.0/constraints/crossings.sdc
