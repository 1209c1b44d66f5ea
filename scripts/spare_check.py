#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_classes import LayoutError, plain, synthesized_names
from layout_db import footprint, read_def, read_lef, read_settings

SPARE_NAME = re.compile(r"^spare_(\d{2,})_(\d+)$")
TIE_NAME = re.compile(r"^spare_(\d{2,})_tie(\d+)$")
REPEATER_MASTER = re.compile(r"^(BUFx|HB\dx|INVx|CKINV|CKBUF)")
SECTION = re.compile(r"^#\s*([A-Z][A-Z0-9 ]*)\s*$")
PERCENTILES = (50, 90, 99)
REACH_MEASURE = ("reach: Manhattan, from a cell's centre to the centre of the nearest free spare of each master of a\n"
                 "complete cluster, the farthest master counting; a fix wires its ends to the spares that it takes,\n"
                 "and a cluster that the legalizer split may hold no spare at its centre")
SHOWN = 5


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.misses = 0

    def result(self, ok, text):
        print(("PASS " if ok else "FAIL ") + text)
        if not ok:
            self.misses += 1


def table(header, rows):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    for row in cells:
        line = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        print("  ".join(line).rstrip())


def listed(items):
    shown = " ".join(items[:SHOWN])
    return (": " + shown + (" ..." if len(items) > SHOWN else "")) if items else ""


def short(master):
    return master.replace("_ASAP7_75t_L", "").replace("_ASAP7_75t_SL", "_SL")


# SETTINGS
def spare_values(path):
    """The set lines of the SPARES section, braced values across lines included."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = None
    for number, line in enumerate(lines):
        found = SECTION.match(line)
        if found and found.group(1).strip() == "SPARES":
            start = number + 1
            break
    if start is None:
        raise Unreadable(f"{path} has no SPARES section")

    values = {}
    statement, first = "", 0
    for number in range(start, len(lines)):
        line = lines[number]
        if not statement and SECTION.match(line):
            break
        text = re.sub(r";\s*#.*$", "", line).strip()
        if not statement and (not text or text.startswith("#")):
            continue
        if not statement:
            first = number + 1
        statement = (statement + " " + text).strip()
        if statement.count("{") > statement.count("}"):
            continue
        found = re.match(r"^set\s+(\w+)\s+(.+)$", statement)
        if not found or "$" in statement or "[" in statement:
            raise Unreadable(f"{path} line {first}: unparsed line in SPARES: {statement[:60]}")
        name, value = found.groups()
        if value.startswith("{") and value.endswith("}"):
            inner = value[1:-1]
            if "{" in inner or "}" in inner:
                raise Unreadable(f"{path} line {first}: nested list in {name}")
            values[name] = inner.split()
        elif len(value.split()) == 1:
            values[name] = value
        else:
            raise Unreadable(f"{path} line {first}: unparsed value of {name}")
        statement = ""
    if statement:
        raise Unreadable(f"{path}: SPARES ends inside a braced value")
    return values


def spare_settings(path):
    values = spare_values(path)
    for name in ("spare_cluster", "spare_tie_master", "spare_tie_fanout", "spare_reach"):
        if name not in values:
            raise Unreadable(f"{path}: no {name} in SPARES")
    pairs = values["spare_cluster"]
    if not isinstance(pairs, list) or not pairs or len(pairs) % 2:
        raise Unreadable(f"{path}: spare_cluster is not a list of master and count pairs")
    cluster = {}
    for master, count in zip(pairs[0::2], pairs[1::2]):
        if not count.isdigit() or int(count) < 1 or master in cluster:
            raise Unreadable(f"{path}: spare_cluster entry {master} {count}")
        cluster[master] = int(count)
    try:
        fanout = int(values["spare_tie_fanout"])
        reach = float(values["spare_reach"])
    except (TypeError, ValueError):
        raise Unreadable(f"{path}: spare_tie_fanout or spare_reach is not a number")
    if fanout < 1 or reach <= 0 or not isinstance(values["spare_tie_master"], str):
        raise Unreadable(f"{path}: spare_tie_master, spare_tie_fanout or spare_reach out of range")

    others = read_settings(path)
    clock_port = values.get("spare_clock_port") or others.get("clock_port") or others.get("pin_clock")
    if not isinstance(clock_port, str):
        raise Unreadable(f"{path}: no spare_clock_port, clock_port or pin_clock")
    return cluster, values["spare_tie_master"], fanout, reach, clock_port


# LAYOUT
def declared_counts(path):
    """Entries that the DEF declares, so that a file cut short is not read as a small layout."""
    counts = {}
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 3 and words[0] in ("COMPONENTS", "NETS") and words[2] == ";":
                counts[words[0]] = int(words[1])
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
    if not ended:
        raise Unreadable(f"{path}: no END DESIGN, the file is cut short")
    for section in ("COMPONENTS", "NETS"):
        if section not in counts:
            raise Unreadable(f"{path}: no {section} section")
    return counts


class Level:
    def __init__(self, design, macros):
        self.macros = macros
        self.ports = {plain(name): pin for name, pin in design.pins.items()}
        self.cells = {}
        for name, component in design.components.items():
            self.cells[plain(name)] = component
        self.net_of = {}
        self.terms = {}
        for net in design.nets.values():
            terms = [(plain(inst), pin) for inst, pin in net.terms]
            self.terms[net.name] = terms
            for term in terms:
                self.net_of[term] = net.name

    def master(self, name):
        return self.macros[self.cells[name].master]

    def inputs(self, name):
        master = self.master(name)
        return [pin for pin, way in master.pins.items()
                if way == "INPUT" and master.pin_use.get(pin) not in ("POWER", "GROUND")]

    def outputs(self, name):
        return [pin for pin, way in self.master(name).pins.items() if way == "OUTPUT"]

    def clock_pins(self, name):
        master = self.master(name)
        return [pin for pin in self.inputs(name) if master.pin_use.get(pin) == "CLOCK"]

    def driver(self, net):
        for inst, pin in self.terms.get(net, []):
            if inst == "PIN":
                port = self.ports.get(plain(pin))
                if port is not None and port.direction == "INPUT":
                    return inst, pin
            elif inst in self.cells and self.master(inst).pins.get(pin) == "OUTPUT":
                return inst, pin
        return None

    def loads(self, net):
        found = []
        for inst, pin in self.terms.get(net, []):
            if inst == "PIN":
                port = self.ports.get(plain(pin))
                if port is None or port.direction != "INPUT":
                    found.append((inst, pin))
            elif inst in self.cells and self.master(inst).pins.get(pin) == "INPUT":
                found.append((inst, pin))
        return found

    def clock_source(self, net):
        """Port that drives a net through buffers, inverters and clock gates, or what stops the trace."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            source = self.driver(net)
            if source is None:
                return "undriven"
            inst, pin = source
            if inst == "PIN":
                return "port:" + plain(pin)
            clocks = self.clock_pins(inst)
            inputs = self.inputs(inst)
            if clocks:
                net = self.net_of.get((inst, clocks[0]))
            elif len(inputs) == 1 and len(self.outputs(inst)) == 1 and REPEATER_MASTER.match(self.master(inst).name):
                net = self.net_of.get((inst, inputs[0]))
            else:
                return f"{inst}({self.master(inst).name})"
        return "loop" if net is not None else "open"

    def centre(self, name):
        x0, y0, x1, y1 = footprint(self.cells[name], self.master(name))
        return (x0 + x1) / 2, (y0 + y1) / 2


