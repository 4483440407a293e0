# ipred release 2.0 (level ipred): base-layer respin with a clock gate on each SRAM, at release 1.1's outline and pins
include = ["signoff/ipred.limits.toml", "signoff/ipred_common.toml", "signoff/ipred_restart.toml", "signoff/ipred_reset_test.toml"]
design = "releases/2.0/design.json"

[[mode]]
name = "func"
sdc = ["releases/2.0/constraints/ipred_func.sdc"]

[[mode]]
name = "shift"
sdc = ["releases/2.0/constraints/ipred_shift.sdc"]

[[mode]]
name = "scan"
sdc = ["releases/2.0/constraints/ipred_scan.sdc"]

[files]
synth = "build/synth_rel20/ipred.v"
def = "build/layout/results/asap7/ipred/rel20/6_final.def"
gds = "build/layout/results/asap7/ipred/rel20/6_final.gds"

# A new synthesis and layout, so only the block's outside stays as in release 1.1, which the SoC has integrated
[frozen]
start = "build/layout/results/asap7/ipred/rel11/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# The power plan's goal on sign-off's workload
[[goal]]
figure = "power_mw"
max = 33.0
