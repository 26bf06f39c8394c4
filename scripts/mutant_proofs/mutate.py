#!/usr/bin/env python3
"""Write a renamed copy of one RTL module with one text replaced."""

import argparse
import sys


def replace_once(text, old, new, path):
    found = text.count(old)
    if found != 1:
        sys.exit(f"mutate: {found} matches of {old!r} in {path}, expected 1")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("module")
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    text = replace_once(text, f"module {args.module} ", f"module {args.module}_mutant ", args.source)
    text = replace_once(text, args.old, args.new, args.source)

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
