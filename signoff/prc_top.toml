# prc_top: the spine, the weight banks and the four placements of the hardened partition
include = ["signoff/prc_top.limits.toml", "signoff/prc_top.bumps.toml", "signoff/prc_top.modes.toml", "signoff/prc_top.common.toml"]

[files]
synth = "build/flow/prc_top/synth.v"
def = "build/flow/prc_top/final.def"
gds = "build/flow/prc_top/final.gds"

# The hardened partition by its views
[[macro]]
name = "prc_partition"
lef = "build/flow/prc_partition/prc_partition.lef"
gds = "build/flow/prc_partition/final.gds"
lib = { slow = "build/flow/prc_partition/prc_partition_ss.lib", typical = "build/flow/prc_partition/prc_partition_tt.lib", fast = "build/flow/prc_partition/prc_partition_ff.lib" }
