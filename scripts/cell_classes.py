#!/usr/bin/env python3
"""Placed cells of one layout level by class and area, and the chains of buffers that repair added.

Exits 1 when a cell fits no class, 2 when an input can't be read in full.
"""

import argparse
import os
import re
import statistics
import sys
import threading
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checks_netlist import latest_stage
from layout_db import read_lef
from vt_share import DECLARATION, INSTANCE, statements

STAGES = ["2_floorplan", "3_place", "4_cts", "5_1_grt", "5_2_route", "5_3_eco", "5_4_sram_hold", "final"]

# CLASS RULES
# Taken in the order of classify(). A cell named like an added one must be a
# buffer or an inverter, or it is unclassified.
BUFFER_MASTER = re.compile(r"^(BUFx|HB\dx|INVx|CKINV|CKBUF)")
CLOCK_GATE_MASTER = re.compile(r"^ICG")
REPEATER_NAMES = ["rebuffer", "split", "max_length", "load_slew", "max_cap", "fanout", "wire", "input", "output"]
REPEATER_NAME = re.compile(r"^(%s)\d+$" % "|".join(REPEATER_NAMES))
HOLD_NAME = re.compile(r"^(sram_)?hold\d+$")
REMAP_NAME = re.compile(r"^remap\d+$")
TREE_NAME = re.compile(r"^(clkbuf|clkinv|clkload)_")
BRANCH_NAME = re.compile(r"^(sram_clock|port_clock|clock)_.*_driver$")
TAP_NAME = re.compile(r"^TAP_")
ROW_END_NAME = re.compile(r"^PHY_EDGE_ROW_")
SPARE_NAME = re.compile(r"^spare_\d+_(tie)?\d+$")

CLASSES = ["functional", "repeaters", "hold buffers", "clock cells", "spare cells", "tap cells", "row-end cells",
           "tie cells", "unclassified"]
APART = "fillers and decaps"

# HIERARCHY
# Register groups of the top, from the instance names of its RTL.
REGISTER_GROUPS = [
    ("spine register", re.compile(r"^g_lane\[\d+\]\.u_(down|up)_\d+\.")),
    ("memory interface register", re.compile(r"^g_lane\[\d+\]\.u_mem_if\.")),
    ("reset register", re.compile(r"\.u_reset_tree\.")),
    ("hub register", re.compile(r"^u_hub\.")),
]
SEQUENTIAL_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
SCAN_PORT = re.compile(r"^scan_")
STREAM_PORT = re.compile(r"^(in_|out_)")
TILE_MASTER = "banjul_tile"
LANE = re.compile(r"^g_lane\[(\d+)\]\.")

# CHAIN GROUPS
# The first group whose test holds takes a chain, from what it feeds
# (sinks) and what drives it (sources), logic looked through.
SCAN_KINDS = {"scan port", "scan input", "scan enable", "tile scan input", "tile scan output"}
CHAIN_GROUPS = [
    ("scan chains and scan enable",
     lambda sources, sinks: bool(sources) and sources <= SCAN_KINDS or bool(sinks) and sinks <= SCAN_KINDS),
    ("SRAM inputs", lambda sources, sinks: "SRAM input" in sinks),
    ("tile inputs", lambda sources, sinks: "tile input" in sinks),
    ("from tile outputs", lambda sources, sinks: "tile output" in sources),
    ("port registers", lambda sources, sinks: bool({"port register", "stream port"} & (sources | sinks))),
    ("spine registers", lambda sources, sinks: "spine register" in sources | sinks),
    ("memory interface registers", lambda sources, sinks: "memory interface register" in sources | sinks),
    ("other", lambda sources, sinks: True),
]


class LayoutError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# DEF
class Layout:
    def __init__(self):
        self.design = ""
        self.dbu = 0
        self.components = {}   # name -> (master, placed, x, y, orient)
        self.ports = {}        # name -> (direction, x, y)
        self.nets = {}         # name -> [(instance or "PIN", pin)]


