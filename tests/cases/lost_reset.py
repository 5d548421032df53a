#!/usr/bin/env python3
"""Bad netlist for the reset state simulation: the routed top with its wt_last register fed back from its
own output, so that no reset reaches it.

usage: lost_reset.py TOP_NETLIST CASE_NETLIST
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

match = re.search(r"^ SDFH\w+ \\u_readout\.wt_last\$\S* +\(.*?\);\n", text, flags=re.M | re.S)
if match is None:
    sys.exit(f"no wt_last register in {source}")
register = match.group(0)
output = re.search(r"\.QN\(([^)]*)\)", register).group(1)

# An inverter from QN feeds the register its own value, and it keeps its unknown start state
held = re.sub(r"\.D\([^)]*\)", ".D(wt_last_held)", register)
feedback = (f" wire wt_last_held;\n"
            f" INVx1_ASAP7_75t_L wt_last_feedback (.A({output}),\n    .Y(wt_last_held));\n")
text = text[:match.start()] + feedback + held + text[match.end():]

with open(target, "w") as handle:
    handle.write(text)
print(f"wt_last register fed back from {output}")
