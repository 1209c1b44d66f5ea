#!/usr/bin/env python3
"""Picks NUM_TILES: the count whose placed total (tiles and the top's own cells) lies nearest the target."""

import argparse
import sys

from vt_share import count


def standard_cells(path):
    flavors, _ = count(path)
    return sum(flavors.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="the tile's netlist")
    parser.add_argument("--top", action="append", required=True, metavar="N=NETLIST",
                        help="the top's netlist synthesized with N tiles")
    parser.add_argument("--target", type=int, default=320000, help="placed cells aimed at")
    parser.add_argument("--growth", type=float, default=0.10, help="buffers and repair added by placement")
    args = parser.parse_args()

    try:
        tile = standard_cells(args.tile)
        tops = {}
        for word in args.top:
            tiles, path = word.split("=", 1)
            tops[int(tiles)] = standard_cells(path)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"TILE COUNT ERROR: {error}")
        return 2

    print(f"tile: {tile} cells; placed = synthesized x {1 + args.growth:.2f}; target {args.target}")
    print(f"{'tiles':>5s} {'tiles x tile':>12s} {'top own':>8s} {'synthesized':>11s} {'placed':>8s} {'off target':>10s}")
    best = None
    for tiles in sorted(tops):
        synthesized = tiles * tile + tops[tiles]
        placed = round(synthesized * (1 + args.growth))
        off = placed - args.target
        print(f"{tiles:5d} {tiles * tile:12d} {tops[tiles]:8d} {synthesized:11d} {placed:8d} {off:+10d}")
        if best is None or abs(off) < abs(best[1]):
            best = (tiles, off)
    print(f"TILE COUNT NUM_TILES = {best[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
