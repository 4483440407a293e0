# ipred release 1.1: workload power on the mixed stream of luma, both chroma planes and CfL blocks
include = "signoff/ipred.toml"

[power]
workload = "test=mixed"
