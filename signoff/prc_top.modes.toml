# prc_top at 850 MHz: the design and its modes at the specification's 1.176 ns core period
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/prc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prc_top.sdc"]
