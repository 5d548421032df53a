# Bad constraints for the placement check: the partition's own without the output delay of wr_valid
source constraints/prc_partition.sdc
unset_output_delay -clock clk [get_ports wr_valid]