def read_def(path):
    layout = Layout()
    section = None
    declared = found = 0
    tokens = []
    state = "idle"
    group = None
    ended = False
    seen = set()
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    if len(words) < 3 or not words[1].isdigit():
                        raise LayoutError(f"line {number}: unreadable {words[0]} header")
                    section, declared, found = words[0], int(words[1]), 0
                    seen.add(section)
                elif words[0] == "DESIGN" and len(words) >= 2:
                    layout.design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                    layout.dbu = int(words[3])
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                continue

            # Routing takes most of a routed DEF and is skipped line by line.
            if state == "rest" and ";" not in line:
                continue
            words = line.split()
            if words[:2] == ["END", section]:
                if state != "idle" or tokens:
                    raise LayoutError(f"line {number}: END {section} inside a statement")
                if found != declared:
                    raise LayoutError(f"{section} declares {declared} entries, {found} found")
                section = None
                continue

            if section == "NETS":
                for word in words:
                    if state == "rest":
                        if word.endswith(";"):
                            state = "idle"
                    elif state == "idle":
                        if word != "-":
                            raise LayoutError(f"line {number}: unexpected {word!r} in NETS")
                        state = "name"
                    elif state == "name":
                        connections = layout.nets.setdefault(plain(word), [])
                        found += 1
                        state = "terms"
                    elif group is not None:
                        group.append(word)
                        if word == ")":
                            if len(group) != 4:
                                raise LayoutError(f"line {number}: unreadable connection {' '.join(group)}")
                            connections.append((plain(group[1]), plain(group[2])))
                            group = None
                    elif word == "(":
                        group = [word]
                    elif word == "+":
                        state = "rest"
                    elif word == ";":
                        state = "idle"
                    else:
                        raise LayoutError(f"line {number}: unexpected {word!r} in a net's connections")
                continue

            tokens.extend(words)
            if not tokens or tokens[-1] != ";":
                continue
            statement, tokens = tokens, []
            found += 1
            if section == "SPECIALNETS":
                continue
            if len(statement) < 3 or statement[0] != "-":
                raise LayoutError(f"line {number}: unreadable {section} entry")
            text = " ".join(statement)
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if section == "COMPONENTS":
                if placed:
                    layout.components[plain(statement[1])] = (statement[2], True, int(placed.group(2)),
                                                              int(placed.group(3)), placed.group(4))
                else:
                    layout.components[plain(statement[1])] = (statement[2], False, 0, 0, "N")
            else:
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                layout.ports[plain(statement[1])] = (direction.group(1) if direction else "",
                                                     int(placed.group(2)) if placed else None,
                                                     int(placed.group(3)) if placed else None)
    if section is not None:
        raise LayoutError(f"the file ends inside {section}")
    if not ended:
        raise LayoutError("no END DESIGN: the file is cut short")
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in seen:
            raise LayoutError(f"no {needed} section")
    if layout.dbu <= 0:
        raise LayoutError("no UNITS DISTANCE MICRONS")
    return layout


# MASTERS
class Master:
    def __init__(self, macro):
        self.name = macro.name
        self.cls = macro.cls
        self.width = macro.width
        self.height = macro.height
        self.area = macro.width * macro.height
        self.block = macro.cls.startswith("BLOCK")
        self.inputs = [pin for pin, way in macro.pins.items() if way == "INPUT" and macro.pin_use.get(pin) not in
                       ("POWER", "GROUND")]
        self.outputs = [pin for pin, way in macro.pins.items() if way == "OUTPUT"]
        self.sequential = bool(SEQUENTIAL_MASTER.match(macro.name))
        self.pin_centers = {}
        for pin, rects in macro.pin_rects.items():
            if rects:
                self.pin_centers[pin] = ((min(r[1] for r in rects) + max(r[3] for r in rects)) / 2,
                                         (min(r[2] for r in rects) + max(r[4] for r in rects)) / 2)


