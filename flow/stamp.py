#!/usr/bin/env python3
"""Rewrite a stage's stamp file only when the content of its inputs changes.

usage: stamp.py STAMP [FILE ...] [-- SETTING ...]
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
for name in files:
    if not os.path.isfile(name):
        sys.exit(f"stamp.py: input {name} is missing")
    with open(name, "rb") as handle:
        digest.update(name.encode() + b"\0" + hashlib.sha256(handle.read()).digest())
for setting in settings:
    digest.update(b"setting\0" + setting.encode())
text = digest.hexdigest() + "\n"

old = None
if os.path.isfile(stamp):
    with open(stamp) as handle:
        old = handle.read()
if old != text:
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)
