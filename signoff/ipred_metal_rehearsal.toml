# Rehearsal of a metal-only change on a copy of release 1.1, not released: REVISION's metal bit 0 moved
# to the other cell of its tie pair. Run only with --only frozen,equiv,routing,drc,lvs.
include = ["signoff/ipred.limits.toml", "signoff/ipred_common.toml"]
design = "build/rel11_metal/design.json"

# Releases 1.0 to 2.0 share the constraints kept with 2.0.
[[mode]]
name = "func"
sdc = ["releases/1.1/constraints/ipred_func.sdc"]

[[mode]]
name = "shift"
sdc = ["releases/1.1/constraints/ipred_shift.sdc"]

[files]
synth = "build/synth_rel11_metal/ipred.v"
def = "build/layout/results/asap7/ipred/rel11_metal/6_final.def"
gds = "build/layout/results/asap7/ipred/rel11_metal/6_final.gds"

[frozen]
start = "build/layout/results/asap7/ipred/rel11/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
