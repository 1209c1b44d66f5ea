#!/usr/bin/env python3
import argparse
import sys

EPSILON = 1e-6


class Unreadable(Exception):
    pass


# OUTLINE
def read_die_polygon(def_path):
    """Die outline of a DEF in microns, read from its header."""
    units = None
    with open(def_path, encoding="utf-8") as lines:
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                if units is None:
                    raise Unreadable(f"{def_path}: DIEAREA comes before UNITS")
                numbers = [float(word) / units for word in words if word not in ("DIEAREA", "(", ")", ";")]
                points = list(zip(numbers[0::2], numbers[1::2]))
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                if len(points) < 4:
                    raise Unreadable(f"{def_path}: DIEAREA has {len(points)} points")
                return points
    raise Unreadable(f"{def_path}: no DIEAREA")


def polygon_rectangles(points):
    """Splits a rectilinear polygon into disjoint rectangles, one band of y at a time."""
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if abs(x0 - x1) > EPSILON and abs(y0 - y1) > EPSILON:
            raise Unreadable(f"the outline has a slanted edge from ({x0}, {y0}) to ({x1}, {y1})")
        if abs(x0 - x1) <= EPSILON and abs(y0 - y1) > EPSILON:
            edges.append((x0, min(y0, y1), max(y0, y1)))
    levels = sorted({y for _, y in points})
    bands = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, y0, y1 in edges if y0 < middle < y1)
        spans = tuple(zip(crossings[0::2], crossings[1::2]))
        if bands and bands[-1][2] == low and bands[-1][3] == spans:
            bands[-1][1] = high
        else:
            bands.append([low, high, high, spans])
    rectangles = []
    for low, high, _, spans in bands:
        for x0, x1 in spans:
            rectangles.append((x0, low, x1, high))
    return rectangles


def intersection(a, b):
    x0, y0 = max(a[0], b[0]), max(a[1], b[1])
    x1, y1 = min(a[2], b[2]), min(a[3], b[3])
    if x1 - x0 > EPSILON and y1 - y0 > EPSILON:
        return (x0, y0, x1, y1)
    return None


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def outside_area(box, region):
    inside = sum(area(piece) for piece in (intersection(box, part) for part in region) if piece)
    return area(box) - inside


# LEF
class Shape:
    def __init__(self, line_index, section, layer, box, mask):
        self.line_index = line_index
        self.section = section
        self.layer = layer
        self.box = box
        self.mask = mask


def read_lef(lines, macro_name):
    """Obstruction and pin rectangles of one macro, with the line each stands on."""
    shapes = []
    size = None
    origin = (0.0, 0.0)
    in_macro = False
    section = None
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if not in_macro:
            if words[:2] == ["MACRO", macro_name]:
                in_macro = True
            continue
        if words[:2] == ["END", macro_name]:
            in_macro = False
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            section = "pin " + words[1]
        elif words[0] == "OBS":
            section = "obstruction"
        elif words[0] == "END" and len(words) == 1 and section == "obstruction":
            section = None
        elif words[0] == "LAYER" and section:
            layer = words[1]
        elif words[0] == "RECT" and section:
            if words[-1] != ";":
                raise Unreadable(f"line {index + 1}: RECT does not end on its line")
            numbers = words[1:-1]
            mask = None
            if numbers[0] == "MASK":
                mask = numbers[1]
                numbers = numbers[2:]
            if len(numbers) != 4:
                raise Unreadable(f"line {index + 1}: RECT with {len(numbers)} coordinates")
            x0, y0, x1, y1 = (float(number) for number in numbers)
            box = (min(x0, x1) + origin[0], min(y0, y1) + origin[1], max(x0, x1) + origin[0], max(y0, y1) + origin[1])
            shapes.append(Shape(index, section, layer, box, mask))
        elif words[0] in ("POLYGON", "VIA") and section:
            raise Unreadable(f"line {index + 1}: {words[0]} shapes are not read")
    if size is None:
        raise Unreadable(f"no MACRO {macro_name} with a SIZE")
    return shapes, size, origin


def bounding_box(points):
    return (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points))


def load(args):
    outline = read_die_polygon(args.def_path)
    if bounding_box(outline)[:2] != (0.0, 0.0):
        raise Unreadable(f"{args.def_path}: the die does not start at (0 0), which the macro's origin assumes")
    with open(args.lef, encoding="utf-8") as text:
        lines = text.read().splitlines()
    shapes, size, origin = read_lef(lines, args.macro)
    return outline, polygon_rectangles(outline), lines, shapes, size, origin


# CHECK
def check(args):
    outline, region, _, shapes, size, _ = load(args)
    misses = 0
    box = bounding_box(outline)
    if abs(size[0] - (box[2] - box[0])) > 1e-3 or abs(size[1] - (box[3] - box[1])) > 1e-3:
        print(f"FAIL SIZE {size[0]} BY {size[1]} is not the outline's box {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f}")
        misses += 1
    obstructions = [shape for shape in shapes if shape.section == "obstruction"]
    pins = [shape for shape in shapes if shape.section != "obstruction"]
    if not obstructions:
        print("FAIL the macro has no obstructions")
        misses += 1
    for shape in shapes:
        outside = outside_area(shape.box, region)
        if outside > EPSILON:
            misses += 1
            x0, y0, x1, y1 = shape.box
            print(f"FAIL line {shape.line_index + 1}: {shape.section} on {shape.layer} ({x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}) "
                  f"covers {outside:.3f} um2 outside the die outline")
    if misses == 0:
        print(f"PASS {len(obstructions)} obstructions and {len(pins)} pin shapes lie inside the die outline "
              f"({len(region)} rectangles)")
    return 1 if misses else 0


# CLIP
def format_number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def clip(args):
    outline, region, lines, shapes, _, origin = load(args)
    replaced = {}
    for shape in shapes:
        if shape.section != "obstruction":
            continue
        pieces = [piece for piece in (intersection(shape.box, part) for part in region) if piece]
        indent = lines[shape.line_index][: len(lines[shape.line_index]) - len(lines[shape.line_index].lstrip())]
        mask = f"MASK {shape.mask} " if shape.mask else ""
        replaced[shape.line_index] = [
            f"{indent}RECT {mask}" + " ".join(format_number(value - offset) for value, offset in
                                             zip(piece, (origin[0], origin[1], origin[0], origin[1]))) + " ;"
            for piece in pieces
        ]
    out = []
    for index, line in enumerate(lines):
        if index in replaced:
            out.extend(replaced[index])
        else:
            out.append(line)
        if line.split()[:2] == ["MACRO", args.macro]:
            # LEF gives a block no outline but its box, so the outline is stated for the reader.
            out.append("  # Outline (rectilinear): " + " ".join(f"({format_number(x)} {format_number(y)})" for x, y in outline))
            out.append("  # Obstructions are clipped to the outline, and none lies in the rest of the SIZE box.")
    with open(args.out, "w", encoding="utf-8") as text:
        text.write("\n".join(out) + "\n")
    print(f"clipped {len(replaced)} obstructions to the {len(region)} rectangles of the outline")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Clips a block's LEF obstructions to its rectilinear die, or checks them.")
    parser.add_argument("command", choices=("check", "clip"))
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF whose DIEAREA gives the outline")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--out", help="clipped LEF (clip)")
    args = parser.parse_args()
    if args.command == "clip" and not args.out:
        parser.error("clip needs --out")
    try:
        return check(args) if args.command == "check" else clip(args)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
