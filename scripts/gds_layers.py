#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

SOURCE = re.compile(r"^(\d+)/(\d+)")
METAL = re.compile(r"^[MV]\d+$")
MAPPED = re.compile(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'")


class Unreadable(Exception):
    pass


def layer_names(properties, technology):
    """Layer and datatype to name, from the kit's KLayout layer properties and
    then the layer map of its technology file."""
    names = {}
    try:
        root = ElementTree.parse(properties).getroot()
        for entry in root.iter("properties"):
            source = SOURCE.match(entry.findtext("source") or "")
            name = (entry.findtext("name") or "").strip()
            if source and name:
                number, datatype = int(source.group(1)), int(source.group(2))
                names[(number, datatype)] = re.sub(r"^\d+\s*/\s*\d+\s*", "", name)
        for mapping in ElementTree.parse(technology).getroot().iter("layer-map"):
            for name, number, datatype in MAPPED.findall(mapping.text or ""):
                names.setdefault((int(number), int(datatype)), name)
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"layer names: {error}")
    if not names:
        raise Unreadable(f"no layer named in {properties} or {technology}")
    return names


def placements(layout, top):
    """How many times each cell stands in the top cell, arrays counted in full."""
    count = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in count:
            continue
        for instance in layout.cell(index).each_inst():
            repeat = instance.na * instance.nb if instance.is_regular_array() else 1
            child = instance.cell_index
            count[child] = count.get(child, 0) + count[index] * repeat
    return count


def shape_count(layout, count, index):
    """Shapes of a layer in the flattened top cell, as the GDS holds them."""
    if index is None:
        return 0
    return sum(times * layout.cell(cell).shapes(index).size() for cell, times in count.items())


def read(path, top):
    if not os.path.isfile(path):
        raise Unreadable(f"no GDS {path}")
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(top):
        raise Unreadable(f"{path} has no cell {top}")
    return layout, layout.cell(top)


def labels(layout, count, cell, index):
    """Texts of a layer in the flattened top cell. Most layers hold none, and
    the flattening walk is skipped for them."""
    if index is None:
        return set()
    if not any(True for each in count for _ in layout.cell(each).shapes(index).each(db.Shapes.STexts)):
        return set()
    found = set()
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def compare(first, second, top, names, threads):
    layout_a, cell_a = read(first, top)
    layout_b, cell_b = read(second, top)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise Unreadable(f"database units differ: {layout_a.dbu} and {layout_b.dbu}")
    store = db.DeepShapeStore()
    store.threads = threads

    count_a, count_b = placements(layout_a, cell_a), placements(layout_b, cell_b)
    layers = {}
    for layout, side in ((layout_a, 0), (layout_b, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index

    rows = []
    for key in sorted(layers):
        index_a, index_b = layers[key]
        region_a = db.Region(cell_a.begin_shapes_rec(index_a), store) if index_a is not None else db.Region()
        region_b = db.Region(cell_b.begin_shapes_rec(index_b), store) if index_b is not None else db.Region()
        difference = region_a ^ region_b
        differing_labels = labels(layout_a, count_a, cell_a, index_a) ^ labels(layout_b, count_b, cell_b, index_b)
        name = names.get(key, "unnamed")
        rows.append({"layer": "%d/%d" % key, "name": name,
                     "kind": "metal" if METAL.match(name.split()[0]) else "base",
                     "shapes_a": shape_count(layout_a, count_a, index_a),
                     "shapes_b": shape_count(layout_b, count_b, index_b),
                     "polygons": difference.count(), "area": difference.area() * layout_a.dbu ** 2,
                     "labels": len(differing_labels)})
    return rows


def report(rows, first, second, top, seconds):
    print("GDS layers of %s" % top)
    print("A %s" % first)
    print("B %s" % second)
    print()
    header = ["layer", "name", "kind", "shapes A", "shapes B", "XOR polygons", "XOR um2", "labels differ", "drawn"]
    cells = [header]
    for row in rows:
        if row["polygons"] or row["labels"]:
            verdict = "differ"
        elif row["shapes_a"] != row["shapes_b"]:
            verdict = "same area"
        else:
            verdict = "same"
        cells.append([row["layer"], row["name"], row["kind"], str(row["shapes_a"]), str(row["shapes_b"]),
                      str(row["polygons"]), "%.4f" % row["area"], str(row["labels"]), verdict])
    widths = [max(len(line[column]) for line in cells) for column in range(len(header))]
    for line in cells:
        print("  ".join([value.ljust(width) for value, width in zip(line[:3], widths[:3])]
                        + [value.rjust(width) for value, width in zip(line[3:], widths[3:])]).rstrip())
    print()
    for kind, title in (("base", "base layers"), ("metal", "metal and via layers")):
        chosen = [row for row in rows if row["kind"] == kind]
        differ = [row["name"] for row in chosen if row["polygons"] or row["labels"]]
        print("%s differing: %d of %d%s" % (title, len(differ), len(chosen), (" (" + ", ".join(differ) + ")") if differ else ""))
    recounted = [row["name"] for row in rows if not (row["polygons"] or row["labels"]) and row["shapes_a"] != row["shapes_b"]]
    if recounted:
        print("same drawn area in other shapes: %s" % ", ".join(recounted))
    print("compared in %.0f s" % seconds)


def main():
    parser = argparse.ArgumentParser(description="Compares two GDS files layer by layer under one top cell.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyp"),
                        help="KLayout layer properties that name the layers")
    parser.add_argument("--technology", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                             "platforms/asap7/KLayout/asap7.lyt"),
                        help="KLayout technology whose layer map names the layers left")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    started = time.time()
    try:
        names = layer_names(arguments.layers, arguments.technology)
        rows = compare(arguments.first, arguments.second, arguments.top, names, arguments.threads)
    except Exception as error:
        print("FAIL the comparison could not run: %s" % error)
        return 2
    report(rows, arguments.first, arguments.second, arguments.top, time.time() - started)
    return 0


if __name__ == "__main__":
    sys.exit(main())
