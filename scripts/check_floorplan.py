#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import footprint, read_def, read_lef, read_settings

MEMORY_CHANNEL_LIMIT = 20.0
TOLERANCE = 0.01


class Report:
    def __init__(self):
        self.misses = 0

    def result(self, ok, text):
        print(("PASS " if ok else "FAIL ") + text)
        if not ok:
            self.misses += 1

    def note(self, text):
        print("NOTE " + text)


def layer_number(name):
    return int(name[1:]) if name.startswith("M") and name[1:].isdigit() else 99


def top_layer(layer_range):
    return layer_range.split("-")[-1]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def bounding_box(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return min(xs), min(ys), max(xs), max(ys)


def pin_edge(pin, box):
    x0, y0, x1, y1 = box
    distances = {"west": pin.x - x0, "east": x1 - pin.x, "south": pin.y - y0, "north": y1 - pin.y}
    edge = min(distances, key=distances.get)
    return edge, distances[edge]


def overlap(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def macro_pin_edge(macro):
    """Edge of the master (unrotated) that holds its signal pins, or None if they are spread."""
    x_low = y_low = math.inf
    x_high = y_high = -math.inf
    for pin, rects in macro.pin_rects.items():
        if macro.pin_use.get(pin, "SIGNAL") in ("POWER", "GROUND"):
            continue
        for _, a, b, c, d in rects:
            x_low, y_low = min(x_low, a), min(y_low, b)
            x_high, y_high = max(x_high, c), max(y_high, d)
    if x_high <= 1.0:
        return "west"
    if x_low >= macro.width - 1.0:
        return "east"
    if y_high <= 1.0:
        return "south"
    if y_low >= macro.height - 1.0:
        return "north"
    return None


def lane_of(name):
    """The lane prefix of an instance name (g_lane[3]. of g_lane[3].u_sample_ram.u_macro), or None."""
    match = re.match(r"(g_lane\\?\[\d+\\?\])\.", name)
    return match.group(1).replace("\\", "") if match else None


def facing(edge, orient):
    if orient in ("FN", "MY") and edge in ("west", "east"):
        return "east" if edge == "west" else "west"
    if orient in ("FS", "MX") and edge in ("south", "north"):
        return "north" if edge == "south" else "south"
    if orient in ("S", "R180"):
        return {"west": "east", "east": "west", "south": "north", "north": "south"}[edge]
    return edge


# SCAN TRACING

def is_repeater(master):
    name = master.name
    if not name.startswith(("BUF", "INV", "HB", "CKINV", "CKBUF")):
        return False
    inputs = [p for p, d in master.pins.items() if d == "INPUT"]
    outputs = [p for p, d in master.pins.items() if d == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1


class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        for net in design.nets.values():
            for inst, pin in net.terms:
                self.net_of[(inst, pin)] = net.name

    def master(self, inst):
        return self.macros[self.design.components[inst].master]

    def scan_successors(self, net_name, seen=None):
        """Scan elements fed by a net through buffers and inverters alone."""
        seen = set() if seen is None else seen
        if net_name in seen:
            return []
        seen.add(net_name)
        found = []
        net = self.design.nets.get(net_name)
        if net is None:
            return found
        for inst, pin in net.terms:
            if inst == "PIN":
                port = self.design.pins.get(pin)
                if port is not None and port.direction == "OUTPUT" and pin.startswith("scan_out"):
                    found.append(("port", pin))
                continue
            if inst not in self.design.components:
                continue
            master = self.master(inst)
            if master.name.startswith("SDFH") and pin == "SI":
                found.append(("flop", inst))
            elif master.cls.startswith("BLOCK") and pin.startswith("scan_in"):
                found.append(("block", inst + "/" + pin))
            elif is_repeater(master) and master.pins.get(pin) == "INPUT":
                output = [p for p, d in master.pins.items() if d == "OUTPUT"][0]
                following = self.net_of.get((inst, output))
                if following is not None:
                    found.extend(self.scan_successors(following, seen))
        return found

    def scan_source(self, net_name, seen=None):
        """Port or block pin that drives a net through buffers and inverters alone."""
        seen = set() if seen is None else seen
        if net_name in seen:
            return None
        seen.add(net_name)
        for inst, pin in self.design.nets[net_name].terms:
            if inst == "PIN":
                port = self.design.pins.get(pin)
                if port is not None and port.direction == "INPUT":
                    return ("port", pin)
                continue
            if inst not in self.design.components:
                continue
            master = self.master(inst)
            if master.pins.get(pin) != "OUTPUT":
                continue
            if master.cls.startswith("BLOCK"):
                return ("block", inst + "/" + pin)
            if is_repeater(master):
                source_pin = [p for p, d in master.pins.items() if d == "INPUT"][0]
                previous = self.net_of.get((inst, source_pin))
                return self.scan_source(previous, seen) if previous else None
            return ("cell", inst + "/" + pin)
        return None


def check_scan(report, design, macros, settings, level):
    netlist = Netlist(design, macros)
    chains_wanted = int(settings["scan_chains"])
    kept_off = settings.get("scan_kept_off", [])
    flops = {}
    for name, component in design.components.items():
        master = macros[component.master]
        if master.name.startswith("SDFH"):
            flops[name] = None
        elif master.name.startswith(("DFF", "DHL", "DLL", "SDFL")):
            report.result(matches(name, kept_off), "register %s (%s) is kept off the chains by rule" % (name, master.name))

    chains = []
    block_chains = 0
    for port_name in sorted(design.pins, key=lambda n: (len(n), n)):
        if not port_name.startswith("scan_in["):
            continue
        port = design.pins[port_name]
        following = netlist.scan_successors(port.net) if port.net else []
        if len(following) == 1 and following[0][0] == "block":
            block_chains += 1
            continue
        if not following:
            continue
        length = 0
        end = None
        element = following
        while True:
            if len(element) != 1:
                report.result(False, "chain from %s branches or breaks after %d flops (%d successors)" % (port_name, length, len(element)))
                break
            kind, name = element[0]
            if kind == "flop":
                if flops.get(name) is not None:
                    report.result(False, "flop %s is on two chains" % name)
                    break
                flops[name] = port_name
                length += 1
                element = netlist.scan_successors(netlist.net_of.get((name, "QN"), ""))
            elif kind == "port":
                end = name
                break
            else:
                report.result(False, "chain from %s runs into %s" % (port_name, name))
                break
        if end is not None:
            expected = port_name.replace("scan_in", "scan_out")
            report.result(end == expected, "chain %s -> %s, %d flops" % (port_name, end, length))
            chains.append(length)

    report.result(len(chains) == chains_wanted, "%d scan chains of the %s's own flops (rule %d)" % (len(chains), level, chains_wanted))
    off = [name for name, chain in flops.items() if chain is None and not matches(name, kept_off)]
    report.result(not off, "every scan flop is on a chain (%d of %d off)" % (len(off), len(flops)))
    if chains:
        spread = (max(chains) - min(chains)) / max(max(chains), 1)
        report.result(spread <= 0.05, "chain lengths %d to %d, spread %.1f%% (rule 5%%)" % (min(chains), max(chains), 100 * spread))

    if level == "top":
        tiles = [c for c in design.components.values() if macros[c.master].cls.startswith("BLOCK") and c.master == settings["tile_master"]]
        wanted = chains_wanted * len(tiles)
        report.result(block_chains == wanted, "%d scan inputs reach tile chains (rule %d for %d tiles)" % (block_chains, wanted, len(tiles)))
        outputs_from_tiles = 0
        for port_name, port in design.pins.items():
            if port_name.startswith("scan_out[") and port.net and port.net in design.nets:
                source = netlist.scan_source(port.net)
                if source is not None and source[0] == "block":
                    outputs_from_tiles += 1
        report.result(outputs_from_tiles == wanted, "%d scan outputs come from tile chains (rule %d)" % (outputs_from_tiles, wanted))

    # scan enable tree
    enable = design.pins.get(settings["scan_enable"])
    if enable is None or not enable.net:
        report.result(False, "scan enable port %s has a net" % settings["scan_enable"])
        return
    direct = [t for t in design.nets[enable.net].terms if t[0] != "PIN"]
    limit = int(settings["scan_enable_fanout"])
    report.result(len(direct) <= limit, "scan enable drives %d loads directly, through a tree beyond (rule %d)" % (len(direct), limit))
    unreached = 0
    for name in flops:
        if matches(name, kept_off):
            continue
        source = netlist.net_of.get((name, "SE"))
        origin = netlist.scan_source(source) if source else None
        if origin != ("port", settings["scan_enable"]):
            unreached += 1
    report.result(unreached == 0, "every scan flop's SE comes from %s (%d do not)" % (settings["scan_enable"], unreached))


# LEVEL RULES

def cell_area(design, macros, skip_taps=True):
    area = 0.0
    for component in design.components.values():
        master = macros[component.master]
        if master.cls.startswith("BLOCK"):
            continue
        if skip_taps and "WELLTAP" in master.cls:
            continue
        if "SPACER" in master.cls or master.name.startswith(("FILLER", "DECAP")):
            continue
        area += master.width * master.height
    return area


def row_area(design, macros):
    site_height = 0.27
    return sum((x1 - x0) * site_height for x0, y0, x1, y1 in design.rows)


def check_common(report, design, macros, settings, level, stage):
    die_box = bounding_box(design.die)
    unplaced = [c.name for c in design.components.values() if c.status == "UNPLACED"]
    report.result(not unplaced, "every instance placed (%d unplaced)" % len(unplaced))

    highest = top_layer(settings["route_signal_layers"])
    report.result(highest == {"tile": "M5", "top": "M7"}[level], "signal routing ends at %s (rule %s)" % (highest, {"tile": "M5", "top": "M7"}[level]))
    above = [p.name for p in design.pins.values() if p.use == "SIGNAL" and layer_number(p.layer) > layer_number(highest)]
    report.result(not above, "signal pins on %s or below (%d above)" % (highest, len(above)))
    routed_above = [n.name for n in design.nets.values() if any(layer_number(l) > layer_number(highest) for l in n.layers)]
    report.result(not routed_above, "signal wires on %s or below (%d nets above)" % (highest, len(routed_above)))
    unplaced_pins = [p.name for p in design.pins.values() if not p.placed]
    report.result(not unplaced_pins, "every pin placed (%d not)" % len(unplaced_pins))

    plain = [c.name for c in design.components.values() if c.master.startswith("DFFHQN")]
    report.result(not plain, "no plain DFFHQN flop left after the scan swap (%d left)" % len(plain))
    if stage != "floorplan":
        check_scan(report, design, macros, settings, level)
    return die_box


def check_tile(report, design, macros, settings, stage):
    die_box = check_common(report, design, macros, settings, "tile", stage)
    report.result(abs(float(settings["core_utilization"]) - 0.62) < 1e-6, "starting utilization setting %s (rule 0.62)" % settings["core_utilization"])

    rows = design.rows
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    width, height = core[2] - core[0], core[3] - core[1]
    report.result(abs(width / height - 1.0) <= 0.03, "core %.2f x %.2f um, aspect %.3f (rule near square, within 3%%)" % (width, height, width / height))

    utilization = cell_area(design, macros) / (width * height)
    if stage == "floorplan":
        report.result(0.61 <= utilization <= 0.63, "floorplan utilization %.1f%% without taps and fill (rule 62%% +- 1)" % (100 * utilization))
    else:
        report.result(0.61 <= utilization <= 0.75, "placed utilization %.1f%% without taps and fill (rule 61 to 75%%, room for the tree and repair)" % (100 * utilization))

    sides = {"west": settings["pins_west"], "east": settings["pins_east"], "south": settings["pins_south"] + [settings["pin_clock"]]}
    wrong = []
    off_edge = []
    for pin in design.pins.values():
        if pin.use != "SIGNAL":
            continue
        edge, distance = pin_edge(pin, die_box)
        if distance > 0.5:
            off_edge.append(pin.name)
        wanted = [side for side, patterns in sides.items() if matches(pin.name, patterns)]
        if not wanted or edge != wanted[0]:
            wrong.append("%s:%s" % (pin.name, edge))
    report.result(not off_edge, "signal pins on the die edge (%d not)" % len(off_edge))
    named = "; ".join("%s %s" % (" ".join(patterns), side) for side, patterns in sides.items() if patterns)
    report.result(not wrong, "pin sides: %s (%d wrong%s)" % (named, len(wrong), (": " + " ".join(wrong[:5])) if wrong else ""))

    clock = design.pins.get(settings["pin_clock"])
    if clock is None:
        report.result(False, "clock pin %s exists" % settings["pin_clock"])
    else:
        middle = (die_box[0] + die_box[2]) / 2
        offset = abs(clock.x - middle)
        report.result(pin_edge(clock, die_box)[0] == "south" and offset <= 0.02 * (die_box[2] - die_box[0]),
                      "clock pin at x %.2f, %.2f um from the middle of the south edge (rule 2%% of the width)" % (clock.x, offset))

    keepout = float(settings["pin_corner_keepout"])
    cornered = [p.name for p in design.pins.values() if p.use == "SIGNAL" and
                min(p.x - die_box[0], die_box[2] - p.x) < keepout and min(p.y - die_box[1], die_box[3] - p.y) < keepout]
    report.result(not cornered, "no pin within %.1f um of a corner (%d)" % (keepout, len(cornered)))

    supply_layers = set()
    for net in ("VDD", "VSS"):
        supply_layers |= design.special_layers.get(net, set())
    allowed = {"M1", "M2", settings["pdn_strap_layer"]}
    report.result(supply_layers and supply_layers <= allowed, "supply wires on %s (rule M1/M2 rails, straps on %s)" % (" ".join(sorted(supply_layers)), settings["pdn_strap_layer"]))
    supply_pins = [p for p in design.pins.values() if p.use in ("POWER", "GROUND")]
    report.result(bool(supply_pins) and all(p.layer == "M5" for p in supply_pins), "supply pins on M5 (%s)" % " ".join(sorted({p.layer for p in supply_pins})))


def check_top(report, design, macros, settings, stage):
    die_box = check_common(report, design, macros, settings, "top", stage)
    x0, y0, x1, y1 = die_box

    # outline
    points = design.die
    is_l = len(points) == 6
    notch = None
    if is_l:
        inner = [p for p in points if x0 + TOLERANCE < p[0] < x1 - TOLERANCE and y0 + TOLERANCE < p[1] < y1 - TOLERANCE]
        if len(inner) == 1:
            notch = inner[0]
    ok = notch is not None and abs(notch[0] - (x0 + x1) / 2) <= 0.03 * (x1 - x0) and abs(notch[1] - (y0 + y1) / 2) <= 0.03 * (y1 - y0)
    if ok:
        corners = {(round(p[0], 3), round(p[1], 3)) for p in points}
        ok = (round(x1, 3), round(y1, 3)) not in corners
    report.result(ok, "die is an L with the north-east quarter notched (%d vertices, inner corner %s)" % (len(points), notch))
    notch_box = (notch[0], notch[1], x1, y1) if notch else (x1, y1, x1, y1)

    # macros
    blocks = {n: c for n, c in design.components.items() if macros[c.master].cls.startswith("BLOCK")}
    tiles = {n: c for n, c in blocks.items() if c.master == settings["tile_master"]}
    counts = {}
    for component in blocks.values():
        counts[component.master] = counts.get(component.master, 0) + 1
    wanted = {settings["tile_master"]: 8, settings["alpha_master"]: 24, settings["sample_master"]: 8, settings["store_master"]: 1}
    report.result(counts == wanted, "blocks %s (rule %s)" % (counts, wanted))
    loose = [n for n, c in blocks.items() if c.status not in ("FIXED", "FIRM")]
    report.result(not loose, "every block fixed (%d not)" % len(loose))
    bad_orient = [n for n, c in blocks.items() if c.orient not in ("N", "FN")]
    report.result(not bad_orient, "every block in R0 or MY (%d not: %s)" % (len(bad_orient), " ".join(bad_orient[:4])))

    boxes = {n: footprint(c, macros[c.master]) for n, c in blocks.items()}
    tile_boxes = {n: boxes[n] for n in tiles}
    overlapping = [(a, b) for a in boxes for b in boxes if a < b and overlap(boxes[a], boxes[b])]
    report.result(not overlapping, "blocks overlap nothing (%d pairs)" % len(overlapping))
    in_notch = [n for n in boxes if overlap(boxes[n], notch_box)]
    report.result(not in_notch, "no block in the notch (%d)" % len(in_notch))

    # pin edges across the memory channels, and the store in the hub
    west_tiles = sorted((b for b in tile_boxes.values() if b[2] <= notch_box[0] + TOLERANCE), key=lambda b: b[1])
    hub_top = west_tiles[0][1] if west_tiles else y0
    hub_right = notch_box[0]
    lane_macros = {n: boxes[n] for n, c in blocks.items() if c.master not in (settings["tile_master"], settings["store_master"])}
    for name, component in blocks.items():
        master = macros[component.master]
        if component.master == settings["tile_master"]:
            continue
        box = boxes[name]
        edge = macro_pin_edge(master)
        direction = facing(edge, component.orient) if edge else None
        if component.master == settings["store_master"]:
            inside = box[2] <= hub_right + TOLERANCE and box[3] <= hub_top + TOLERANCE
            report.result(inside and direction == "west", "store %s in the hub with its pins facing the west ports (%s)" % (name, direction))
            continue
        best = None
        lane = lane_of(name)
        for other_name, other in lane_macros.items():
            if other_name == name or lane_of(other_name) != lane or min(box[3], other[3]) - max(box[1], other[1]) < 1.0:
                continue
            if direction == "east":
                gap = other[0] - box[2]
            elif direction == "west":
                gap = box[0] - other[2]
            else:
                continue
            if gap >= -TOLERANCE and (best is None or gap < best[1]):
                best = (other_name, gap)
        ok = best is not None and best[1] <= MEMORY_CHANNEL_LIMIT
        report.result(ok, "%s pins face %s across a memory channel toward %s (rule at most %.0f um)" % (
            name, direction, "%s, %.1f um away" % best if best else "no macro", MEMORY_CHANNEL_LIMIT))

    # channels between stacked tiles
    limit = 12.0
    gaps = []
    for a, box_a in tile_boxes.items():
        above = [b for b, box_b in tile_boxes.items() if b != a and box_b[1] >= box_a[3] - TOLERANCE and
                 min(box_a[2], box_b[2]) - max(box_a[0], box_b[0]) > 0.5 * (box_a[2] - box_a[0])]
        if above:
            nearest = min(tile_boxes[b][1] - box_a[3] for b in above)
            gaps.append(nearest)
    report.result(bool(gaps) and max(gaps) <= limit, "channels between stacked tiles %s um (rule at most %.0f)" % (
        " ".join("%.2f" % g for g in sorted(gaps)), limit))

    # keep-outs
    halo = float(settings["macro_halo"])
    in_keepout = 0
    in_notch_cells = 0
    for name, component in design.components.items():
        master = macros[component.master]
        if master.cls.startswith("BLOCK"):
            continue
        box = footprint(component, master)
        if overlap(box, notch_box):
            in_notch_cells += 1
        for block_box in boxes.values():
            grown = (block_box[0] - halo, block_box[1] - halo, block_box[2] + halo, block_box[3] + halo)
            if overlap(box, grown):
                in_keepout += 1
                break
    report.result(in_notch_cells == 0, "no cell in the notch (%d)" % in_notch_cells)
    report.result(in_keepout == 0, "no cell within the %.1f um halo of a block (%d)" % (halo, in_keepout))

    # pins
    wrong = []
    for pin in design.pins.values():
        if pin.use != "SIGNAL":
            continue
        if pin.x <= x0 + 0.5:
            edge = "west"
        elif pin.y <= y0 + 0.5:
            edge = "south"
        else:
            edge = "other"
        if matches(pin.name, settings["pins_west"]):
            if edge != "west" or pin.y > hub_top:
                wrong.append("%s:%s@%.0f" % (pin.name, edge, pin.y))
        elif matches(pin.name, settings["pins_south"]):
            if edge != "south" or pin.x > hub_right:
                wrong.append("%s:%s@%.0f" % (pin.name, edge, pin.x))
        else:
            wrong.append("%s:unassigned" % pin.name)
    report.result(not wrong, "in, scan, clock and reset on the west edge and out on the south edge beside the hub (%d wrong%s)" % (
        len(wrong), (": " + " ".join(wrong[:5])) if wrong else ""))

    supply_layers = set()
    for net in ("VDD", "VSS"):
        supply_layers |= design.special_layers.get(net, set())
    report.result({"M6", "M7", "M8", "M9"} <= supply_layers, "supply straps on M6 and M7 and a mesh on M8 and M9 (%s)" % " ".join(sorted(supply_layers)))
    supply_pins = [p for p in design.pins.values() if p.use in ("POWER", "GROUND")]
    report.result(bool(supply_pins) and all(p.layer == "M9" for p in supply_pins), "supply pins on M9 (%s)" % " ".join(sorted({p.layer for p in supply_pins})))


def main():
    parser = argparse.ArgumentParser(description="Holds a layout to the floorplan and scan rules of its level.")
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--stage", choices=("floorplan", "place"), required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(arguments.settings)
        macros = read_lef(arguments.lef)
        design = read_def(arguments.def_path)
        missing = sorted({c.master for c in design.components.values()} - set(macros))
        if missing:
            raise RuntimeError("no LEF for " + " ".join(missing[:5]))
        if not design.die or not design.rows:
            raise RuntimeError("the DEF has no die area or no rows")
        if arguments.level == "tile":
            check_tile(report, design, macros, settings, arguments.stage)
        else:
            check_top(report, design, macros, settings, arguments.stage)
    except (OSError, KeyError, ValueError, RuntimeError, IndexError) as error:
        print("FAIL the check could not run: %s: %s" % (type(error).__name__, error))
        return 2
    print("%d misses" % report.misses)
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