def read_masters(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise LayoutError(f"no LEF {path}")
    return {name: Master(macro) for name, macro in read_lef(paths).items()}


def synthesized_names(path):
    names = set()
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    for statement in statements(text):
        if DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise LayoutError(f"{path}: unparsed statement {statement[:80]}")
        names.add(plain(match.group(2)))
    if not names:
        raise LayoutError(f"{path}: no instances")
    return names


# CLASSES
def classify(name, master, synthesized):
    """Class and subclass of one placed cell, or None for a macro."""
    if master.block:
        return None
    if master.cls == "CORE SPACER":
        return APART, master.name.split("_")[0]
    if master.cls == "CORE WELLTAP":
        if TAP_NAME.match(name):
            return "tap cells", "in rows"
        if ROW_END_NAME.match(name):
            return "row-end cells", "row ends"
        return "unclassified", "well tap of unknown origin"
    spare = SPARE_NAME.match(name)
    if spare:
        if spare.group(1):
            return "spare cells", "ties"
        return "spare cells", "flops" if SEQUENTIAL_MASTER.match(master.name) else "gates"
    if master.cls in ("CORE TIEHIGH", "CORE TIELOW"):
        return "tie cells", master.name.split("_")[0]
    if name in synthesized:
        if CLOCK_GATE_MASTER.match(master.name):
            return "clock cells", "clock gates"
        return "functional", "synthesized"
    if REMAP_NAME.match(name):
        return "functional", "remapped by repair"
    buffer = bool(BUFFER_MASTER.match(master.name))
    repeater = REPEATER_NAME.match(name)
    if HOLD_NAME.match(name):
        found = ("hold buffers", "SRAM inputs" if name.startswith("sram_") else "hold")
    elif repeater:
        found = ("repeaters", repeater.group(1))
    elif TREE_NAME.match(name):
        found = ("clock cells", "tree buffers")
    elif BRANCH_NAME.match(name):
        found = ("clock cells", "trunk, chains and taps")
    else:
        return "unclassified", "no rule and not in the synthesized netlist"
    return found if buffer else ("unclassified", f"{found[0]} name on a logic cell")


def count_classes(layout, masters, synthesized):
    classes = {}
    counts = defaultdict(Counter)
    areas = defaultdict(float)
    macros = Counter()
    unclassified = []
    unplaced = 0
    unknown = sorted({master for master, *_ in layout.components.values() if master not in masters})
    if unknown:
        raise LayoutError(f"masters missing from the LEFs: {' '.join(unknown[:10])}")
    for name, (master_name, placed, *_) in layout.components.items():
        master = masters[master_name]
        found = classify(name, master, synthesized)
        if found is None:
            macros[master_name] += 1
            continue
        classes[name] = found
        counts[found[0]][found[1]] += 1
        areas[found] += master.area
        if found[0] == "unclassified":
            unclassified.append((name, master_name, found[1]))
        if not placed:
            unplaced += 1
    return classes, counts, areas, macros, unclassified, unplaced


# CONNECTIVITY
class Netlist:
    def __init__(self, layout, masters, classes):
        self.layout = layout
        self.masters = masters
        self.classes = classes
        self.dbu = layout.dbu
        self.pin_net = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, terms in layout.nets.items():
            for inst, pin in terms:
                if inst == "PIN":
                    direction = layout.ports.get(pin, ("",))[0]
                    drives = direction == "INPUT"
                else:
                    component = layout.components.get(inst)
                    if component is None:
                        raise LayoutError(f"net {net} names a missing component {inst}")
                    self.pin_net[(inst, pin)] = net
                    drives = pin in masters[component[0]].outputs
                if drives:
                    if net in self.driver:
                        raise LayoutError(f"net {net} has two drivers")
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.port_registers = self.stream_registers()
        self.sink_memo = {}
        self.source_memo = {}

    def master(self, inst):
        return self.masters[self.layout.components[inst][0]]

    def point(self, inst, pin):
        """Pin position in um: the port's placement, or the middle of the pin's shapes."""
        if inst == "PIN":
            _, x, y = self.layout.ports[pin]
            return (x / self.dbu, y / self.dbu) if x is not None else None
        master_name, placed, x, y, orient = self.layout.components[inst]
        if not placed:
            return None
        master = self.masters[master_name]
        width, height = master.width, master.height
        px, py = master.pin_centers.get(pin, (width / 2, height / 2))
        x, y = x / self.dbu, y / self.dbu
        moved = {
            "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
            "E": (height - py, px), "W": (py, width - px), "FE": (py, px), "FW": (height - py, width - px),
        }.get(orient)
        if moved is None:
            raise LayoutError(f"{inst}: unknown orientation {orient}")
        return x + moved[0], y + moved[1]

    # Registers that the stream ports reach through logic, either way.
    def stream_registers(self):
        found = set()
        nets = [port_net for port_net, (inst, pin) in self.driver.items()
                if inst == "PIN" and STREAM_PORT.match(pin)]
        seen = set(nets)
        while nets:
            net = nets.pop()
            for inst, pin in self.loads[net]:
                if inst == "PIN":
                    continue
                master = self.master(inst)
                if master.block:
                    continue
                if master.sequential:
                    if data_pin(pin):
                        found.add(inst)
                    continue
                for output in master.outputs:
                    following = self.pin_net.get((inst, output))
                    if following and following not in seen:
                        seen.add(following)
                        nets.append(following)
        nets = [net for net, terms in self.layout.nets.items()
                if any(inst == "PIN" and STREAM_PORT.match(pin) and self.layout.ports[pin][0] == "OUTPUT"
                       for inst, pin in terms)]
        seen = set(nets)
        while nets:
            net = nets.pop()
            if net not in self.driver:
                continue
            inst, pin = self.driver[net]
            if inst == "PIN":
                continue
            master = self.master(inst)
            if master.block:
                continue
            if master.sequential:
                found.add(inst)
                continue
            for source in master.inputs:
                previous = self.pin_net.get((inst, source))
                if previous and previous not in seen:
                    seen.add(previous)
                    nets.append(previous)
        return found

    def register_kind(self, inst):
        if inst in self.port_registers:
            return "port register"
        for kind, pattern in REGISTER_GROUPS:
            if pattern.search(inst):
                return kind
        return "other register"

    def port_kind(self, pin):
        if STREAM_PORT.match(pin):
            return "stream port"
        if SCAN_PORT.match(pin):
            return "scan port"
        return re.sub(r"\[\d+\]$", "", pin) + " port"

    # What a net feeds, logic looked through.
    def sink_kinds(self, net):
        if net in self.sink_memo:
            return self.sink_memo[net]
        self.sink_memo[net] = frozenset()
        kinds = set()
        for inst, pin in self.loads[net]:
            kinds |= self.load_kinds(inst, pin)
        self.sink_memo[net] = frozenset(kinds)
        return self.sink_memo[net]

    def direct_kind(self, inst, pin):
        """What a load pin is, without looking through logic."""
        if inst == "PIN":
            return self.port_kind(pin)
        master = self.master(inst)
        if master.block:
            if master.name != TILE_MASTER:
                return "SRAM input"
            return "tile scan input" if SCAN_PORT.match(pin) else "tile input"
        kind = self.classes[inst]
        if kind[0] == "clock cells" and kind[1] != "clock gates":
            return "clock tree"
        if master.sequential:
            return pin_role(pin) or self.register_kind(inst)
        return "logic"

    def load_kinds(self, inst, pin):
        direct = self.direct_kind(inst, pin)
        if direct != "logic":
            return {direct}
        master = self.master(inst)
        kinds = set()
        for output in master.outputs:
            following = self.pin_net.get((inst, output))
            if following:
                kinds |= self.sink_kinds(following)
        return kinds

    # What drives a net, logic looked through.
    def source_kinds(self, net):
        if net in self.source_memo:
            return self.source_memo[net]
        self.source_memo[net] = frozenset()
        kinds = set()
        if net not in self.driver:
            kinds.add("undriven")
        else:
            inst, pin = self.driver[net]
            if inst == "PIN":
                kinds.add(self.port_kind(pin))
            else:
                master = self.master(inst)
                kind = self.classes.get(inst)
                if master.block and master.name != TILE_MASTER:
                    kinds.add("SRAM output")
                elif master.block:
                    kinds.add("tile scan output" if SCAN_PORT.match(pin) else "tile output")
                elif kind[0] == "clock cells" and kind[1] != "clock gates":
                    kinds.add("clock tree")
                elif kind[0] == "tie cells":
                    kinds.add("tie cell")
                elif master.sequential:
                    kinds.add(self.register_kind(inst))
                else:
                    for source in master.inputs:
                        previous = self.pin_net.get((inst, source))
                        if previous:
                            kinds |= self.source_kinds(previous)
        self.source_memo[net] = frozenset(kinds)
        return self.source_memo[net]


def data_pin(pin):
    return pin_role(pin) is None


def pin_role(pin):
    """Role of a register or clock gate input other than data, or None for data."""
    if pin in ("CLK", "GCLK"):
        return "clock pin"
    if pin == "SE":
        return "scan enable"
    if pin == "SI":
        return "scan input"
    if "RESET" in pin or "SET" in pin:
        return "register reset"
    return None


# CHAINS
class Chain:
    def __init__(self, root):
        self.root = root
        self.hold = 0
        self.repeaters = 0
        self.depth = 0
        self.sinks = []
        self.group = ""
        self.sources = frozenset()
        self.sink_kinds = frozenset()
        self.span = None
        self.lane = ""

    @property
    def buffers(self):
        return self.hold + self.repeaters


def find_chains(netlist):
    added = {name for name, kind in netlist.classes.items() if kind[0] in ("hold buffers", "repeaters")}
    ends = {}
    for name in added:
        master = netlist.master(name)
        ends[name] = (netlist.pin_net.get((name, master.inputs[0])), netlist.pin_net.get((name, master.outputs[0])))

    roots = set()
    loose = []
    for name in added:
        net = ends[name][0]
        hops = 0
        while net in netlist.driver and netlist.driver[net][0] in added and hops <= len(added):
            net = ends[netlist.driver[net][0]][0]
            hops += 1
        if net not in netlist.driver or hops > len(added):
            loose.append(name)
        else:
            roots.add(net)

    chains = []
    below = {}
    reached = set()

    # Each buffer keeps the kinds of the pins that end the tree below it.
    def walk(chain, net, depth):
        kinds = set()
        for inst, pin in netlist.loads[net]:
            if inst in added:
                if inst in reached:
                    continue
                reached.add(inst)
                if netlist.classes[inst][0] == "hold buffers":
                    chain.hold += 1
                else:
                    chain.repeaters += 1
                following = ends[inst][1]
                below[inst] = walk(chain, following, depth + 1) if following is not None else frozenset(["open"])
                kinds |= below[inst]
            else:
                chain.sinks.append((inst, pin, depth))
                chain.depth = max(chain.depth, depth)
                kinds.add(netlist.direct_kind(inst, pin))
        return frozenset(kinds)

    for root in sorted(roots):
        chain = Chain(root)
        walk(chain, root, 0)
        if chain.buffers == 0:
            continue
        chain.sources = netlist.source_kinds(root)
        kinds = set()
        for inst, pin, _ in chain.sinks:
            kinds |= netlist.load_kinds(inst, pin)
        chain.sink_kinds = frozenset(kinds)
        chain.group = next(name for name, test in CHAIN_GROUPS if test(chain.sources, chain.sink_kinds))
        start = netlist.point(*netlist.driver[root])
        spans = [abs(end[0] - start[0]) + abs(end[1] - start[1]) for end in
                 (netlist.point(inst, pin) for inst, pin, _ in chain.sinks) if end is not None and start is not None]
        chain.span = max(spans) if spans else None
        names = [netlist.driver[root][0]] + [inst for inst, _, _ in chain.sinks]
        chain.lane = next((match.group(1) for match in map(LANE.match, names) if match), "")
        chains.append(chain)
    loose.extend(sorted(added - reached - set(loose)))
    return chains, loose, below


# REPORT
def class_table(counts, areas, macros, masters, unplaced):
    lines = [f"{'class':34s} {'cells':>8s} {'area um2':>10s}"]
    total = total_area = 0
    physical = physical_area = 0
    for name in CLASSES + [APART]:
        cells = sum(counts[name].values())
        area = sum(value for (kind, _), value in areas.items() if kind == name)
        if name == APART:
            lines.append(f"{'total':34s} {total:8d} {total_area:10.1f}")
            lines.append(f"{'total less tap and row-end cells':34s} {total - physical:8d} "
                         f"{total_area - physical_area:10.1f}")
            lines.append(f"{name + ' (apart)':34s} {cells:8d} {area:10.1f}")
        else:
            total += cells
            total_area += area
            if name in ("tap cells", "row-end cells"):
                physical += cells
                physical_area += area
            lines.append(f"{name:34s} {cells:8d} {area:10.1f}")
        if len(counts[name]) > 1 or name in ("functional", "repeaters", "clock cells"):
            for sub, number in sorted(counts[name].items(), key=lambda item: -item[1]):
                lines.append(f"  {sub:32s} {number:8d} {areas[(name, sub)]:10.1f}")
    for master, number in sorted(macros.items()):
        lines.append(f"{'macro ' + master:34s} {number:8d} {number * masters[master].area:10.1f}")
    lines.append(f"{'unplaced standard cells':34s} {unplaced:8d}")
    return lines


def median(values):
    values = [value for value in values if value is not None]
    return statistics.median(values) if values else float("nan")


def chain_line(netlist, chain):
    inst, pin = netlist.driver[chain.root]
    span = "-" if chain.span is None else f"{chain.span:.1f}"
    sinks = Counter(f"PIN/{name}" if sink == "PIN" else f"{netlist.master(sink).name.split('_ASAP7')[0]}/{name}"
                    for sink, name, _ in chain.sinks)
    most = ", ".join(f"{number} {kind}" for kind, number in sinks.most_common(3))
    return (f"    net {chain.root} from {inst}/{pin}: {chain.hold} hold, {chain.repeaters} repeaters, "
            f"depth {chain.depth}, {len(chain.sinks)} sinks ({most}), span {span} um")


def chain_tables(netlist, chains, loose, examples):
    lines = [f"{'group':28s} {'chains':>7s} {'hold':>7s} {'repeat':>7s} {'buf/ch':>7s} {'depth':>6s} "
             f"{'span um':>8s} {'max um':>8s}"]
    grouped = defaultdict(list)
    for chain in chains:
        grouped[chain.group].append(chain)
    for name, _ in CHAIN_GROUPS:
        members = grouped[name]
        if not members:
            lines.append(f"{name:28s} {0:7d} {0:7d} {0:7d}")
            continue
        spans = [chain.span for chain in members if chain.span is not None]
        lines.append(f"{name:28s} {len(members):7d} {sum(c.hold for c in members):7d} "
                     f"{sum(c.repeaters for c in members):7d} {median([c.buffers for c in members]):7.1f} "
                     f"{max(c.depth for c in members):6d} {median(spans):8.1f} {max(spans, default=0):8.1f}")
    lines.append(f"{'total':28s} {len(chains):7d} {sum(c.hold for c in chains):7d} "
                 f"{sum(c.repeaters for c in chains):7d}")
    lines.append(f"buffers on no chain from a driver: {len(loose)}")
    lines.extend(f"  loose {name}" for name in loose[:20])

    lines.append("")
    lines.append("sources and sinks of each group, by buffers (hold, repeaters)")
    for name, _ in CHAIN_GROUPS:
        pairs = defaultdict(lambda: [0, 0, 0])
        for chain in grouped[name]:
            key = f"{' + '.join(sorted(chain.sources))} -> {' + '.join(sorted(chain.sink_kinds))}"
            pairs[key][0] += chain.hold
            pairs[key][1] += chain.repeaters
            pairs[key][2] += 1
        if not pairs:
            continue
        lines.append(f"  {name}")
        for key, (hold, repeaters, number) in sorted(pairs.items(), key=lambda item: -sum(item[1][:2]))[:6]:
            lines.append(f"    {hold:6d} {repeaters:6d} in {number:5d} chains  {key}")

    lines.append("")
    lines.append("examples: most buffers, longest span, median buffers")
    filled = [name for name, _ in CHAIN_GROUPS if grouped[name]]
    biggest = sorted(filled, key=lambda name: -sum(c.buffers for c in grouped[name]))[:examples]
    for name in biggest:
        members = sorted(grouped[name], key=lambda c: (c.buffers, c.root))
        lines.append(f"  {name}")
        picks = [max(members, key=lambda c: (c.buffers, c.root)),
                 max(members, key=lambda c: (c.span or 0, c.root)),
                 members[len(members) // 2]]
        for chain in dict.fromkeys(picks):
            lines.append(chain_line(netlist, chain))
    return lines


def buffer_tables(netlist, chains, below):
    lines = ["buffers by the pins that end the tree below them, logic not looked through"]
    lines.append(f"  {'hold':>6s} {'repeat':>6s}  pins below")
    table = defaultdict(lambda: [0, 0])
    for name, kinds in below.items():
        table[" + ".join(sorted(kinds))][0 if netlist.classes[name][0] == "hold buffers" else 1] += 1
    for key, (hold, repeaters) in sorted(table.items(), key=lambda item: -sum(item[1]))[:14]:
        lines.append(f"  {hold:6d} {repeaters:6d}  {key}")
    rest = sorted(table.items(), key=lambda item: -sum(item[1]))[14:]
    if rest:
        lines.append(f"  {sum(v[0] for _, v in rest):6d} {sum(v[1] for _, v in rest):6d}  {len(rest)} other sets")

    lines.append("")
    lines.append("buffers by lane (driver's or first sink's name), hold and repeaters")
    lanes = defaultdict(lambda: [0, 0])
    for chain in chains:
        lanes[chain.lane or "none"][0] += chain.hold
        lanes[chain.lane or "none"][1] += chain.repeaters
    for lane in sorted(lanes, key=lambda name: (not name.isdigit(), int(name) if name.isdigit() else 0)):
        hold, repeaters = lanes[lane]
        lines.append(f"  lane {lane:5s} {hold:6d} {repeaters:6d}")
    return lines


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "latest":
        path = latest_stage(sys.argv[2], STAGES, ".def")
        if path is None:
            print(f"no layout DEF in {sys.argv[2]}", file=sys.stderr)
            return 2
        print(path)
        return 0

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True, help="the level's synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", action="store_true", help="also follow the added buffers")
    parser.add_argument("--examples", type=int, default=3, help="largest groups given example chains")
    args = parser.parse_args()

    try:
        masters = read_masters(args.lef)
        synthesized = synthesized_names(args.netlist)
        layout = read_def(args.layout)
        classes, counts, areas, macros, unclassified, unplaced = count_classes(layout, masters, synthesized)
        lines = [f"cell classes of {layout.design} in {args.layout}", ""]
        lines += class_table(counts, areas, macros, masters, unplaced)
        for name, master, reason in unclassified:
            lines.append(f"unclassified {name} {master}: {reason}")
        if args.chains:
            netlist = Netlist(layout, masters, classes)
            chains, loose, below = find_chains(netlist)
            lines += ["", f"stream port registers: {len(netlist.port_registers)}", ""]
            lines += chain_tables(netlist, chains, loose, args.examples)
            lines += [""] + buffer_tables(netlist, chains, below)
    except (OSError, UnicodeDecodeError, ValueError, LayoutError) as error:
        print(f"CELL CLASSES ERROR {args.layout}: {error}")
        return 2

    print("\n".join(lines))
    total = sum(sum(counts[name].values()) for name in CLASSES)
    if unclassified:
        print(f"CELL CLASSES FAIL {layout.design}: {len(unclassified)} of {total} cells unclassified")
        return 1
    print(f"CELL CLASSES PASS {layout.design}: {total} cells classified")
    return 0


if __name__ == "__main__":
    # Cones through logic are followed by recursion, deeper than the main
    # thread's stack allows on a large top, so the work runs on a thread.
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    result = []
    worker = threading.Thread(target=lambda: result.append(main()))
    worker.start()
    worker.join()
    sys.exit(result[0] if result else 2)
