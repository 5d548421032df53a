# prc_partition at 850 MHz: the design and its modes at the specification's 1.176 ns core period
design = "designs/prc_partition.json"

[[mode]]
name = "func"
sdc = ["constraints/prc_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prc_partition.sdc"]
