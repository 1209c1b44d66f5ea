#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import os
import re
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "flow"))
import lef_outline
from layout_db import read_settings

EPSILON = 1e-4
SESSIONS = {
    "liberty": ("library", "pins", "arcs"),
    "lef": ("macro", "pins", "obstructions"),
    "netlist": ("link",),
}
ROLES = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "rising_edge": "Reg Clk to Q",
    "min_pulse_width": "width",
    "minimum_period": "period",
    "min_clock_tree_path": "min clock tree path",
    "max_clock_tree_path": "max clock tree path",
}


class Unreadable(Exception):
    pass


# SESSION REPORTS
def read_session(prefix, kind):
    """Sections of one router session's report, after its exit status."""
    try:
        with open(prefix + ".status") as handle:
            status = handle.read().strip()
    except OSError:
        raise Unreadable(f"{prefix}.status is missing: the {kind} session did not run")
    if status != "0":
        raise Unreadable(f"the {kind} session ended with {status or 'no status'}, see {prefix}.log")
    sections = {}
    current = None
    try:
        with open(prefix + ".rpt") as handle:
            for number, raw in enumerate(handle, 1):
                line = raw.rstrip("\n")
                if number == 1 and line.startswith("#"):
                    continue
                if line.startswith("=== "):
                    current = line[4:]
                    sections[current] = []
                elif current is None:
                    raise Unreadable(f"{prefix}.rpt line {number}: text before the first section")
                else:
                    sections[current].append(line)
    except OSError:
        raise Unreadable(f"{prefix}.rpt is missing")
    wanted = ("session",) + SESSIONS[kind] + ("end",)
    if kind == "netlist" and sections.get("link") == ["status 0"]:
        wanted += ("ports", "masters")
    for name in wanted:
        if name not in sections:
            raise Unreadable(f"{prefix}.rpt has no section {name}")
    return sections


def words_of(lines, key, count, where):
    rows = []
    for line in lines:
        words = line.split()
        if not words or words[0] != key or len(words) < count:
            raise Unreadable(f"{where}: unexpected line '{line}'")
        rows.append(words)
    return rows


# LIBERTY TEXT
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def parse_liberty(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"{path}: ends inside a group")
        position += 1
        return tokens[position - 1]

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            mark = take()
            if mark == ":":
                value = []
                while tokens[position] != ";":
                    value.append(take().strip('"'))
                take()
                group.attributes[name] = " ".join(value)
            elif mark == "(":
                args = []
                while True:
                    token = take()
                    if token == ")":
                        break
                    if token != ",":
                        args.append(token.strip('"'))
                if position < len(tokens) and tokens[position] == "{":
                    take()
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        take()
                    group.attributes.setdefault(name, args)
            else:
                raise Unreadable(f"{path}: '{name}' is followed by '{mark}'")

    if take() != "library" or take() != "(":
        raise Unreadable(f"{path}: does not begin with a library group")
    name = take().strip('"')
    if take() != ")" or take() != "{":
        raise Unreadable(f"{path}: library header is malformed")
    library = Group("library", [name])
    body(library)
    return library


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            share = (point - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])


def table_value(table, templates, point, where):
    """A table's value at the point, which maps each template variable to a value."""
    template = templates.get(table.args[0] if table.args else "")
    if "values" not in table.attributes:
        raise Unreadable(f"{where}: {table.kind} has no values")
    rows = [numbers(row) for row in table.attributes["values"]]
    if table.args and table.args[0] == "scalar":
        return rows[0][0]
    if template is None:
        raise Unreadable(f"{where}: {table.kind} names an unknown template")
    variables = [template.attributes[key] for key in ("variable_1", "variable_2") if key in template.attributes]
    axes = []
    for number, variable in enumerate(variables, 1):
        key = f"index_{number}"
        source = table.attributes.get(key) or template.attributes.get(key)
        if not source:
            raise Unreadable(f"{where}: {table.kind} has no {key}")
        if variable not in point:
            raise Unreadable(f"{where}: {table.kind} depends on {variable}, which the check does not set")
        axes.append((numbers(source[0]), point[variable]))
    if len(axes) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return interpolate(axes[0][0], values, axes[0][1])
    first, second = axes
    column = [interpolate(second[0], row, second[1]) for row in rows]
    return interpolate(first[0], column, first[1])


