# prc_top after the kit update: the ECO on the frozen database with the partition's ECO views, timed with
# the updated extraction rules
include = ["signoff/prc_top.limits.toml", "signoff/prc_top.bumps.toml", "signoff/prc_top.modes.toml", "signoff/prc_top.common.toml"]

# The frozen database can be judged at the updated RC too, with -D level=build/flow/prc_top and
# -D partition=build/flow/prc_partition
[vars]
level = "build/eco/prc_top"
partition = "build/eco/prc_partition"

[files]
synth = "build/flow/prc_top/synth.v"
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

# The hardened partition by the views of its ECO
[[macro]]
name = "prc_partition"
lef = "$partition/prc_partition.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/prc_partition_ss.lib", typical = "$partition/prc_partition_tt.lib", fast = "$partition/prc_partition_ff.lib" }

[frozen]
start = "build/flow/prc_top/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "placement"]
except = ["_15966_", "hold17948", "hold17951", "hold18740", "hold19731", "hold20266"]
reason = "five cells resized by the ECO's slew repair and moved by legalization to fit their new width, and hold20266 moved one site for the added load_slew20424 beside it"
