#!/usr/bin/env python3
"""Pin shapes of one LEF macro as a table, and a LEF compared with such a table.

table:   lef_pins.py table --lef X.lef --macro NAME [--note TEXT] > pins.txt
compare: lef_pins.py compare --lef X.lef --macro NAME --table pins.txt
Exits 1 when a pin was added, removed or moved, 2 when an input can't be read.
"""
import argparse
import re
import sys


class PinError(Exception):
    pass


def read_pins(path, macro):
    """{pin: (direction, use, sorted shapes)} of MACRO, each shape (layer, x0, y0, x1, y1) in um."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise PinError(f"cannot read {path}: {error}")
    pins = {}
    inside = False
    pin = None
    port = False
    layer = None
    size = None
    for number, raw in enumerate(lines, 1):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = len(words) > 1 and words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == macro:
            inside = False
            continue
        if words[0] == "SIZE" and pin is None:
            size = (words[1], words[3])
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = ["", "", []]
        elif pin is not None:
            if words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "DIRECTION":
                pins[pin][0] = words[1]
            elif words[0] == "USE":
                pins[pin][1] = words[1]
            elif words[0] == "PORT":
                port = True
            elif words[0] == "END":
                port = False
            elif words[0] == "LAYER" and port:
                layer = words[1]
            elif words[0] == "RECT" and port:
                values = [word for word in words[1:] if word != ";"]
                if len(values) != 4 or layer is None:
                    raise PinError(f"{path}:{number}: unread pin shape: {raw.strip()}")
                pins[pin][2].append((layer,) + tuple("%.4f" % float(value) for value in values))
            elif words[0] in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
                              "ANTENNAMODEL", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                              "GROUNDSENSITIVITY", "PROPERTY", "VIA", "POLYGON", "CLASS"):
                if words[0] in ("VIA", "POLYGON") and port:
                    raise PinError(f"{path}:{number}: pin {pin} has a {words[0]}, which this table cannot hold")
            else:
                raise PinError(f"{path}:{number}: unread line in pin {pin}: {raw.strip()}")
    if not pins:
        raise PinError(f"{path} holds no pins of macro {macro}")
    if size is None:
        raise PinError(f"{path} gives macro {macro} no SIZE")
    return size, {name: (direction, use, sorted(shapes)) for name, (direction, use, shapes) in pins.items()}


def table_lines(size, pins):
    lines = [f"size {size[0]} {size[1]}"]
    for name in sorted(pins):
        direction, use, shapes = pins[name]
        for shape in shapes:
            lines.append(" ".join((name, direction, use) + shape))
    return lines


def read_table(path):
    size = None
    pins = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise PinError(f"cannot read {path}: {error}")
    for number, raw in enumerate(lines, 1):
        if not raw.strip() or raw.startswith("#"):
            continue
        words = raw.split()
        if words[0] == "size" and len(words) == 3:
            size = (words[1], words[2])
        elif len(words) == 8:
            name, direction, use = words[:3]
            entry = pins.setdefault(name, (direction, use, []))
            entry[2].append(tuple(words[3:]))
        else:
            raise PinError(f"{path}:{number}: unread line: {raw}")
    if size is None or not pins:
        raise PinError(f"{path} holds no size or no pins")
    return size, {name: (direction, use, sorted(shapes)) for name, (direction, use, shapes) in pins.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=["table", "compare"])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--table")
    parser.add_argument("--note", default="")
    args = parser.parse_args()
    try:
        size, pins = read_pins(args.lef, args.macro)
        if args.action == "table":
            if args.note:
                print(f"# {args.note}")
            print("\n".join(table_lines(size, pins)))
            return 0
        if not args.table:
            raise PinError("compare needs --table")
        old_size, old_pins = read_table(args.table)
    except PinError as error:
        print(f"ERROR {error}")
        return 2

    misses = []
    if tuple("%.4f" % float(value) for value in size) != tuple("%.4f" % float(value) for value in old_size):
        misses.append(f"size {size[0]} x {size[1]} um, was {old_size[0]} x {old_size[1]}")
    added = sorted(set(pins) - set(old_pins))
    removed = sorted(set(old_pins) - set(pins))
    if added:
        misses.append(f"{len(added)} pins added: {' '.join(added[:6])}")
    if removed:
        misses.append(f"{len(removed)} pins removed: {' '.join(removed[:6])}")
    moved = [name for name in sorted(set(pins) & set(old_pins)) if pins[name] != old_pins[name]]
    if moved:
        first = moved[0]
        misses.append(f"{len(moved)} pins differ in shape, layer or direction, first {first}: "
                      f"{pins[first][2][:1]} was {old_pins[first][2][:1]}")
    for miss in misses:
        print(f"miss: lef-pins {args.macro} {miss}")
    verdict = "PASS" if not misses else "FAIL"
    print(f"{verdict} lef-pins {args.macro}: {len(pins)} pins against {len(old_pins)} in {args.table}")
    return 0 if not misses else 1


if __name__ == "__main__":
    sys.exit(main())
