# Bad constraints for the placement check: the partition's own, then a delay on a port that does not exist
source constraints/prc_partition.sdc
set_input_delay -clock clk 100 [get_ports ch_parity]
