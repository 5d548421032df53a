# prc_top: what every build and speed grade signs off alike

# Memories
[[macro]]
name = "fakeram7_256x256"
model = ["model/ram/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/ram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/ram/fakeram7_64x256.sv"]

# Crossings. The core reset enters its synchronizer asynchronously in func; in shift, test_mode passes it
# straight to the core from the tester.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion into the two-flop core reset synchronizer u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses u_reset_sync and the tester drives the core reset directly"

# Reset state of each domain, carried to the other by two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["ahb_hresetn"]
to = ["u_ahb_state_sync.stage"]
stages = 2
reason = "u_ahb_state_sync: the AHB reset state into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.plain"]
to = ["u_core_state_sync.stage"]
stages = 2
reason = "u_core_state_sync: the core reset state into hclk"

# Requests, acknowledges and toggles by three-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.config_acknowledge"]
to = ["u_sequencer.u_config_ack_sync.stage"]
stages = 3
reason = "u_sequencer.u_config_ack_sync: configuration acknowledge into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.config_req"]
to = ["u_ahb_slave.u_config_request_sync.stage"]
stages = 3
reason = "u_ahb_slave.u_config_request_sync: configuration request into hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.tap_request"]
to = ["u_tap_access.u_tap_request_sync.stage"]
stages = 3
reason = "u_tap_access.u_tap_request_sync: four-phase tap request into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_access.tap_acknowledge"]
to = ["u_ahb_slave.u_tap_acknowledge_sync.stage"]
stages = 3
reason = "u_ahb_slave.u_tap_acknowledge_sync: four-phase tap acknowledge into hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.status_return"]
to = ["u_status_sender.u_status_return_sync.stage"]
stages = 3
reason = "u_status_sender.u_status_return_sync: status return toggle into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_sender.status_toggle"]
to = ["u_ahb_slave.u_status_toggle_sync.stage"]
stages = 3
reason = "u_ahb_slave.u_status_toggle_sync: status toggle into hclk"

# Data held steady while a synchronized request or toggle is outstanding
[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.config_hold"]
reason = "configuration held by the AHB side until u_ahb_slave.u_config_request_sync's request is acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.hold_write", "u_ahb_slave.hold_address", "u_ahb_slave.hold_wdata"]
reason = "tap request held until u_tap_access.u_tap_request_sync's request is acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_tap_access.hold_rdata"]
reason = "tap read data held until u_ahb_slave.u_tap_acknowledge_sync's acknowledge is taken"

[[crossing]]
scheme = "qualified"
from = ["u_status_sender.snapshot"]
reason = "status snapshot held from each toggle until u_status_sender.u_status_return_sync's return"

# The registers are 32-bit words, so the two low address bits and the burst's sequential flag are not read
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "word registers take no byte address, and a SEQ transfer is served as a NONSEQ one"

# Scan: the RTL declares the scan ports with the top's own outputs tied low; the layout swaps in scan flops
# and stitches chains 16 to 18, so functional mode holds scan_en low and the scan outputs are not compared.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan"
