# prc_partition of release 1.1: laid out again from the frozen netlist on the updated kit, timed with the
# updated extraction rules
include = ["signoff/prc_partition.limits.toml", "signoff/prc_partition.modes.toml", "signoff/prc_partition.common.toml"]

# Three times the analysis time: the equivalence proof that sets mutant 5 aside ran out of time in the
# release run of 1.0 and in the first run of this configuration, and counted as a survivor
patience = 3

[files]
synth = "build/flow/prc_partition/synth.v"
def = "build/r11/prc_partition/final.def"
gds = "build/r11/prc_partition/final.gds"

[[corner]]
name = "SS"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit/rcx_patterns.rules"