class LibertyView:
    def __init__(self, path, transition, loads):
        self.path = path
        library = parse_liberty(path)
        self.name = library.args[0]
        self.voltage = library.attributes.get("nom_voltage", "?")
        self.temperature = library.attributes.get("nom_temperature", "?")
        templates = {group.args[0]: group for group in library.find("lu_table_template")}
        cells = library.find("cell")
        if len(cells) != 1:
            raise Unreadable(f"{path}: {len(cells)} cells")
        self.cell = cells[0].args[0]
        self.pins = {}
        self.arcs = []
        self.figures = {}
        pins = list(cells[0].find("pin"))
        for bus in cells[0].find("bus"):
            pins.extend(bus.find("pin"))
        for pin in pins:
            name = pin.args[0]
            self.pins[name] = (pin.attributes.get("direction", "?"), pin.attributes.get("clock") == "true")
            for timing in pin.find("timing"):
                kind = timing.attributes.get("timing_type", "combinational")
                if kind not in ROLES:
                    raise Unreadable(f"{path}: pin {name} has a {kind} arc, which the check does not read")
                related = timing.attributes.get("related_pin", name)
                self.arcs.append((related, name, ROLES[kind]))
                point = {
                    "related_pin_transition": transition,
                    "constrained_pin_transition": transition,
                    "input_net_transition": transition,
                }
                if name in loads:
                    point["total_output_net_capacitance"] = loads[name]
                where = f"{path}: pin {name}"
                values = {table.kind: table_value(table, templates, point, where) for table in timing.groups}
                self.figures.setdefault((name, ROLES[kind]), []).append(values)

    def clock_pins(self):
        return sorted(name for name, (_, clock) in self.pins.items() if clock)

    def extreme(self, name, role, tables, pick):
        found = [values[table] for values in self.figures.get((name, role), []) for table in tables if table in values]
        return pick(found) if found else None


def minimum_period(path, transition):
    """The largest minimum period that a Liberty file states, in ps, and its pin."""
    library = parse_liberty(path)
    units = {"1ps": 1.0, "1ns": 1000.0}
    unit = library.attributes.get("time_unit")
    if unit not in units:
        raise Unreadable(f"{path}: time unit {unit}, not 1ps or 1ns")
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    point = {"related_pin_transition": transition, "constrained_pin_transition": transition}
    found = []
    for cell in library.find("cell"):
        pins = list(cell.find("pin"))
        for bus in cell.find("bus"):
            pins.extend(bus.find("pin"))
        for pin in pins:
            for timing in pin.find("timing"):
                if timing.attributes.get("timing_type") != "minimum_period":
                    continue
                for table in timing.groups:
                    if table.kind in ("rise_constraint", "fall_constraint"):
                        value = table_value(table, templates, point, f"{path}: pin {pin.args[0]}")
                        found.append((value * units[unit], pin.args[0]))
    if not found:
        raise Unreadable(f"{path} states no minimum period")
    return max(found)


def grade_period(path):
    """The shortest clock period in ps that a grade's limits file states."""
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise Unreadable(f"{path}: {error}")
    clocks = limits.get("timing", {}).get("clock", [])
    periods = [clock.get("period_ns") for clock in clocks]
    if not periods or not all(isinstance(period, (int, float)) for period in periods):
        raise Unreadable(f"{path} states no clock period, or one that is not a number")
    return min(periods) * 1000.0


