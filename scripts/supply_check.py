#!/usr/bin/env python3
"""Holds the supply wiring (SPECIALNETS) of a patched layout's DEF to its base's, shape for shape."""
import argparse
import collections
import re
import sys


class SupplyError(Exception):
    pass


def special_nets(path):
    """{net: (connections, Counter of wiring statements)} from the DEF's SPECIALNETS section."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^SPECIALNETS\s+(\d+)\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not match:
        raise SupplyError(f"{path} has no SPECIALNETS section")
    declared = int(match.group(1))
    nets = {}
    for statement in re.split(r"^\s*-\s+", match.group(2), flags=re.M)[1:]:
        body = " ".join(statement.split()).rstrip(";").strip()
        name = body.split()[0]
        head, _, wiring = body.partition("+ ROUTED")
        if not wiring and "NEW" in body:
            raise SupplyError(f"{path}: net {name} has wiring without ROUTED")
        pieces = [" ".join(piece.split()) for piece in re.split(r"\bNEW\b", wiring) if piece.strip()]
        nets[name] = (head, collections.Counter(pieces))
    if len(nets) != declared:
        raise SupplyError(f"{path} declares {declared} special nets and holds {len(nets)}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the patched layout")
    args = parser.parse_args()
    try:
        base = special_nets(args.base)
        patched = special_nets(args.def_path)
    except (OSError, SupplyError) as error:
        print(f"FAIL the comparison could not run: {error}")
        return 2
    misses = 0
    for name in sorted(set(base) | set(patched)):
        if name not in patched or name not in base:
            print(f"FAIL special net {name} is {'missing' if name not in patched else 'new'} in {args.def_path}")
            misses += 1
            continue
        if base[name][0] != patched[name][0]:
            print(f"FAIL special net {name} connects otherwise: {patched[name][0]}")
            misses += 1
        lost = base[name][1] - patched[name][1]
        added = patched[name][1] - base[name][1]
        layers = collections.Counter(piece.split()[0] for piece in list(lost.elements()) + list(added.elements()))
        if lost or added:
            print(f"FAIL special net {name}: {sum(lost.values())} shapes gone, {sum(added.values())} new, on "
                  + ", ".join(f"{layer} ({count})" for layer, count in sorted(layers.items())))
            misses += 1
        else:
            print(f"PASS special net {name}: {sum(base[name][1].values())} shapes as in the base")
    print(f"{misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
