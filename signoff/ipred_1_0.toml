# ipred release 1.0 as built: the frozen RTL and its layout
include = "signoff/ipred_common.toml"
design = "design.json"

[files]
synth = "build/synth/ipred.v"
def = "build/layout/results/asap7/ipred/base/6_final.def"
gds = "build/layout/results/asap7/ipred/base/6_final.gds"
