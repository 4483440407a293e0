# Limay-IPRED: the specification's limits for the flat block ipred in its compact outline (level ipred_compact)
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 2.0
fakeram7_64x256 = 2.0
fakeram7_256x32 = 0.8

# Clocks: functional periods, then the scan shift clock on both ports
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Ports: the abutting reconstruction block, the AHB-Lite fabric, the tester
[[timing.port]]
name = ["desc_*", "pred_*", "wb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["h*"]
modes = ["func", "shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# Throughput and the dependent-block loop, from the bench's FIGURE lines
[[goal]]
figure = "bench_block64_lane_cycles"
max = 4096

[[goal]]
figure = "bench_loop_cycles"
max = 13

# Compact outline: the south edge and its pins as in release 2.0, the height cut by 12% of the die area
[[goal]]
figure = "die_area_um2"
max = 57300
