#!/usr/bin/env python3
"""Counts the cells of a gate netlist by kind and flavor, macros apart."""

import argparse
import re
import sys

from vt_share import DECLARATION, FLAVOR, FLAVOR_NAMES, INSTANCE, statements

KINDS = [
    ("flip-flops", r"^(DFF|SDF)"),
    ("clock gates", r"^ICG"),
    ("latches", r"^(DHL|DLL)"),
    ("inverters and buffers", r"^(INV|BUF|HB|CKINV)"),
    ("adders", r"^(FA|HA|MAJ)"),
    ("XOR and XNOR", r"^X(N)?OR"),
    ("AND, OR, NAND, NOR", r"^(AND|OR|NAND|NOR)\d"),
    ("AND-OR and OR-AND", r"^(AO|OA|A2O|O2A)"),
    ("tie cells", r"^TIE"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    counts = {name: {flavor: 0 for flavor in FLAVOR_NAMES.values()} for name, _ in KINDS}
    counts["other"] = {flavor: 0 for flavor in FLAVOR_NAMES.values()}
    macros = {}
    try:
        with open(args.netlist, encoding="utf-8") as netlist:
            text = netlist.read()
        for statement in statements(text):
            if DECLARATION.match(statement):
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError(f"unparsed statement: {statement[:80]}")
            cell = match.group(1)
            flavor = FLAVOR.search(cell)
            if not flavor:
                macros[cell] = macros.get(cell, 0) + 1
                continue
            base = cell[:flavor.start()]
            kind = next((name for name, pattern in KINDS if re.match(pattern, base)), "other")
            counts[kind][FLAVOR_NAMES[flavor.group(1)]] += 1
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"CELL SUMMARY ERROR {args.netlist}: {error}")
        return 2

    total = {flavor: sum(kind[flavor] for kind in counts.values()) for flavor in FLAVOR_NAMES.values()}
    print(f"{'kind':24s} {'LVT':>8s} {'SLVT':>8s} {'all':>8s}")
    for name, kind in list(counts.items()) + [("standard cells", total)]:
        print(f"{name:24s} {kind['LVT']:8d} {kind['SLVT']:8d} {sum(kind.values()):8d}")
    for name, number in sorted(macros.items()):
        print(f"{name:24s} {'':8s} {'':8s} {number:8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
