# ipred: the restart handshakes of both crossings, in releases 2.0, 3.0 and 4.0 (1.0 and 1.1 were built without them)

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
