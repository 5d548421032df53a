# prc_partition of the 1 GHz speed grade: its design description and the modes at a 1.000 ns core period
design = "designs/prc_partition_1ghz.json"

[[mode]]
name = "func"
sdc = ["constraints/prc_partition.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/prc_partition.sdc"]
vars = { CORE_PERIOD = "1000" }
