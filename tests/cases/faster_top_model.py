#!/usr/bin/env python3
"""Write a copy of a prc_top timing model whose setup and hold checks at one input are faster by a number
of ps, as a model that reads that port better than flat timing does.

usage: faster_top_model.py MODEL.lib FASTER.lib PORT PS
"""
import re
import sys


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    source, target, port, faster = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    with open(source) as handle:
        lines = handle.read().split("\n")

    depth = 0
    pin_depth = timing_depth = None
    check = None
    changed = 0
    output = []
    for line in lines:
        if pin_depth is None and re.match(rf'\s*pin\("{re.escape(port)}"\)\s*\{{', line):
            pin_depth = depth
        elif pin_depth is not None and timing_depth is None and re.match(r"\s*timing\(\)\s*\{", line):
            timing_depth = depth
            check = None
        elif timing_depth is not None:
            found = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
            if found:
                check = found.group(1)
            elif check in ("setup_rising", "hold_rising") and '"' in line:
                line = re.sub(r'"([^"]*)"', lambda match: '"' + ",".join(
                    f"{float(value) - faster:g}" for value in match.group(1).split(",")) + '"', line)
                changed += 1
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
        if pin_depth is not None and depth <= pin_depth:
            pin_depth = None
        output.append(line)

    if not changed:
        raise SystemExit(f"{source} has no setup or hold table at {port}")
    with open(target, "w") as handle:
        handle.write("\n".join(output))
    print(f"{target}: {changed} table rows of {port} faster by {faster:g} ps")


if __name__ == "__main__":
    main()