def judge_period(corner, model, tile, transition, limits):
    """Lines and misses for one corner: the model must state at least the tile's minimum period, and at most
    the grade's shortest clock period."""
    own, own_pin = minimum_period(model, transition)
    inside, inside_pin = minimum_period(tile, transition)
    bound = grade_period(limits)
    lines = [f"{corner.upper()}: the model states {own:.1f} ps at {own_pin}, the tile's view {inside:.1f} ps "
             f"at {inside_pin} ({tile}), the grade's period {bound:.1f} ps ({limits})"]
    misses = []
    if own < inside - 1e-3:
        misses.append(f"miss: handoff-period-{corner} the {corner.upper()} model states a minimum period of {own:.1f} ps, "
                      f"under the tile's {inside:.1f} ps")
    if own > bound + 1e-3:
        misses.append(f"miss: handoff-period-grade-{corner} the {corner.upper()} model states a minimum period of "
                      f"{own:.1f} ps, over the grade's {bound:.1f} ps")
    return lines, misses


# LEF AND DEF
def def_counts(path):
    counts = {}
    try:
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                words = line.split()
                if words[:1] in (["COMPONENTS"], ["PINS"]) and len(words) >= 2:
                    counts[words[0]] = int(words[1])
                    if len(counts) == 2:
                        break
    except (OSError, ValueError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if len(counts) != 2:
        raise Unreadable(f"{path}: no COMPONENTS or PINS count")
    return counts


def outline_edges(points):
    """Edges of a rectilinear outline, each named by the side it faces."""
    box = lef_outline.bounding_box(points)
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    turn = 1 if area > 0 else -1
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if abs(x0 - x1) <= EPSILON:
            faces = "east" if (y1 - y0) * turn > 0 else "west"
            outer = abs(x0 - box[0]) <= EPSILON or abs(x0 - box[2]) <= EPSILON
            edges.append(("x", x0, min(y0, y1), max(y0, y1), faces if outer else faces + " (notch)"))
        else:
            faces = "south" if (x1 - x0) * turn > 0 else "north"
            outer = abs(y0 - box[1]) <= EPSILON or abs(y0 - box[3]) <= EPSILON
            edges.append(("y", y0, min(x0, x1), max(x0, x1), faces if outer else faces + " (notch)"))
    return edges


def side_of(box, edges):
    x0, y0, x1, y1 = box
    for axis, at, low, high, name in edges:
        if axis == "x" and (abs(x0 - at) <= EPSILON or abs(x1 - at) <= EPSILON) and y0 >= low - EPSILON and y1 <= high + EPSILON:
            return name
        if axis == "y" and (abs(y0 - at) <= EPSILON or abs(y1 - at) <= EPSILON) and x0 >= low - EPSILON and x1 <= high + EPSILON:
            return name
    return None


def read_loads(path):
    loads = {}
    try:
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                match = re.match(r"set_load\s+-pin_load\s+(\S+)\s+\[get_ports\s+(?:\{([^}]+)\}|(\S+))\]", line)
                if match:
                    loads[match.group(2) or match.group(3)] = float(match.group(1))
    except (OSError, ValueError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not loads:
        raise Unreadable(f"{path}: no set_load")
    return loads


def bracket_groups(names):
    groups = {}
    for name in names:
        groups.setdefault(group_of(name), []).append(name)
    return " ".join(bracket(members) for _, members in sorted(groups.items()))


def group_of(pin):
    return pin.split("[")[0]


def pin_sort(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def bracket(names):
    """Pins of one group as name[high:low], or a short list."""
    names = sorted(names, key=pin_sort)
    if len(names) > 1 and all("[" in name for name in names):
        bits = [pin_sort(name)[1] for name in names]
        return f"{group_of(names[0])}[{max(bits)}:{min(bits)}]"
    return " ".join(names) if len(names) <= 3 else " ".join(names[:3]) + f" and {len(names) - 3} more"


# CHECK
class Judge:
    def __init__(self, args):
        self.args = args
        self.out = []
        self.misses = []
        self.settings = read_settings(args.settings)
        self.design = self.settings.get("design", "")

    def miss(self, key, text):
        self.misses.append(f"miss: handoff-{key} {text}")

    def lef(self, session, path):
        """Size, pin sides and layers, supplies and obstructions; returns the signal pins and the supply count."""
        macro = dict(line.split(" ", 1) for line in session["macro"])
        if macro.get("name") != self.design:
            self.miss("lef-macro", f"the LEF's macro is {macro.get('name')}, not {self.design}")
        width, height = (float(value) for value in macro["size"].split())
        outline = lef_outline.read_die_polygon(self.args.def_path)
        box = lef_outline.bounding_box(outline)
        self.out.append("=== lef")
        self.out.append(f"macro {macro.get('name')} class {macro.get('class')} size {width:.3f} x {height:.3f} um")
        self.out.append("die outline " + " ".join(f"({x:g} {y:g})" for x, y in outline))
        if abs(width - (box[2] - box[0])) > 1e-3 or abs(height - (box[3] - box[1])) > 1e-3:
            self.miss("lef-size", f"LEF SIZE {width:.3f} x {height:.3f} um differs from the DEF die "
                                  f"{box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um")

        pins = {}
        shapes = {}
        for words in words_of([line for line in session["pins"] if line.startswith("pin ")], "pin", 4, "lef pins"):
            pins[words[1]] = (words[2].lower(), words[3])
        for words in words_of([line for line in session["pins"] if line.startswith("shape ")], "shape", 7, "lef shapes"):
            shapes.setdefault(words[1], []).append((words[2], tuple(float(value) for value in words[3:7])))
        if len(pins) + sum(len(value) for value in shapes.values()) != len(session["pins"]):
            raise Unreadable("lef session: a pin line is neither pin nor shape")

        # Router against text
        with open(path, encoding="utf-8") as handle:
            text_shapes, text_size, _ = lef_outline.read_lef(handle.read().splitlines(), self.design)
        text_pins = {shape.section[4:] for shape in text_shapes if shape.section.startswith("pin ")}
        if text_pins != set(pins) or abs(text_size[0] - width) > EPSILON or abs(text_size[1] - height) > EPSILON:
            self.miss("lef-read", f"the router and the text of the LEF disagree: {len(pins)} against {len(text_pins)} pins, "
                                  f"size {width} x {height} against {text_size[0]} x {text_size[1]}")

        # Pin sides and layers
        edges = outline_edges(outline)
        sides = {"west": self.settings.get("pins_west", []), "south": self.settings.get("pins_south", [])}
        layer_for = {"west": self.settings.get("pin_layer_horizontal"), "east": self.settings.get("pin_layer_horizontal"),
                     "south": self.settings.get("pin_layer_vertical"), "north": self.settings.get("pin_layer_vertical")}
        signals = {name: direction for name, (direction, use) in pins.items() if use in ("SIGNAL", "CLOCK")}
        supplies = {name: use for name, (_, use) in pins.items() if use in ("POWER", "GROUND")}
        placement = {}
        misplaced = {}
        for name in sorted(signals, key=pin_sort):
            if not shapes.get(name):
                self.miss("lef-pin-shape", f"pin {name} has no shape")
            for layer, shape in shapes.get(name, []):
                side = side_of(shape, edges)
                if side is None:
                    self.miss("lef-pin-edge", f"pin {name} on {layer} ({' '.join(f'{value:g}' for value in shape)}) "
                                              "lies on no edge of the outline")
                    continue
                wanted = next((edge for edge, patterns in sides.items()
                               if any(fnmatch.fnmatch(name, pattern) for pattern in patterns)), "no edge")
                if side != wanted:
                    misplaced.setdefault(("lef-pin-side", f"the {side} edge, where the settings want {wanted}"), []).append(name)
                if layer != layer_for.get(side):
                    misplaced.setdefault(("lef-pin-layer", f"{layer} on the {side} edge, where the settings want "
                                                           f"{layer_for.get(side)}"), []).append(name)
                along = (shape[1] + shape[3]) / 2 if side in ("west", "east") else (shape[0] + shape[2]) / 2
                placement.setdefault((side, layer), []).append((along, name))
        for (rule, text), names in misplaced.items():
            self.miss(rule, f"{len(names)} pins on {text}: {bracket_groups(names)}")
        self.out.append(f"signal pins {len(signals)}")
        self.out.append(f"{'side':<8} {'layer':<6} {'pins':>5}  {'from (um)':>10}  {'to (um)':>8}  groups")
        for (side, layer), entries in sorted(placement.items()):
            groups = sorted({group_of(name) for _, name in entries})
            self.out.append(f"{side:<8} {layer:<6} {len(entries):>5}  {min(entries)[0]:>10.3f}  {max(entries)[0]:>8.3f}  "
                            + " ".join(groups))

        # Supplies
        for name, use in sorted(supplies.items()):
            boxes = shapes.get(name, [])
            if not boxes:
                self.miss("lef-supply", f"supply pin {name} has no shape")
                continue
            layers = sorted({layer for layer, _ in boxes})
            widths = sorted({round(shape[2] - shape[0], 3) for _, shape in boxes})
            centres = sorted((shape[0] + shape[2]) / 2 for _, shape in boxes)
            steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            self.out.append(f"supply {name} {use} {len(boxes)} straps on {' '.join(layers)}, "
                            f"{' '.join(map(str, widths))} um wide, x {centres[0]:.3f} to {centres[-1]:.3f} um "
                            f"every {'/'.join(map(str, steps))} um")
        for use in ("POWER", "GROUND"):
            if use not in supplies.values():
                self.miss("lef-supply", f"no {use.lower()} pin")

        # Obstructions and the notch
        obstructions = words_of(session["obstructions"], "obstruction", 6, "lef obstructions")
        layers = sorted({words[1] for words in obstructions})
        self.out.append(f"obstructions {len(obstructions)} rectangles on {len(layers)} layers: {' '.join(layers)}")
        region = lef_outline.polygon_rectangles(outline)
        notch_area = lef_outline.area(box) - sum(lef_outline.area(piece) for piece in region)
        covered = sum(lef_outline.outside_area(tuple(float(value) for value in words[2:6]), region) for words in obstructions)
        self.out.append(f"notch area {notch_area:.1f} um2, covered by obstructions {covered:.3f} um2")
        if covered > EPSILON:
            self.miss("lef-notch", f"obstructions cover {covered:.3f} um2 of the notch")
        result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "lef_outline.py"), "check", "--lef", path,
                                 "--def", self.args.def_path, "--macro", self.design], capture_output=True, text=True)
        self.out.append("outline check (flow/lef_outline.py): " + " | ".join(result.stdout.strip().splitlines()))
        if result.returncode == 1:
            self.miss("lef-outline", "the outline check refuses the LEF")
        elif result.returncode != 0:
            raise Unreadable(f"the outline check could not read the LEF: {result.stdout.strip()} {result.stderr.strip()}")
        self.out.append("")
        return signals, len(supplies)

    def liberty(self, corner, session, view, loads):
        """The router's reading against the text's, then the arcs by port group."""
        names = dict(line.split(" ", 1) for line in session["library"])
        if names.get("cell") != view.cell or names.get("library") != view.name:
            self.miss(f"liberty-{corner}-read", f"the router read library {names.get('library')} cell {names.get('cell')}, "
                                                f"the text holds {view.name} cell {view.cell}")
        router_pins = {words[1]: (words[2], words[3] == "clock")
                       for words in words_of(session["pins"], "pin", 4, f"liberty {corner} pins")}
        if router_pins != view.pins:
            differ = sorted(set(router_pins.items()) ^ set(view.pins.items()))[:3]
            self.miss(f"liberty-{corner}-read", f"the router and the text of {os.path.basename(view.path)} "
                                                f"disagree on pins: {differ}")
        router_arcs = sorted((words[1], words[2], " ".join(words[4:]))
                             for words in words_of(session["arcs"], "arc", 5, f"liberty {corner} arcs"))
        if router_arcs != sorted(view.arcs):
            self.miss(f"liberty-{corner}-read", f"the router read {len(router_arcs)} arcs, the text holds {len(view.arcs)}")
        if view.cell != self.design:
            self.miss(f"liberty-{corner}-cell", f"the cell is {view.cell}, not {self.design}")
        clock_port = self.settings.get("clock_port", "")
        if view.clock_pins() != [clock_port]:
            self.miss(f"liberty-{corner}-clock", f"clock pins {view.clock_pins()}, the design's clock port is {clock_port}")

        self.out.append(f"=== liberty {corner.upper()}")
        inputs = sum(1 for direction, _ in view.pins.values() if direction == "input")
        outputs = sum(1 for direction, _ in view.pins.values() if direction == "output")
        self.out.append(f"library {view.name}, cell {view.cell}, {view.voltage} V, {view.temperature} C, "
                        f"{len(view.pins)} pins ({inputs} in, {outputs} out), {len(view.arcs)} arcs")
        for clock in view.clock_pins():
            low = view.extreme(clock, "min clock tree path", ("cell_rise",), min)
            high = view.extreme(clock, "max clock tree path", ("cell_rise",), max)
            period = view.extreme(clock, "period", ("rise_constraint",), max)
            high_pulse = view.extreme(clock, "width", ("rise_constraint",), max)
            low_pulse = view.extreme(clock, "width", ("fall_constraint",), max)
            self.out.append(f"clock pin {clock}: tree {fmt(low)} to {fmt(high)} ps (rising), minimum period {fmt(period)} ps, "
                            f"pulse high {fmt(high_pulse)} low {fmt(low_pulse)} ps")
            if None in (low, high, period):
                self.miss(f"liberty-{corner}-clock", f"clock pin {clock} lacks its tree or period arcs")

        self.out.append(f"at {self.args.transition:g} ps on every input and the constraints' loads on the outputs, "
                        "worst of rise and fall, largest setup and hold, latest and earliest clock to output")
        self.out.append(f"{'ports':<14} {'pins':>4}  {'setup':>8} {'at':<14} {'hold':>8} {'at':<14} "
                        f"{'latest':>8} {'at':<14} {'earliest':>8}")
        columns = (("setup", ("rise_constraint", "fall_constraint"), max), ("hold", ("rise_constraint", "fall_constraint"), max),
                   ("Reg Clk to Q", ("cell_rise", "cell_fall"), max), ("Reg Clk to Q", ("cell_rise", "cell_fall"), min))
        groups = {}
        for name in view.pins:
            groups.setdefault(group_of(name), []).append(name)
        worst = {}
        for group, members in sorted(groups.items()):
            cells = []
            for role, tables, pick in columns:
                found = [(view.extreme(name, role, tables, pick), name) for name in members]
                found = [entry for entry in found if entry[0] is not None]
                best = pick(found) if found else (None, "")
                cells.append(best)
                stream = any(fnmatch.fnmatch(group, pattern) for pattern in self.args.stream)
                if best[0] is not None and stream and ((role, pick) not in worst or pick(worst[(role, pick)], best) == best):
                    worst[(role, pick)] = best
            self.out.append(f"{bracket(members):<14} {len(members):>4}  "
                            + " ".join(f"{fmt(value):>8} {name if value is not None else '':<14}" for value, name in cells[:3])
                            + f" {fmt(cells[3][0]):>8}")
        self.out.append(f"stream ports ({' '.join(self.args.stream)}):")
        for (role, tables, pick), label in zip(columns, ("setup", "hold", "clock to output, latest",
                                                         "clock to output, earliest")):
            value, name = worst.get((role, pick), (None, ""))
            self.out.append(f"worst {label}: {fmt(value)} ps at {name}")
            if value is None:
                self.miss(f"liberty-{corner}-arcs", f"no {label} arc")
        for name, (direction, _) in sorted(view.pins.items()):
            if direction == "output" and name not in loads:
                self.miss(f"liberty-{corner}-load", f"output {name} has no set_load in the constraints")
        self.out.append("")

    def netlist(self, session, supplies):
        """Link status, ports and instances against the DEF; returns the ports."""
        counts = def_counts(self.args.def_path)
        self.out.append("=== netlist")
        link = dict(line.split(" ", 1) for line in session["link"])
        if link.get("status") != "0":
            self.miss("netlist-link", f"link_design of {self.design} failed ({link.get('message', 'no message')}), "
                                      "see the netlist session's log")
            self.out.append("")
            return {}
        ports = {words[1]: words[2].lower() for words in words_of(session["ports"], "port", 3, "netlist ports")}
        total = None
        physical = timed = 0
        blocks = []
        for line in session["masters"]:
            words = line.split()
            if words[:1] == ["instances"] and len(words) == 2:
                total = int(words[1])
                continue
            if words[:1] != ["master"] or len(words) != 6:
                raise Unreadable(f"netlist masters: unexpected line '{line}'")
            _, name, kind, count, liberty, signals = words
            if liberty == "none" and int(signals) > 0:
                self.miss("netlist-unresolved", f"{count} instances of {name} have signal pins but no Liberty cell")
            if liberty == "none":
                physical += int(count)
            else:
                timed += int(count)
            if kind == "BLOCK":
                blocks.append(f"{name} {count}")
        if total is None:
            raise Unreadable("netlist masters: no instance count")
        self.out.append(f"linked {self.design}: {total} instances ({timed} with Liberty, {physical} physical only), "
                        f"{len(ports)} ports; blocks: {', '.join(blocks)}")
        self.out.append(f"final DEF: {counts['COMPONENTS']} components, {counts['PINS']} pins")
        if total != counts["COMPONENTS"]:
            self.miss("netlist-instances", f"{total} instances in the netlist, {counts['COMPONENTS']} components in the DEF")
        if len(ports) != counts["PINS"] - supplies:
            self.miss("netlist-ports", f"{len(ports)} ports in the netlist, {counts['PINS']} pins in the DEF "
                                       f"less {supplies} supplies")
        self.out.append("")
        return ports

    def pins_across(self, lists):
        """Each view's pins and directions against the LEF's."""
        self.out.append("=== pins across views")
        for name, pins in lists.items():
            inputs = sum(1 for direction in pins.values() if direction == "input")
            outputs = sum(1 for direction in pins.values() if direction == "output")
            self.out.append(f"{name:<11} {len(pins)} pins, {inputs} in, {outputs} out")
        reference = lists["LEF"]
        for name, pins in lists.items():
            missing = sorted(set(reference) - set(pins), key=pin_sort)
            extra = sorted(set(pins) - set(reference), key=pin_sort)
            turned = sorted((pin for pin in set(pins) & set(reference) if pins[pin] != reference[pin]), key=pin_sort)
            if missing:
                self.miss("pins", f"the {name} lacks {len(missing)} pins of the LEF: {' '.join(missing[:5])}")
            if extra:
                self.miss("pins", f"the {name} has {len(extra)} pins that the LEF lacks: {' '.join(extra[:5])}")
            if turned:
                self.miss("pins", f"the {name} gives {len(turned)} pins another direction than the LEF: {' '.join(turned[:5])}")
        self.out.append("")