def standard(master):
    return master.cls.startswith("CORE")


def physical_only(master):
    return "WELLTAP" in master.cls or "SPACER" in master.cls or master.name.startswith(("FILLER", "DECAP"))


def percentile(ordered, share):
    return ordered[max(0, math.ceil(share / 100 * len(ordered)) - 1)]


# RULES
def check(report, level, placed, synthesized, settings, title):
    wanted, tie_master, tie_fanout, reach, clock_port = settings
    spares = {}
    ties = {}
    strays = []
    for name in sorted(level.cells):
        if not name.startswith("spare_"):
            continue
        spare, tie = SPARE_NAME.match(name), TIE_NAME.match(name)
        if spare:
            spares[name] = spare.group(1)
        elif tie:
            ties[name] = tie.group(1)
        else:
            strays.append(name)
    clusters = sorted(set(spares.values()) | set(ties.values()))
    flops = {name for name in spares if level.clock_pins(name)}

    # tie nets
    tie_of_net = {}
    for name in ties:
        for pin in level.outputs(name):
            net = level.net_of.get((name, pin))
            if net is not None:
                tie_of_net[net] = name

    free = {}
    for name in spares:
        clocks = level.clock_pins(name)
        tied = all(level.net_of.get((name, pin)) in tie_of_net for pin in level.inputs(name) if pin not in clocks)
        open_outputs = all((name, pin) not in level.net_of for pin in level.outputs(name))
        free[name] = tied and open_outputs

    print(title)
    print()

    # by master
    print("SPARES BY MASTER")
    masters = list(wanted) + sorted({level.cells[name].master for name in spares} - set(wanted))
    rows = []
    for master in masters:
        names = [name for name in spares if level.cells[name].master == master]
        count = sum(free[name] for name in names)
        rows.append([master, len(names), count, len(names) - count])
    table(["master", "count", "free", "used"], rows)
    gates = [name for name in spares if name not in flops]
    free_gates = sum(free[name] for name in gates)
    free_flops = sum(free[name] for name in flops)
    print()
    print("spare gates, flops apart   %d, %d free" % (len(gates), free_gates))
    print("spare flops                %d, %d free" % (len(flops), free_flops))
    print("spare ties                 %d" % len(ties))

    own = [name for name in level.cells if standard(level.master(name)) and not physical_only(level.master(name))]
    ratio = free_gates / len(own) if own else 0.0
    report.result(ratio >= 0.01, "free spare gates %d against %d own placed cells, %.2f%% (rule at least 1%%)"
                  % (free_gates, len(own), 100 * ratio))
    print()

    # by cluster
    print("SPARES BY CLUSTER")
    locations = {}
    complete = []
    short_of = {}
    rows = []
    for cluster in clusters:
        members = [name for name, owner in spares.items() if owner == cluster]
        counts = Counter(level.cells[name].master for name in members if free[name])
        boxes = [footprint(level.cells[name], level.master(name)) for name in members]
        if boxes:
            locations[cluster] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                                  (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
        full = bool(boxes) and all(counts[master] >= count for master, count in wanted.items())
        if full:
            complete.append(cluster)
        else:
            short_of[cluster] = ",".join("%s=%d/%d" % (short(master), counts[master], count)
                                         for master, count in wanted.items() if counts[master] < count) or "empty"
        where = locations.get(cluster)
        rows.append([cluster, "%.2f" % where[0] if where else "-", "%.2f" % where[1] if where else "-"]
                    + [counts[master] for master in wanted]
                    + [sum(1 for owner in ties.values() if owner == cluster), "yes" if full else "no"])
    table(["cluster", "x um", "y um"] + [short(master) for master in wanted] + ["ties", "complete"], rows)
    print("free spares counted; a complete cluster holds %s"
          % ", ".join("%d %s" % (count, short(master)) for master, count in wanted.items()))
    print()

    # reach
    print("REACH")
    print(REACH_MEASURE)
    distances, _ = reach_figures(level, placed, wanted, spares, free)
    beyond = print_reach(distances, complete, reach, synthesized)
    far = ["%s=%.1f" % (name, distance) for distance, name, _ in reversed(beyond)]
    report.result(bool(complete) and not beyond, "every placed cell within %.1f um of a complete cluster (%s)" % (
        reach, "%d beyond%s" % (len(beyond), listed(far)) if complete else "no complete cluster"))
    print()

    # completeness
    print("CLUSTERS")
    incomplete = ["%s:%s" % item for item in sorted(short_of.items())]
    report.result(bool(clusters) and not incomplete, "every cluster complete (%s)" % (
        "%d of %d not%s" % (len(incomplete), len(clusters), listed(incomplete)) if clusters else "no cluster"))
    flopless = [cluster for cluster in clusters
                if not any(free[name] and spares[name] == cluster for name in flops)]
    report.result(bool(clusters) and not flopless, "a free spare flop in every cluster (%s)" % (
        "%d without%s" % (len(flopless), listed(flopless)) if clusters else "no cluster"))
    print()

    # tie-offs
    print("TIE-OFFS")
    untied = []
    for name in sorted(spares):
        clocks = level.clock_pins(name)
        for pin in level.inputs(name):
            if pin in clocks:
                continue
            net = level.net_of.get((name, pin))
            if net is None:
                untied.append(f"{name}/{pin}:open")
            elif net not in tie_of_net:
                untied.append(f"{name}/{pin}:{net}")
            elif ties[tie_of_net[net]] != spares[name]:
                untied.append(f"{name}/{pin}:{tie_of_net[net]}")
    report.result(not untied, "every spare input but the flops' clock on a tie of its own cluster (%d not%s)"
                  % (len(untied), listed(untied)))

    fanouts = {}
    strangers = []
    for net, tie in sorted(tie_of_net.items()):
        loads = level.loads(net)
        fanouts[tie] = len(loads)
        for inst, pin in loads:
            if spares.get(inst) != ties[tie]:
                strangers.append(f"{tie}>{inst}/{pin}")
    heaviest = max(fanouts.values(), default=0)
    print("ties with loads %d of %d, most loads %d" % (len(fanouts), len(ties), heaviest))
    over = sorted(f"{tie}={count}" for tie, count in fanouts.items() if count > tie_fanout)
    report.result(not over, "no spare tie drives more than %d inputs (%d do%s)" % (tie_fanout, len(over), listed(over)))
    report.result(not strangers, "every load of a spare tie is a spare of its own cluster (%d not%s)"
                  % (len(strangers), listed(strangers)))

    unclocked = []
    for name in sorted(flops):
        for pin in level.clock_pins(name):
            net = level.net_of.get((name, pin))
            source = level.clock_source(net) if net is not None else "open"
            if source != "port:" + clock_port:
                unclocked.append(f"{name}/{pin}:{source}")
    report.result(bool(flops) and not unclocked, "every spare flop's clock on the tree from port %s (%s)" % (
        clock_port, "%d not%s" % (len(unclocked), listed(unclocked)) if flops else "no spare flop"))
    print()

    # outputs and scan
    print("OUTPUTS AND SCAN")
    driving = sorted(f"{name}/{pin}:{level.net_of[(name, pin)]}" for name in spares for pin in level.outputs(name)
                     if (name, pin) in level.net_of)
    report.result(not driving, "no spare output on a net (%d connected%s)" % (len(driving), listed(driving)))
    chained = []
    for name in sorted(flops):
        scan_in = level.net_of.get((name, "SI"))
        if "SI" not in level.inputs(name) or scan_in not in tie_of_net:
            chained.append(f"{name}/SI")
        chained += [f"{name}/{pin}" for pin in level.outputs(name) if (name, pin) in level.net_of]
    report.result(not chained, "no spare flop on a scan chain, SI tied and QN open (%d pins not%s)"
                  % (len(chained), listed(chained)))
    print()

    # names and masters
    print("NAMES AND MASTERS")
    report.result(not strays, "every spare_ instance named spare_<CC>_<n> or spare_<CC>_tie<n> (%d not%s)"
                  % (len(strays), listed(strays)))
    foreign = sorted(f"{name}:{level.cells[name].master}" for name in spares if level.cells[name].master not in wanted)
    report.result(not foreign, "every spare of a master in spare_cluster (%d not%s)" % (len(foreign), listed(foreign)))
    wrong_ties = sorted(f"{name}:{level.cells[name].master}" for name in ties if level.cells[name].master != tie_master)
    report.result(not wrong_ties, "every spare tie a %s (%d not%s)" % (tie_master, len(wrong_ties), listed(wrong_ties)))


# METAL-ONLY CHANGE
QUADRANTS = (("south-west", False, False), ("south-east", True, False), ("north-west", False, True),
             ("north-east", True, True))
LANE = re.compile(r"\[(\d+)\]")


def read_layout(path, macros):
    counts = declared_counts(path)
    design = read_def(path)
    if len(design.components) != counts["COMPONENTS"] or len(design.nets) != counts["NETS"]:
        raise Unreadable("%s: %d components and %d nets read of %d and %d declared" % (
            path, len(design.components), len(design.nets), counts["COMPONENTS"], counts["NETS"]))
    missing = sorted({c.master for c in design.components.values()} - set(macros))
    if missing:
        raise Unreadable("%s: no LEF for %s" % (path, " ".join(missing[:5])))
    return design, Level(design, macros)


def read_used(path):
    """Spare names from the ECO stage's spares.json, or one a line from a text list."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    if text.lstrip().startswith("{"):
        try:
            used = json.loads(text)["used"]
        except (ValueError, KeyError, TypeError) as error:
            raise Unreadable(f"{path}: no list of used spares: {error}")
        if not isinstance(used, list) or not all(isinstance(name, str) for name in used):
            raise Unreadable(f"{path}: 'used' is not a list of names")
        return set(used)
    used = set()
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if len(line.split()) != 1:
            raise Unreadable(f"{path} line {number}: unparsed line: {line[:60]}")
        used.add(line)
    return used


class Regions:
    """Tile: the quadrant of the core. Top: the part of a tile slot, or the hub."""

    def __init__(self, design, level, tile_master):
        self.tiles = []
        for name, cell in level.cells.items():
            if tile_master and cell.master == tile_master:
                found = LANE.search(name)
                lane = found.group(1) if found else name
                box = footprint(cell, level.master(name))
                prefix = name.rsplit(".", 1)[0] + "."
                macros = sorted(footprint(other, level.master(each)) for each, other in level.cells.items()
                                if each.startswith(prefix) and each != name and level.master(each).cls.startswith("BLOCK"))
                self.tiles.append((lane, box, macros))
        if self.tiles:
            pitches = sorted({round(b[1][1] - a[1][1], 3) for a in self.tiles for b in self.tiles
                              if abs(a[1][0] - b[1][0]) < 1e-3 and b[1][1] > a[1][1]})
            self.pitch = pitches[0] if pitches else max(box[3] - box[1] for _, box, _ in self.tiles)
            west = min(box[0] for _, box, _ in self.tiles)
            self.hub_top = min(box[1] for _, box, _ in self.tiles if abs(box[0] - west) < 1e-3)
            self.east_column = min([min([m[0] for m in macros] + [box[0]]) for _, box, macros in self.tiles
                                    if abs(box[0] - west) >= 1e-3] or [math.inf])
        else:
            # A layout without rows is split by its die.
            points = design.rows and [corner for row in design.rows for corner in (row[:2], row[2:])] or design.die
            if not points:
                raise Unreadable("no ROW and no DIEAREA in the DEF, so no core to split into quadrants")
            self.core = (min(p[0] for p in points), min(p[1] for p in points),
                         max(p[0] for p in points), max(p[1] for p in points))

    def of(self, x, y):
        if not self.tiles:
            x0, y0, x1, y1 = self.core
            east, north = x >= (x0 + x1) / 2, y >= (y0 + y1) / 2
            return next(name for name, e, n in QUADRANTS if (e, n) == (east, north))
        best = None
        for lane, box, macros in self.tiles:
            west = min([m[0] for m in macros] + [box[0]])
            inside = west - 1 <= x <= box[2] + (self.pitch - (box[3] - box[1])) and box[1] <= y < box[1] + self.pitch
            if inside:
                best = (lane, box, macros)
                break
        if best is None:
            if y < self.hub_top and x < self.east_column:
                return "hub"
            lane = min(self.tiles, key=lambda t: max(t[1][0] - x, 0, x - t[1][2]) + max(t[1][1] - y, 0, y - t[1][3]))[0]
            return "lane %s slot edge" % lane
        lane, box, macros = best
        if y >= box[3]:
            return "lane %s stack channel" % lane
        if x >= box[2]:
            return "lane %s east strip" % lane
        if x >= box[0]:
            return "lane %s beside the tile" % lane
        if macros:
            first = min(m[0] for m in macros)
            west_group = [m for m in macros if abs(m[0] - first) < 1e-3]
            east_group = [m for m in macros if abs(m[0] - first) >= 1e-3]
            channel = (max(m[2] for m in west_group), min((m[0] for m in east_group), default=box[0]))
            if channel[0] <= x < channel[1]:
                return "lane %s memory channel" % lane
            if east_group and max(m[2] for m in east_group) <= x:
                return "lane %s clock corridor" % lane
        return "lane %s macro rows" % lane


def spare_parts(level):
    spares, ties = {}, {}
    for name in level.cells:
        spare, tie = SPARE_NAME.match(name), TIE_NAME.match(name)
        if spare:
            spares[name] = spare.group(1)
        elif tie:
            ties[name] = tie.group(1)
    return spares, ties


def placement(cell):
    return "%s@%.3f,%.3f,%s" % (cell.master, cell.x, cell.y, cell.orient)


def placed_cells(level):
    """Every placed standard cell but the spares, their ties, taps, fill and decap."""
    return sorted(name for name in level.cells if standard(level.master(name))
                  and not physical_only(level.master(name)) and not name.startswith("spare_"))


def reach_figures(level, placed, wanted, spares, free):
    """Distance from each placed cell to the nearest complete cluster, by the cluster's farthest master."""
    members = {}
    for name, cluster in spares.items():
        if free[name] and level.cells[name].master in wanted:
            members.setdefault(cluster, {}).setdefault(level.cells[name].master, []).append(level.centre(name))
    complete, bounds = [], {}
    for cluster in sorted(set(spares.values())):
        by_master = members.get(cluster, {})
        if all(len(by_master.get(master, [])) >= count for master, count in wanted.items()):
            complete.append(cluster)
            points = [point for master in wanted for point in by_master[master]]
            bounds[cluster] = (min(p[0] for p in points), min(p[1] for p in points),
                               max(p[0] for p in points), max(p[1] for p in points))

    # A cluster is no nearer than the box of its free spares, so the exact
    # measure runs only on clusters whose box lies nearer than the best so far.
    distances = []
    for name in placed:
        x, y = level.centre(name)
        order = sorted((max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3]), cluster)
                       for cluster, box in bounds.items())
        best = (math.inf, None)
        for bound, cluster in order:
            if bound >= best[0]:
                break
            distance = max(min(abs(x - px) + abs(y - py) for px, py in members[cluster][master]) for master in wanted)
            if distance < best[0]:
                best = (distance, cluster)
        distances.append((best[0], name, best[1]))
    distances.sort()
    return distances, complete


