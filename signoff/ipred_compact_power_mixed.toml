# ipred release 4.0: workload power on the mixed stream of luma, both chroma planes and CfL blocks
include = "signoff/ipred_compact.toml"

[power]
workload = "test=mixed"

[[goal]]
figure = "power_mw"
max = 30.0
