# prc_partition of the 1 GHz speed grade: synthesized again from its RTL at 1.000 ns and laid out on the
# updated kit in the 850 MHz outline
include = ["signoff/prc_partition_1ghz.limits.toml", "signoff/prc_partition_1ghz.modes.toml", "signoff/prc_partition.common.toml"]

# Three times the analysis time, as for the 850 MHz partition, whose equivalence proof of mutant 5 ran out
# of time at the default
patience = 3

[files]
synth = "build/grade/prc_partition/synth.v"
def = "build/grade/prc_partition/final.def"
gds = "build/grade/prc_partition/final.gds"

[[corner]]
name = "SS"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit/rcx_patterns.rules"
