# ipred: macros, crossings, scan and netlist structure, common to every release and level. Each release's own
# file includes its level's limits and this, and names its modes' constraints.

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

# Configuration handshake, AHB side to core
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_cfg_cdc.request*"]
modes = ["func", "scan"]
reason = "commit request, held until acknowledged, into a two-stage synchronizer on clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_cfg_cdc.held*"]
modes = ["func", "scan"]
reason = "committed configuration, held while the request is up; the core loads it through a clock gate opened by the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_cfg_cdc.acknowledge*"]
modes = ["func", "scan"]
reason = "acknowledge of the commit, into a two-stage synchronizer on hclk"

# Status handshake, core to AHB side
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_status_cdc.request*"]
modes = ["func", "scan"]
reason = "status request, held until acknowledged, into a two-stage synchronizer on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_status_cdc.held*"]
modes = ["func", "scan"]
reason = "status word, held while the request is up; the AHB side loads it through a clock gate opened by the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_status_cdc.acknowledge*"]
modes = ["func", "scan"]
reason = "acknowledge of the status transfer, into a two-stage synchronizer on clk"

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, sampled by its two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "scan"]
reason = "test mode bypasses the reset synchronizer, so the tester drives the core reset from the pin"

# Scan is stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after placement; the RTL leaves scan_in unread and ties scan_out low"

# Structure of the final netlist
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes between clk and hclk flops; transparent on the low phase, used only in shift"

[[allow]]
what = "unread_input"
names = ["desc_data[46]", "desc_data[47]", "desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]",
         "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]",
         "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "descriptor bits 63:46 are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize[0]", "hsize[1]", "hsize[2]", "htrans[0]"]
reason = "the register map has word registers only, so the byte address and size are not decoded, and a sequential transfer is served like a non-sequential one"

[[allow]]
what = "unread_input"
names = ["hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]",
         "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]",
         "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the widest writable register (TILE_WIDTH) has 13 bits; write data above them is ignored"
