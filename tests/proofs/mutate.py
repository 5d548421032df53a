#!/usr/bin/env python3
"""Writes a copy of one RTL file with one text replaced on one line."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("line", type=int)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()
    if not 1 <= args.line <= len(lines):
        sys.exit(f"mutate: {args.source} has no line {args.line}")

    # the text must stand exactly once on its line, so that a moved or edited line stops the proof
    text = lines[args.line - 1]
    count = text.count(args.old)
    if count != 1:
        sys.exit(f"mutate: '{args.old}' found {count} times on {args.source}:{args.line}: {text.strip()}")
    lines[args.line - 1] = text.replace(args.old, args.new)

    with open(args.output, "w") as handle:
        handle.writelines(lines)
    print(f"mutate: {args.source}:{args.line}: '{args.old}' -> '{args.new}'")


if __name__ == "__main__":
    main()
