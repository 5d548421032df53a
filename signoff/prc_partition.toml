# prc_partition: the tone-group partition, hardened once and placed four times at the top
include = ["signoff/prc_partition.limits.toml", "signoff/prc_partition.modes.toml", "signoff/prc_partition.common.toml"]

[files]
synth = "build/flow/prc_partition/synth.v"
def = "build/flow/prc_partition/final.def"
gds = "build/flow/prc_partition/final.gds"
