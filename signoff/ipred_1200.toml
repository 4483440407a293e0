# ipred release 3.0 (level ipred_1200): the 1.2 GHz speed grade, at release 2.0's outline and pins
include = ["signoff/ipred_1200.limits.toml", "signoff/ipred_common.toml", "signoff/ipred_restart.toml", "signoff/ipred_reset_test.toml"]
design = "releases/3.0/design.json"

[[mode]]
name = "func"
sdc = ["releases/3.0/constraints/ipred_func.sdc"]

[[mode]]
name = "shift"
sdc = ["releases/3.0/constraints/ipred_shift.sdc"]

[[mode]]
name = "scan"
sdc = ["releases/3.0/constraints/ipred_scan.sdc"]

[files]
synth = "build/synth_rel30/ipred.v"
def = "build/layout/results/asap7/ipred/rel30/6_final.def"
gds = "build/layout/results/asap7/ipred/rel30/6_final.gds"

# A new synthesis and layout, so only the block's outside stays as in release 2.0, which the SoC has integrated
[frozen]
start = "build/layout/results/asap7/ipred/rel20/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Workload power at the faster clock
[[goal]]
figure = "power_mw"
max = 36.7
