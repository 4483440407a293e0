# ipred release 3.0: workload power on the mixed stream of luma, both chroma planes and CfL blocks
include = "signoff/ipred_1200.toml"

[power]
workload = "test=mixed"

[[goal]]
figure = "power_mw"
max = 32.8
