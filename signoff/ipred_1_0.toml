# ipred release 1.0 as built: the RTL frozen at e0e43cc, rebuilt from the mainline by releases/1.0, and its layout
include = ["signoff/ipred.limits.toml", "signoff/ipred_common.toml"]
design = "build/rel10/design.json"

# Releases 1.0 to 2.0 share the constraints kept with 2.0.
[[mode]]
name = "func"
sdc = ["releases/1.1/constraints/ipred_func.sdc"]

[[mode]]
name = "shift"
sdc = ["releases/1.1/constraints/ipred_shift.sdc"]

[files]
synth = "build/synth/ipred.v"
def = "build/layout/results/asap7/ipred/base/6_final.def"
gds = "build/layout/results/asap7/ipred/base/6_final.gds"