def check(args):
    judge = Judge(args)
    design = judge.design
    views = {
        "lef": os.path.join(args.views, f"{design}.lef"),
        "ss": os.path.join(args.views, f"{design}_ss.lib"),
        "ff": os.path.join(args.views, f"{design}_ff.lib"),
        "netlist": os.path.join(args.views, f"{design}.v"),
        "sdc": os.path.join(args.views, f"{design}_func.sdc"),
    }
    for path in views.values():
        if not os.path.isfile(path):
            raise Unreadable(f"{path} is missing")
    sessions = {
        "lef": read_session(os.path.join(args.sessions, "lef"), "lef"),
        "ss": read_session(os.path.join(args.sessions, "liberty_ss"), "liberty"),
        "ff": read_session(os.path.join(args.sessions, "liberty_ff"), "liberty"),
        "netlist": read_session(os.path.join(args.sessions, "netlist"), "netlist"),
    }
    for key, session in sessions.items():
        read = [line.split(" ", 1)[1] for line in session["session"] if line.startswith("view ")]
        if [os.path.abspath(path) for path in read] != [os.path.abspath(views[key])]:
            raise Unreadable(f"the {key} session read {read}, not {views[key]}")

    judge.out.append(f"hand-off views in {args.views}, die from {args.def_path}")
    for key in ("lef", "ss", "ff", "netlist", "sdc"):
        judge.out.append(f"  {os.path.basename(views[key]):<22} sha256 {digest(views[key])[:16]}")
    judge.out.append("")

    signals, supplies = judge.lef(sessions["lef"], views["lef"])
    loads = read_loads(views["sdc"])
    libraries = {corner: LibertyView(views[corner], args.transition, loads) for corner in ("ss", "ff")}
    for corner, view in libraries.items():
        judge.liberty(corner, sessions[corner], view, loads)
    if sorted(set(libraries["ss"].arcs)) != sorted(set(libraries["ff"].arcs)):
        only = sorted(set(libraries["ss"].arcs) ^ set(libraries["ff"].arcs))
        judge.miss("liberty-corners", f"the SS and FF models differ in {len(only)} arcs, such as {only[0]}")
    judge.out.append("=== minimum period")
    for corner in ("ss", "ff"):
        lines, misses = judge_period(corner, views[corner], getattr(args, f"tile_{corner}"), args.transition, args.limits)
        judge.out.extend(lines)
        judge.misses.extend(misses)
    judge.out.append("")
    ports = judge.netlist(sessions["netlist"], supplies)

    lists = {"LEF": signals}
    for corner, view in libraries.items():
        lists[f"{corner.upper()} Liberty"] = {name: direction for name, (direction, _) in view.pins.items()}
    if ports:
        lists["netlist"] = ports
    judge.pins_across(lists)

    judge.out.extend(judge.misses)
    verdict = "FAIL" if judge.misses else "PASS"
    judge.out.append(f"handoff-check: {verdict}, {len(judge.misses)} misses")
    print("\n".join(judge.out))
    return 1 if judge.misses else 0


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def fmt(value):
    return "-" if value is None else f"{value:.1f}"


