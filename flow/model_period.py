#!/usr/bin/env python3
import argparse
import os
import re
import sys

PERIOD = re.compile(r'timing_type\s*:\s*"?minimum_period"?\s*;')
TABLE = re.compile(r'(rise_constraint|fall_constraint)\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"\s*\)\s*;\s*\}')


class Refused(Exception):
    pass


def read(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        raise Refused(f"cannot read {path}: {error}")


def time_unit(text, path):
    match = re.search(r'time_unit\s*:\s*"?1(ps|ns)"?\s*;', text)
    if not match:
        raise Refused(f"{path} states no time unit of 1ps or 1ns")
    return 1.0 if match.group(1) == "ps" else 1000.0


def period_group(text, path):
    """Start and end of the one timing group that holds the minimum period."""
    matches = list(PERIOD.finditer(text))
    if len(matches) != 1:
        raise Refused(f"{path} has {len(matches)} minimum period arcs, not one")
    opening = text.rfind("{", 0, matches[0].start())
    if opening < 0 or not re.search(r"timing\s*\(\s*\)\s*$", text[:opening]):
        raise Refused(f"{path}: the minimum period stands outside a timing group")
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return opening, index + 1
    raise Refused(f"{path} ends inside the minimum period's group")


def tables(group, path):
    found = TABLE.findall(group)
    if sorted(kind for kind, _ in found) != ["fall_constraint", "rise_constraint"]:
        raise Refused(f"{path}: the minimum period is not one scalar rise and one scalar fall constraint")
    try:
        return [float(value) for _, value in found]
    except ValueError:
        raise Refused(f"{path}: the minimum period holds no number")


def main():
    parser = argparse.ArgumentParser(
        description="Writes a timing model whose minimum period is the larger of its own and a block's view.")
    parser.add_argument("--model", required=True, help="model as written by the router")
    parser.add_argument("--tile", required=True, help="the tile's view at the same corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        model = read(args.model)
        tile = read(args.tile)
        unit = time_unit(model, args.model)
        start, end = period_group(model, args.model)
        own = max(tables(model[start:end], args.model))
        tile_start, tile_end = period_group(tile, args.tile)
        inside = max(tables(tile[tile_start:tile_end], args.tile)) * time_unit(tile, args.tile) / unit
    except Refused as error:
        print(f"model-period: {error}")
        return 2

    # Both constraints take the larger figure, in the model's own unit.
    stated = max(own, inside)
    group = TABLE.sub(lambda match: f'{match.group(1)}(scalar) {{\n          values("{stated:.5f}");\n        }}',
                      model[start:end])
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write(model[:start] + group + model[end:])
    source = "the tile's view" if inside > own else "the top's own paths"
    print(f"model-period: {os.path.basename(args.out)} states {stated * unit:.1f} ps from {source} "
          f"(own paths {own * unit:.1f} ps, tile {inside * unit:.1f} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
