#!/usr/bin/env python3
"""Share of SLVT cells in a gate netlist; exits 1 above the limit, 2 if the netlist can't be read."""

import argparse
import re
import sys

DECLARATION = re.compile(r"^(module|endmodule|input|output|inout|wire|assign|supply0|supply1)\b")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\(")
FLAVOR = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
FLAVOR_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    # endmodule carries no semicolon
    text = re.sub(r"\bendmodule\b", "endmodule;", text)
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement:
            yield statement


def count(path):
    flavors = {name: 0 for name in FLAVOR_NAMES.values()}
    others = {}
    with open(path, encoding="utf-8") as netlist:
        text = netlist.read()
    for statement in statements(text):
        if DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:80]}")
        cell = match.group(1)
        flavor = FLAVOR.search(cell)
        if flavor:
            flavors[FLAVOR_NAMES[flavor.group(1)]] += 1
        elif "ASAP7" in cell:
            raise ValueError(f"ASAP7 cell of unknown flavor: {cell}")
        else:
            others[cell] = others.get(cell, 0) + 1
    return flavors, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        flavors, others = count(args.netlist)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"VT SHARE ERROR {args.netlist}: {error}")
        return 2
    cells = sum(flavors.values())
    if cells == 0:
        print(f"VT SHARE ERROR {args.netlist}: no standard cells")
        return 2

    share = 100.0 * flavors["SLVT"] / cells
    for name, number in flavors.items():
        print(f"{name:5s} {number:8d} {100.0 * number / cells:6.2f}%")
    for name, number in sorted(others.items()):
        print(f"macro {number:8d}  {name}")
    verdict = "PASS" if share <= args.max else "FAIL"
    print(f"VT SHARE {verdict} {args.netlist}: SLVT {share:.2f}% of {cells} cells, limit {args.max:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
