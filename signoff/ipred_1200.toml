# ipred release 3.0: the 1.2 GHz speed grade, at release 2.0's outline and pins
include = "signoff/ipred_1200.limits.toml"
design = "design.json"
