# Bad constraints for flat timing, written by hand: the top's own with the core clock redefined at 1,000 ps
source constraints/prc_top.sdc
create_clock -name clk -period 1000 [get_ports clk]
