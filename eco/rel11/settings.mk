# Release 1.1 on release 1.0's routed database: REVISION value and spare-cell plan

# REVISION: [15:8] base layers, [7:0] metal
export IPRED_REVISION = 0x0100

# Spare clusters on a square grid, so that every point of the core is within about 30 um of one,
# and one more at the cell centroid of each control unit
export IPRED_SPARE_PITCH = 40
export IPRED_SPARE_UNITS = u_ahb u_intake u_sequencer u_stores
export IPRED_SPARE_MACRO_CLEARANCE = 3

# A new cell takes the nearest free sites within this distance of its point
export IPRED_ECO_REACH = 20
