# Place-and-route settings of the 1.1 build that only laypnr takes, on top of those of the frozen build

source tools/layout_hooks.tcl

# Repairs keep to the slew, capacitance and fanout limits of Liberty and the constraints, which sign-off
# checks. The router's own cures against switching neighbours (nets into or over the partitions, resets and
# macro inputs) are turned off, since no limit asks for them and at the 1.0 top they added 6,332 buffers
# on 7,104 nets after global routing (RSZ-9972).
set_signoff_parts -noise_cures 0


