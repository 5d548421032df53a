# prc_top of release 1.1: laid out again from the frozen netlist on the updated kit, with the partition's
# 1.1 views, timed with the updated extraction rules
include = ["signoff/prc_top.limits.toml", "signoff/prc_top.bumps.toml", "signoff/prc_top.modes.toml", "signoff/prc_top.common.toml"]

[files]
synth = "build/flow/prc_top/synth.v"
def = "build/r11/prc_top/final.def"
gds = "build/r11/prc_top/final.gds"

[[corner]]
name = "SS"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit/rcx_patterns.rules"

# The hardened partition by its 1.1 views
[[macro]]
name = "prc_partition"
lef = "build/r11/prc_partition/prc_partition.lef"
gds = "build/r11/prc_partition/final.gds"
lib = { slow = "build/r11/prc_partition/prc_partition_ss.lib", typical = "build/r11/prc_partition/prc_partition_tt.lib", fast = "build/r11/prc_partition/prc_partition_ff.lib" }