def check_period(args):
    lines, misses = judge_period(args.corner, args.model, args.tile, args.transition, args.limits)
    lines.extend(misses)
    lines.append(f"handoff-check: {'FAIL' if misses else 'PASS'}, {len(misses)} misses")
    print("\n".join(lines))
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off views back and judges them against each other.")
    commands = parser.add_subparsers(dest="command", required=True)
    views = commands.add_parser("views", help="every view of the hand-off, read back by the router's sessions")
    views.add_argument("--views", required=True, help="folder of the hand-off views")
    views.add_argument("--sessions", required=True, help="folder of the router sessions' reports")
    views.add_argument("--def", dest="def_path", required=True, help="final DEF, for the die and the counts")
    views.add_argument("--settings", required=True)
    views.add_argument("--tile-ss", required=True, help="the tile's SS view")
    views.add_argument("--tile-ff", required=True, help="the tile's FF view")
    views.add_argument("--stream", nargs="+", default=["in_*", "out_*"], help="port groups that the worst arcs cover")
    period = commands.add_parser("period", help="one model's minimum period against the tile view's")
    period.add_argument("--corner", required=True, choices=("ss", "ff"))
    period.add_argument("--model", required=True)
    period.add_argument("--tile", required=True)
    for command in (views, period):
        command.add_argument("--transition", type=float, default=20.0, help="input transition in ps for the arc figures")
        command.add_argument("--limits", required=True, help="limits file of the fastest grade, whose shortest clock "
                             "period bounds the models' minimum period")
    args = parser.parse_args()
    try:
        return check(args) if args.command == "views" else check_period(args)
    except Unreadable as error:
        print(f"ERROR {error}")
    except Exception as error:
        print(f"ERROR {type(error).__name__}: {error}")
    print("handoff-check: could not judge")
    return 2


if __name__ == "__main__":
    sys.exit(main())
