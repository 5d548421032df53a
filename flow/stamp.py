#!/usr/bin/env python3
"""Rewrite a stage's stamp file only when the content of its inputs changes.

usage: stamp.py STAMP [FILE ...] [-- SETTING ...]

Beside the stamp, STAMP.inputs lists each input's digest, so that a rerun can be traced to its cause.
"""
import hashlib
import os
import sys

stamp = sys.argv[1]
words = sys.argv[2:]
files, settings = words, []
if "--" in words:
    cut = words.index("--")
    files, settings = words[:cut], words[cut + 1:]

digest = hashlib.sha256()
listing = []
for name in files:
    if not os.path.isfile(name):
        sys.exit(f"stamp.py: input {name} is missing")
    with open(name, "rb") as handle:
        content = hashlib.sha256(handle.read()).digest()
    digest.update(name.encode() + b"\0" + content)
    listing.append(f"{content.hex()} {name}")
for setting in settings:
    digest.update(b"setting\0" + setting.encode())
    listing.append(f"setting {setting}")
text = digest.hexdigest() + "\n"

old = None
if os.path.isfile(stamp):
    with open(stamp) as handle:
        old = handle.read()
if old != text:
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)
if old != text or not os.path.isfile(stamp + ".inputs"):
    with open(stamp + ".inputs", "w") as handle:
        handle.write("\n".join(listing) + "\n")
