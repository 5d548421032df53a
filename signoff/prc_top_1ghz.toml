# prc_top of the 1 GHz speed grade: synthesized again from its RTL at 1.000 ns and laid out on the updated
# kit in the 850 MHz outline, with the grade partition's views
include = ["signoff/prc_top_1ghz.limits.toml", "signoff/prc_top_1ghz.bumps.toml", "signoff/prc_top_1ghz.modes.toml", "signoff/prc_top.common.toml"]

[files]
synth = "build/grade/prc_top/synth.v"
def = "build/grade/prc_top/final.def"
gds = "build/grade/prc_top/final.gds"

[[corner]]
name = "SS"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit/rcx_patterns.rules"

# The hardened partition by its grade views
[[macro]]
name = "prc_partition"
lef = "build/grade/prc_partition/prc_partition.lef"
gds = "build/grade/prc_partition/final.gds"
lib = { slow = "build/grade/prc_partition/prc_partition_ss.lib", typical = "build/grade/prc_partition/prc_partition_tt.lib", fast = "build/grade/prc_partition/prc_partition_ff.lib" }
