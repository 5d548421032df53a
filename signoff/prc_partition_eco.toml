# prc_partition after the kit update: the ECO on the frozen database, timed with the updated extraction rules
include = ["signoff/prc_partition.limits.toml", "signoff/prc_partition.modes.toml", "signoff/prc_partition.common.toml"]

# The frozen database can be judged at the updated RC too, with -D level=build/flow/prc_partition
[vars]
level = "build/eco/prc_partition"

[files]
synth = "build/flow/prc_partition/synth.v"
def = "$level/final.def"
gds = "$level/final.gds"

[[corner]]
name = "SS"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit/rcx_patterns.rules"

[frozen]
start = "build/flow/prc_partition/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "placement"]
