#!/usr/bin/env python3
"""Writes the sha256 of each input (and of the given settings) to a stamp file, touching it only on a change."""

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--setting", action="append", default=[], help="a word that the stage depends on")
    args = parser.parse_args()

    lines = [f"setting {setting}" for setting in args.setting]
    for path in args.inputs:
        try:
            with open(path, "rb") as data:
                digest = hashlib.sha256(data.read()).hexdigest()
        except OSError as error:
            print(f"content_stamp: {args.stamp}: {error}", file=sys.stderr)
            return 2
        lines.append(f"{digest}  {path}")
    text = "\n".join(lines) + "\n"

    try:
        with open(args.stamp, encoding="utf-8") as old:
            if old.read() == text:
                return 0
    except OSError:
        pass
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp + ".new", "w", encoding="utf-8") as new:
        new.write(text)
    os.replace(args.stamp + ".new", args.stamp)
    return 0


if __name__ == "__main__":
    sys.exit(main())
