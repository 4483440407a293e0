# ipred release 1.1: the REVISION register and the spare clusters, by ECO on release 1.0's routed database
include = ["signoff/ipred.limits.toml", "signoff/ipred_common.toml"]
design = "releases/1.1/design.json"

# Releases 1.0 to 2.0 share the constraints kept with 2.0.
[[mode]]
name = "func"
sdc = ["releases/1.1/constraints/ipred_func.sdc"]

[[mode]]
name = "shift"
sdc = ["releases/1.1/constraints/ipred_shift.sdc"]

[files]
synth = "build/synth_rel11/ipred.v"
def = "build/layout/results/asap7/ipred/rel11/6_final.def"
gds = "build/layout/results/asap7/ipred/rel11/6_final.gds"

# Every cell of 1.0 stays where it was. The ECO adds the REVISION gates and tie pairs and the spare clusters
# in free sites, where fill and decap cells gave way and were placed again around them.
[frozen]
start = "build/layout/results/asap7/ipred/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "the spare flops and clock gates are new clock-pin cells whose clock inputs are tied low, so the clock tree's check counts them as changes; they sit on no clock net"
