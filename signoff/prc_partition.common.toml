# prc_partition: what every build and speed grade signs off alike

# Port budgets: every port meets a top-level register in the channel beside the partition, so each side
# starts with half the period. The scan ports go on to the tester, which allows 30% of the shift period.
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Memories: the kit's views, with our own models in place of the shipped ones
[[macro]]
name = "fakeram_256x128"
model = ["model/ram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/ram/fakeram7_64x256.sv"]

# The weight banks are not in the partition, but its bench runs the whole top around dut.u_partition0
[[macro]]
name = "fakeram7_256x256"
model = ["model/ram/fakeram7_256x256.sv"]

# test_mode belongs to the test interface of every partition, but the partition takes its reset already
# synchronized from the top and has no bypass for it to select
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset comes synchronized from the top, so test_mode selects nothing here"

# Scan: the RTL declares the scan ports with the outputs tied low; the layout swaps in scan flops and
# stitches the chains, so functional mode holds scan_en low and the scan outputs are not compared.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan"
