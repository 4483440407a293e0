# ipred release 4.0 (level ipred_compact): the compact part at 941 ps, with release 2.0's south edge and pins in a
# lower outline
include = ["signoff/ipred_compact.limits.toml", "signoff/ipred_common.toml", "signoff/ipred_restart.toml", "signoff/ipred_reset_test.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/ipred_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipred_shift.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/ipred_scan.sdc"]

[files]
synth = "build/synth_rel40/ipred.v"
def = "build/layout/results/asap7/ipred/rel40/6_final.def"
gds = "build/layout/results/asap7/ipred/rel40/6_final.gds"

# A new synthesis and layout in a lower outline. The ports and the order of the pins on each edge stay as in
# release 2.0, which the SoC has integrated; the pins' shapes and the outline follow the new height, and the south
# pins' places are held to 2.0's by the project's own pin check.
[frozen]
start = "build/layout/results/asap7/ipred/rel20/6_final.def"
keep = ["ports", "pin_order"]

# The power plan's goal on sign-off's workload (release 2.0's)
[[goal]]
figure = "power_mw"
max = 33.0
