#!/usr/bin/env python3
"""SLVT share over the whole design, each tile counted; exits 1 above the limit, 2 if a netlist can't be read."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from vt_share import DECLARATION, FLAVOR, INSTANCE, statements  # noqa: E402

# Taps, fillers and decaps carry no logic; they are counted apart and left out
# of the share, which would otherwise fall as the core grows.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(path, tile_cell):
    levels = {"L": 0, "SL": 0, "R": 0}
    physical = 0
    tiles = 0
    macros = {}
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
        if cell == tile_cell:
            tiles += 1
        elif flavor and flavor.group(1) in levels:
            if PHYSICAL.match(cell):
                physical += 1
            else:
                levels[flavor.group(1)] += 1
        elif "ASAP7" in cell and not (flavor and flavor.group(1) == "SRAM"):
            raise ValueError(f"ASAP7 cell of unknown flavor: {cell}")
        else:
            macros[cell] = macros.get(cell, 0) + 1
    return levels, physical, tiles, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="netlist of the tile")
    parser.add_argument("--top", required=True, help="netlist of the top, with the tile as a block")
    parser.add_argument("--tile-cell", default="banjul_tile")
    parser.add_argument("--tiles", type=int, help="tile count expected in the top netlist")
    parser.add_argument("--max", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        tile, tile_physical, inner_tiles, tile_macros = count(args.tile, args.tile_cell)
        top, top_physical, tiles, top_macros = count(args.top, args.tile_cell)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"VT SHARE TOTAL ERROR: {error}")
        return 2
    problems = []
    if sum(tile.values()) == 0:
        problems.append(f"{args.tile}: no standard cells")
    if sum(top.values()) == 0:
        problems.append(f"{args.top}: no standard cells")
    if inner_tiles or tile_macros:
        problems.append(f"{args.tile}: holds blocks or macros, so it is not the tile's netlist")
    if tiles == 0:
        problems.append(f"{args.top}: no instance of {args.tile_cell}")
    if args.tiles is not None and tiles != args.tiles:
        problems.append(f"{args.top}: {tiles} tiles, expected {args.tiles}")
    if problems:
        for problem in problems:
            print(f"VT SHARE TOTAL ERROR: {problem}")
        return 2

    rows = [(f"{args.tile_cell} x{tiles}", {name: number * tiles for name, number in tile.items()},
             tile_physical * tiles),
            ("top's own", top, top_physical)]
    total = {name: tile[name] * tiles + top[name] for name in tile}
    rows.append(("total", total, tile_physical * tiles + top_physical))
    print(f"{'part':18s} {'cells':>9s} {'LVT':>9s} {'SLVT':>9s} {'RVT':>6s} {'SLVT %':>7s} {'physical':>9s}")
    for label, levels, physical in rows:
        cells = sum(levels.values())
        print(f"{label:18s} {cells:9d} {levels['L']:9d} {levels['SL']:9d} {levels['R']:6d} "
              f"{100.0 * levels['SL'] / cells:6.2f}% {physical:9d}")
    for name, number in sorted(top_macros.items()):
        print(f"macro {number:4d}  {name}")

    cells = sum(total.values())
    share = 100.0 * total["SL"] / cells
    verdict = "PASS" if share <= args.max else "FAIL"
    print(f"VT SHARE TOTAL {verdict}: SLVT {share:.2f}% of {cells} cells, the tile counted {tiles} times, "
          f"limit {args.max:.0f}% ({args.tile}, {args.top})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
