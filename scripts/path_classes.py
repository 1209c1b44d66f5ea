#!/usr/bin/env python3
"""Sorts the endpoint lists of scripts/path_classes.tcl into the design's path classes."""

import argparse
import re
import sys

LOOP_ARRAYS = ("u_forward_acs", "u_acquisition_acs", "u_backward_acs")
TILE_CONTROL = re.compile(r"^(forward|backward|acquisition)_(load|restart)\[")
SRAM = re.compile(r"u_macro/")
SPINE = re.compile(r"(^|[./])u_(down|up)_\d")
TOP_PORT = re.compile(r"^(in|out)_[a-z_]+(\[\d+\])?$")
SCAN = re.compile(r"(^|/)scan_(in|out|en)")

CLASSES = ("loops", "ACS control", "BMU", "LLR combiner", "tile ports", "top ports", "SRAM paths", "spine", "scan",
           "other")


def tile_part(name):
    """The tile's own name of a pin, and whether it lies in a tile copy of the flat top."""
    match = re.match(r"^g_lane\[\d+\]\.u_tile/(.*)$", name)
    if match:
        return match.group(1), True
    return name, False


def unit(name):
    return re.split(r"[./]", name, maxsplit=1)[0]


def classify(level, start, end):
    if SCAN.search(start) or SCAN.search(end) or end.endswith("/SI"):
        return "scan"
    start_inner, start_in_tile = tile_part(start)
    end_inner, end_in_tile = tile_part(end)
    if level == "flat" and start_in_tile != end_in_tile:
        return "tile ports"
    if level == "top" and ("u_tile/" in start or "u_tile/" in end):
        return "tile ports"
    if SRAM.search(start) or SRAM.search(end):
        return "SRAM paths"
    if TOP_PORT.match(start) or TOP_PORT.match(end):
        return "top ports" if level != "tile" else "tile ports"
    if level == "tile" and "/" not in start:
        return "tile ports"
    if level == "tile" and "/" not in end:
        return "tile ports"
    if level == "tile" or start_in_tile:
        start_unit, end_unit = unit(start_inner), unit(end_inner)
        if start_unit in LOOP_ARRAYS and end_unit == start_unit:
            return "loops"
        if end_unit in LOOP_ARRAYS:
            return "ACS control" if TILE_CONTROL.match(start_unit) or start_unit != end_unit else "loops"
        if end_unit.endswith("_bmu"):
            return "BMU"
        if end_unit == "u_combiner":
            return "LLR combiner"
        return "other"
    if SPINE.search(start) or SPINE.search(end):
        return "spine"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lists", nargs="+", help="LEVEL=FILE, one per endpoint list")
    args = parser.parse_args()

    rows = []
    for item in args.lists:
        if "=" not in item:
            print(f"path_classes: {item}: expected LEVEL=FILE", file=sys.stderr)
            return 2
        level, path = item.split("=", 1)
        try:
            with open(path, encoding="utf-8") as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            print(f"path_classes: {error}", file=sys.stderr)
            return 2
        if not lines or not lines[0].startswith("# written by scripts/path_classes.tcl"):
            print(f"path_classes: {path}: no header line", file=sys.stderr)
            return 2
        header = re.search(r"corner (\S+), .* slack below (\S+) ps", lines[0])
        if not header:
            print(f"path_classes: {path}: cannot read the header line", file=sys.stderr)
            return 2
        corner = header.group(1)
        counts = {}
        for number, line in enumerate(lines[1:], 2):
            fields = line.split()
            if len(fields) != 4 or fields[0] not in ("setup", "hold") or not re.fullmatch(r"-?\d+(\.\d+)?", fields[1]):
                print(f"path_classes: {path}:{number}: cannot read '{line}'", file=sys.stderr)
                return 2
            check, slack, start, end = fields[0], float(fields[1]), fields[2], fields[3]
            name = classify(level, start, end)
            entry = counts.setdefault((check, name), {"ends": 0, "missed": 0, "worst": None, "path": ""})
            entry["ends"] += 1
            if slack < 0:
                entry["missed"] += 1
            if entry["worst"] is None or slack < entry["worst"]:
                entry["worst"] = slack
                entry["path"] = f"{start} -> {end}"
        for (check, name), entry in counts.items():
            rows.append((level, corner, check, CLASSES.index(name), name, entry))

    print(f"{'level':6} {'corner':6} {'check':6} {'class':13} {'ends':>6} {'missed':>6} {'worst ps':>9}  worst path")
    for level, corner, check, _, name, entry in sorted(rows, key=lambda row: row[:4]):
        print(f"{level:6} {corner:6} {check:6} {name:13} {entry['ends']:6d} {entry['missed']:6d} {entry['worst']:9.2f}  "
              f"{entry['path']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
