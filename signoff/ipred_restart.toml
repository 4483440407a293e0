# ipred: what releases 2.0, 3.0 and 4.0 share beyond the common file, the restart handshakes of both crossings and the
# scan mode (1.0 and 1.1 were built and signed off without them)

# Configuration handshake, restart after hresetn
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_cfg_cdc.restart_acknowledge*"]
modes = ["func", "scan"]
reason = "answer to the restart, raised with the request seen low, into a two-stage synchronizer on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_cfg_cdc.restart*"]
modes = ["func", "scan"]
reason = "restart, held from the reset until answered, into a two-stage synchronizer on clk"

# Status handshake, restart after the core reset
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_status_cdc.restart_acknowledge*"]
modes = ["func", "scan"]
reason = "answer to the restart, raised with the request seen low, into a two-stage synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_status_cdc.restart*"]
modes = ["func", "scan"]
reason = "restart, held from the reset until answered, into a two-stage synchronizer on hclk"

# Scan mode: the shift mode's tester clock, budgets, drivers and loads, with scan_en and scan_mode free
[[timing.clock]]
name = ["clk", "hclk"]
modes = ["scan"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["desc_*", "pred_*", "wb_*"]
modes = ["scan"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["h*"]
modes = ["scan"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["scan_*"]
modes = ["scan"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["*"]
modes = ["scan"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8