def print_reach(distances, complete, reach, synthesized=None):
    print("placed cells %d, spares, ties, taps, fill and decap aside; complete clusters %d" % (len(distances), len(complete)))
    if not complete:
        print("no complete cluster")
        return []
    groups = [("all", distances)]
    if synthesized is not None:
        groups += [("synthesized", [entry for entry in distances if entry[1] in synthesized]),
                   ("added after synthesis", [entry for entry in distances if entry[1] not in synthesized])]
    for label, group in groups:
        if not group:
            print("%s: none" % label)
            continue
        worst = group[-1]
        ordered = [entry[0] for entry in group]
        print("%s: %d cells, worst %s %.2f um from cluster %s, percentiles %s" % (
            label, len(group), worst[1], worst[0], worst[2],
            ", ".join("%d%% %.2f" % (share, percentile(ordered, share)) for share in PERCENTILES)))
    beyond = [entry for entry in distances if entry[0] > reach]
    print("beyond %.1f um: %d" % (reach, len(beyond)))
    return beyond


def eco_check(report, base, patched, settings, min_gates, named, regions, title):
    wanted, tie_master, tie_fanout, reach, clock_port = settings
    spares, ties = spare_parts(base)
    patched_spares, patched_ties = spare_parts(patched)
    print(title)
    print()

    # base layers
    print("BASE LAYERS")
    changed = []
    for name in sorted(spares) + sorted(ties):
        before, after = base.cells[name], patched.cells.get(name)
        if after is None:
            changed.append(f"{name}:missing")
        elif placement(before) != placement(after):
            changed.append(f"{name}:{placement(before)}->{placement(after)}")
    changed += [f"{name}:added" for name in sorted(set(patched_spares) - set(spares))]
    changed += [f"{name}:added" for name in sorted(set(patched_ties) - set(ties))]
    report.result(not changed, "every spare and spare tie of the base kept with its master, place and orientation "
                               "(%d not%s)" % (len(changed), listed(changed)))
    print()
    kept = {name: owner for name, owner in spares.items() if name in patched.cells}

    # free and used
    tie_of_net = {}
    for name in ties:
        if name in patched.cells:
            for pin in patched.outputs(name):
                net = patched.net_of.get((name, pin))
                if net is not None:
                    tie_of_net[net] = name
    free = {}
    for name, cluster in kept.items():
        clocks = patched.clock_pins(name)
        tied = all(ties.get(tie_of_net.get(patched.net_of.get((name, pin)))) == cluster
                   for pin in patched.inputs(name) if pin not in clocks)
        open_outputs = all((name, pin) not in patched.net_of for pin in patched.outputs(name))
        free[name] = tied and open_outputs
    used = sorted(name for name in kept if not free[name])

    print("USED SPARES")
    rows = []
    for name in used:
        cell = patched.cells[name]
        outputs = [patched.net_of[(name, pin)] for pin in patched.outputs(name) if (name, pin) in patched.net_of]
        rows.append([name, short(cell.master), kept[name], regions.of(*patched.centre(name)),
                     " ".join(outputs) or "-", "yes" if name in named else "no"])
    if rows:
        table(["spare", "master", "cluster", "region", "drives", "listed"], rows)
    else:
        print("none")
    print()
    unlisted = [name for name in used if name not in named]
    report.result(not unlisted, "every spare that the patch uses is listed (%d not%s)"
                  % (len(unlisted), listed(unlisted)))
    idle = sorted(f"{name}:free" for name in named if name in free and free[name])
    idle += sorted(f"{name}:no spare of the base" for name in named if name not in spares)
    idle += sorted(f"{name}:missing" for name in named if name in spares and name not in kept)
    report.result(not idle, "every listed spare is used (%d not%s)" % (len(idle), listed(idle)))
    print()

    # free spares and flops
    print("TIE-OFFS AND CLOCKS")
    loose = []
    for name in sorted(kept):
        if name in named:
            continue
        clocks = patched.clock_pins(name)
        for pin in patched.inputs(name):
            if pin in clocks:
                continue
            net = patched.net_of.get((name, pin))
            tie = tie_of_net.get(net)
            if net is None:
                loose.append(f"{name}/{pin}:open")
            elif tie is None or ties[tie] != kept[name]:
                loose.append(f"{name}/{pin}:{net}")
            elif patched.cells[tie].master != tie_master:
                loose.append(f"{name}/{pin}:{tie}({patched.cells[tie].master})")
            else:
                drivers = [term for term in patched.terms.get(net, [])
                           if term[0] != "PIN" and term[0] in patched.cells
                           and patched.master(term[0]).pins.get(term[1]) in ("OUTPUT", "INOUT")]
                drivers += [term for term in patched.terms.get(net, []) if term[0] == "PIN"]
                if len(drivers) != 1:
                    loose.append(f"{name}/{pin}:{net} with {len(drivers)} drivers")
        loose += [f"{name}/{pin}:{patched.net_of[(name, pin)]}" for pin in patched.outputs(name)
                  if (name, pin) in patched.net_of]
    report.result(not loose, "every spare left free has each input but the clock on a tie net of its own cluster, "
                             "driven by that %s alone, and no output on a net (%d not%s)"
                  % (tie_master, len(loose), listed(loose)))
    moved_clocks = []
    for name in sorted(kept):
        for pin in base.clock_pins(name):
            before, after = base.net_of.get((name, pin)), patched.net_of.get((name, pin))
            if before != after:
                moved_clocks.append(f"{name}/{pin}:{after or 'open'}, was {before or 'open'}")
    report.result(not moved_clocks, "every spare flop, used or free, keeps its clock pin on its net of the base "
                                    "(%d not%s)" % (len(moved_clocks), listed(moved_clocks)))
    print()

    # count rule
    print("COUNT")
    flops = {name for name in kept if patched.clock_pins(name)}
    gates = [name for name in kept if name not in flops]
    free_gates = sum(free[name] for name in gates)
    print("spare gates, flops apart   %d, %d free" % (len(gates), free_gates))
    print("spare flops                %d, %d free" % (len(flops), sum(free[name] for name in flops)))
    report.result(free_gates >= min_gates, "free spare gates %d against the rule of at least %d (spare_min_gates)"
                  % (free_gates, min_gates))
    print()

    # by cluster and by region
    print("SPARES BY CLUSTER")
    where = {}
    rows = []
    for cluster in sorted(set(kept.values())):
        members = [name for name, owner in kept.items() if owner == cluster]
        boxes = [footprint(patched.cells[name], patched.master(name)) for name in members]
        centre = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                  (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
        where[cluster] = regions.of(*centre)
        cluster_gates = [name for name in members if name not in flops]
        cluster_flops = [name for name in members if name in flops]
        rows.append([cluster, where[cluster], "%.2f" % centre[0], "%.2f" % centre[1],
                     sum(not free[name] for name in cluster_gates), sum(free[name] for name in cluster_gates),
                     sum(not free[name] for name in cluster_flops), sum(free[name] for name in cluster_flops)])
    table(["cluster", "region", "x um", "y um", "gates used", "gates free", "flops used", "flops free"], rows)
    print()
    print("SPARES BY REGION")
    rows = []
    for region in sorted(set(where.values())):
        members = [name for name, owner in kept.items() if where[owner] == region]
        rows.append([region, sum(1 for owner in set(kept.values()) if where[owner] == region),
                     sum(not free[name] for name in members if name not in flops),
                     sum(free[name] for name in members if name not in flops),
                     sum(not free[name] for name in members if name in flops),
                     sum(free[name] for name in members if name in flops)])
    table(["region", "clusters", "gates used", "gates free", "flops used", "flops free"], rows)
    print()

    # reach
    print("REACH OF THE BASE")
    base_free = {}
    base_tie_nets = {net for name in ties for pin in base.outputs(name)
                     for net in [base.net_of.get((name, pin))] if net is not None}
    for name in spares:
        clocks = base.clock_pins(name)
        base_free[name] = (all(base.net_of.get((name, pin)) in base_tie_nets for pin in base.inputs(name)
                               if pin not in clocks)
                           and all((name, pin) not in base.net_of for pin in base.outputs(name)))
    print(REACH_MEASURE)
    distances, complete = reach_figures(base, placed_cells(base), wanted, spares, base_free)
    beyond = print_reach(distances, complete, reach)
    far = ["%s=%.1f" % (name, distance) for distance, name, _ in reversed(beyond)]
    report.result(bool(complete) and not beyond, "every placed cell of the base within %.1f um of a complete "
                  "cluster of the base (%s)" % (reach, "%d beyond%s" % (len(beyond), listed(far))
                                                if complete else "no complete cluster"))
    print()
    print("REACH AFTER THE CHANGE")
    distances, complete = reach_figures(patched, placed_cells(patched), wanted, kept, free)
    beyond = print_reach(distances, complete, reach)
    if distances and complete:
        print("worst reach %.2f um, cell %s, cluster %s, region %s (information, not a bar)" % (
            distances[-1][0], distances[-1][1], distances[-1][2], regions.of(*patched.centre(distances[-1][1]))))


def eco_main(arguments):
    print("Written by scripts/spare_check.py --base %s --def %s --used %s --settings %s"
          % (arguments.base, arguments.def_path, arguments.used, arguments.settings))
    report = Report()
    try:
        settings = spare_settings(arguments.settings)
        values = spare_values(arguments.settings)
        if not isinstance(values.get("spare_min_gates"), str) or not values["spare_min_gates"].isdigit():
            raise Unreadable(f"{arguments.settings}: no spare_min_gates in SPARES")
        min_gates = int(values["spare_min_gates"])
        for path in arguments.lef:
            if not os.path.isfile(path):
                raise Unreadable(f"no LEF {path}")
        macros = read_lef(arguments.lef)
        listed_spares = read_used(arguments.used)
        base_design, base = read_layout(arguments.base, macros)
        patched_design, patched = read_layout(arguments.def_path, macros)
        for design, level in ((base_design, base), (patched_design, patched)):
            loose = [name for name, cell in level.cells.items()
                     if standard(level.master(name)) and cell.status == "UNPLACED"]
            if loose:
                raise Unreadable("%s: %d standard cells unplaced%s" % (design.name, len(loose), listed(sorted(loose))))
        synthesized = synthesized_names(arguments.netlist)
        if not any(name in synthesized for name in placed_cells(base)):
            raise Unreadable(f"no standard cell of {arguments.netlist} in {arguments.base}")
        if not spare_parts(base)[0]:
            raise Unreadable(f"no spare in {arguments.base}")
        regions = Regions(patched_design, patched, read_settings(arguments.settings).get("tile_master"))
        eco_check(report, base, patched, settings, min_gates, listed_spares, regions,
                  "spare cells of %s after a metal-only change, %s against %s"
                  % (patched_design.name, arguments.def_path, arguments.base))
    except Exception as error:
        print("FAIL the check could not run: %s: %s" % (type(error).__name__, error))
        return 2
    print()
    print("%d misses" % report.misses)
    return 1 if report.misses else 0


def main():
    parser = argparse.ArgumentParser(description="Holds the spare cells of a placed or final layout to their rules.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True, help="the level's synthesized netlist")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--base", help="the base layout's DEF: --def is then the layout after a metal-only change")
    parser.add_argument("--used", help="the spares that the change uses, its spares.json or one name a line")
    arguments = parser.parse_args()
    if arguments.base or arguments.used:
        if not (arguments.base and arguments.used):
            parser.error("--base and --used go together")
        return eco_main(arguments)

    print("Written by scripts/spare_check.py --def %s --netlist %s --settings %s"
          % (arguments.def_path, arguments.netlist, arguments.settings))
    report = Report()
    try:
        settings = spare_settings(arguments.settings)
        for path in arguments.lef:
            if not os.path.isfile(path):
                raise Unreadable(f"no LEF {path}")
        macros = read_lef(arguments.lef)
        counts = declared_counts(arguments.def_path)
        design = read_def(arguments.def_path)
        if len(design.components) != counts["COMPONENTS"] or len(design.nets) != counts["NETS"]:
            raise Unreadable("%s: %d components and %d nets read of %d and %d declared" % (
                arguments.def_path, len(design.components), len(design.nets), counts["COMPONENTS"], counts["NETS"]))
        missing = sorted({c.master for c in design.components.values()} - set(macros))
        if missing:
            raise Unreadable("no LEF for " + " ".join(missing[:5]))
        level = Level(design, macros)
        loose = [name for name, cell in level.cells.items() if standard(level.master(name)) and cell.status == "UNPLACED"]
        if loose:
            raise Unreadable("%d standard cells unplaced%s" % (len(loose), listed(sorted(loose))))
        synthesized = synthesized_names(arguments.netlist)
        placed = placed_cells(level)
        if not any(name in synthesized for name in placed):
            raise Unreadable(f"no standard cell of {arguments.netlist} in the DEF")
        check(report, level, placed, synthesized, settings, "spare cells of %s, %s" % (design.name, arguments.def_path))
    except (OSError, UnicodeDecodeError, KeyError, ValueError, IndexError, Unreadable, LayoutError) as error:
        print("FAIL the check could not run: %s: %s" % (type(error).__name__, error))
        return 2
    print()
    print("%d misses" % report.misses)
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
