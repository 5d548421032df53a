#!/usr/bin/env python3
"""Print the RTL files of a design description for synthesis, leaving out the macros' own models."""
import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
models = set()
for macro in design.get("macros") or []:
    if isinstance(macro, dict):
        model = macro.get("model") or []
        models.update([model] if isinstance(model, str) else model)
print(" ".join(name for name in design["files"] if name not in models))
