#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import read_settings

BEGIN = "# POWER SOURCES BEGIN"
END = "# POWER SOURCES END"


def straps(def_path, layer):
    """Straps of each supply net on a layer, as (x, y0, y1) centre lines in um."""
    with open(def_path) as handle:
        text = handle.read()
    dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S).group(0)
    found = {}
    for statement in section.split(";"):
        head = re.match(r"\s*-\s*(\S+)", statement)
        if not head:
            continue
        net = head.group(1)
        pattern = r"(?:ROUTED|NEW)\s+%s\s+(\d+)\s*\+\s*SHAPE\s+STRIPE\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)" % layer
        for width, x0, y0, x1, y1 in re.findall(pattern, statement):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 == x1:
                found.setdefault(net, []).append((int(x0) / dbu, min(int(y0), int(y1)) / dbu, max(int(y0), int(y1)) / dbu))
    return found


def main():
    parser = argparse.ArgumentParser(description="Writes the supply feed points of an assumed bump array into a sign-off configuration.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--toml", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    pitch = float(settings["pdn_bump_pitch"])
    pad = float(settings["pdn_bump_pad"])
    layer = "M9"
    wires = straps(arguments.def_path, layer)
    lines = [BEGIN,
             "# Written by scripts/power_sources.py from the top's DEF: bumps of each rail every",
             "# %.0f um on the %s straps, the other rail's offset by half that, three feed" % (pitch, layer),
             "# points along each strap under each %.0f um pad." % pad,
             "[power]"]
    for rail, (offset_x, offset_y) in (("VDD", (0.0, 0.0)), ("VSS", (0.5, 0.5))):
        columns = sorted(wires.get(rail, []))
        if not columns:
            print("no %s straps on %s in %s" % (rail, layer, arguments.def_path))
            return 1
        # Every strap of the rail under a pad takes feed points, three along it.
        points = []
        bumps = set()
        bump_x = columns[0][0] + offset_x * pitch
        last_x = columns[-1][0]
        while bump_x <= last_x + 1e-6:
            for x, y0, y1 in columns:
                if abs(x - bump_x) >= pad / 2:
                    continue
                y = y0 + pad / 2 + offset_y * pitch
                while y <= y1 - pad / 2:
                    bumps.add((round(bump_x, 3), round(y, 3)))
                    for dy in (-pad * 3 / 8, 0.0, pad * 3 / 8):
                        points.append((x, y + dy))
                    y += pitch
            bump_x += pitch
        entries = ['["%s", %.3f, %.3f]' % (layer, x, y) for x, y in points]
        lines.append("sources.%s = [" % rail)
        for first in range(0, len(entries), 4):
            lines.append("  " + ", ".join(entries[first:first + 4]) + ",")
        lines.append("]")
        print("%s: %d bumps, %d feed points" % (rail, len(bumps), len(points)))
    lines.append(END)

    with open(arguments.toml) as handle:
        text = handle.read()
    block = "\n".join(lines) + "\n"
    if BEGIN in text:
        text = re.sub(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", lambda _: block, text, flags=re.S)
    else:
        text = text.rstrip("\n") + "\n\n" + block
    with open(arguments.toml, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
