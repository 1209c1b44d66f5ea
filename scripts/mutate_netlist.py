#!/usr/bin/env python3
"""Writes a copy of a gate netlist in which the inverter or buffer that drives NET is swapped for the other."""

import argparse
import re
import sys

SWAP = {"INV": "BUFx2", "BUF": "INVx1"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("net")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist, encoding="utf-8") as source:
        text = source.read()
    driver = re.compile(
        r"\b(INV|BUF)\w*?(_ASAP7_75t_\w+)(\s+\S+\s*\(\s*\.Y\(" + re.escape(args.net) + r"\))")
    match = driver.search(text)
    if not match:
        print(f"mutate_netlist: no inverter or buffer drives {args.net} in {args.netlist}", file=sys.stderr)
        return 2
    replacement = SWAP[match.group(1)] + match.group(2) + match.group(3)
    print(f"mutate_netlist: {match.group(0).split()[0]} -> {replacement.split()[0]} on {args.net}")
    with open(args.output, "w", encoding="utf-8") as mutant:
        mutant.write(text[:match.start()] + replacement + text[match.end():])
    return 0


if __name__ == "__main__":
    sys.exit(main())
