# prc_top: the spine, the weight banks and the four placements of the hardened partition
include = "signoff/prc_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/prc_top/synth.v"
def = "build/flow/prc_top/final.def"
gds = "build/flow/prc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prc_top.sdc"]

# Memories and the hardened partition
[[macro]]
name = "fakeram7_256x256"
model = ["model/ram/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/ram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/ram/fakeram7_64x256.sv"]

[[macro]]
name = "prc_partition"
lef = "build/flow/prc_partition/prc_partition.lef"
gds = "build/flow/prc_partition/final.gds"
lib = { slow = "build/flow/prc_partition/prc_partition_ss.lib", typical = "build/flow/prc_partition/prc_partition_tt.lib", fast = "build/flow/prc_partition/prc_partition_ff.lib" }

# Crossings: the core reset into its synchronizer, and the synchronizers between hclk and clk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion into the two-flop core reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode passes the reset straight to the core, driven by the tester"

# Scan: the RTL declares the scan ports with the top's own outputs tied low; the layout swaps in scan flops
# and stitches chains 16 to 18, so functional mode holds scan_en low and the scan outputs are not compared.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan"
