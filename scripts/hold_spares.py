#!/usr/bin/env python3
"""Hold delay from spare cells for a metal-only change: the spares that pad each listed pin, as connection lines."""
import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import read_def, read_lef, read_settings  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(\d+)$")
SPARE_TIE = re.compile(r"^spare_\d+_tie\d+$")

# Spare masters that pass their input unchanged, with the pins that take the
# signal. The other inputs stay on the cluster's low tie, which makes an OR2
# or an XOR2 a buffer.
BUFFERING = {
    "BUFx2_ASAP7_75t_L": ("A", "Y"),
    "OR2x2_ASAP7_75t_L": ("A", "Y"),
    "XOR2x1_ASAP7_75t_L": ("A", "Y"),
}
SHOWN = 5


class HoldError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# PLACES

def centre(component, macro):
    width, height = (macro.width, macro.height) if macro else (0.0, 0.0)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x + width / 2, component.y + height / 2)


def pin_place(component, macro, pin):
    """Middle of a pin's first shape, for the orientations that rows and macros take here."""
    rects = macro.pin_rects.get(pin) if macro else None
    if not rects:
        return centre(component, macro)
    _, x0, y0, x1, y1 = rects[0]
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    if component.orient in ("FN", "S"):
        x = macro.width - x
    if component.orient in ("FS", "S"):
        y = macro.height - y
    if component.orient not in ("N", "FN", "S", "FS"):
        raise HoldError(f"{component.name} has orientation {component.orient}, which this script does not place pins for")
    return (component.x + x, component.y + y)


# LAYOUT

class Layout:
    def __init__(self, def_path, lef_paths):
        self.design = read_def(def_path)
        self.macros = read_lef(lef_paths)
        self.net_of = {}
        for net in self.design.nets.values():
            for instance, pin in net.terms:
                self.net_of[(instance, pin)] = net.name
        self.by_plain = {plain(name): name for name in self.design.components}

    def component(self, name):
        key = name if name in self.design.components else self.by_plain.get(plain(name))
        if key is None:
            raise HoldError(f"instance {name} is not in the DEF")
        return self.design.components[key]

    def macro(self, component):
        return self.macros.get(component.master)

    def place(self, name, pin=None):
        component = self.component(name)
        if pin is None:
            return centre(component, self.macro(component))
        return pin_place(component, self.macro(component), pin)

    def driver(self, net_name):
        for instance, pin in self.design.nets[net_name].terms:
            if instance == "PIN":
                continue
            macro = self.macro(self.component(instance))
            if macro and macro.pins.get(pin) == "OUTPUT":
                return instance, pin
        return None

    def free_buffers(self, taken):
        """Buffering spares whose inputs all hang on spare ties and whose output is open."""
        found = {}
        for name, component in self.design.components.items():
            if not SPARE.match(name) or component.master not in BUFFERING or name in taken:
                continue
            macro = self.macro(component)
            if macro is None:
                raise HoldError(f"no LEF view of {component.master}")
            free = True
            for pin, direction in macro.pins.items():
                if macro.pin_use.get(pin) in ("POWER", "GROUND"):
                    continue
                net = self.net_of.get((name, pin))
                if direction == "OUTPUT":
                    free = free and (net is None or len(self.design.nets[net].terms) == 1)
                else:
                    source = self.driver(net) if net else None
                    free = free and bool(source and SPARE_TIE.match(plain(source[0])))
            if free:
                found[name] = centre(component, macro)
        return found


# PINS

def read_pins(path):
    """Lines of 'INSTANCE/PIN NEEDED_PS [SETUP_SLACK_PS]'; # starts a comment."""
    pins = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.split("#")[0].split()
            if not words:
                continue
            if len(words) not in (2, 3) or "/" not in words[0]:
                raise HoldError(f"{path}:{number}: unread line {raw.strip()}")
            try:
                values = [float(word) for word in words[1:]]
            except ValueError:
                raise HoldError(f"{path}:{number}: unread number in {raw.strip()}") from None
            pins.append((words[0], values[0], values[1] if len(values) > 1 else None))
    return pins


def read_timing_facts(path, side, pattern):
    """Ends matching PATTERN with their slack in ps, from a timing facts file ('slack' lines in tabs, slack in ns)."""
    slacks = {}
    with open(path) as handle:
        for raw in handle:
            fields = raw.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) < 6:
                raise HoldError(f"{path}: unread slack line {raw.strip()}")
            if re.search(pattern, fields[5]):
                slacks[fields[5]] = float(fields[4]) * 1000.0
    if not slacks:
        raise HoldError(f"{path}: no {side} slack at an end matching {pattern}")
    return slacks


def pins_from_facts(hold_path, setup_path, target_ps, pattern):
    holds = read_timing_facts(hold_path, "min", pattern)
    setups = read_timing_facts(setup_path, "max", pattern) if setup_path else {}
    pins = []
    for end, slack in sorted(holds.items(), key=lambda item: item[1]):
        if slack < target_ps:
            if setup_path and end not in setups:
                raise HoldError(f"{setup_path}: no setup slack for {end}")
            pins.append((end, target_ps - slack, setups.get(end)))
    return pins, len(holds)


# CHOICE

def choose(layout, pins, args):
    taken = set()
    if args.taken:
        with open(args.taken) as handle:
            for raw in handle:
                words = raw.split()
                if len(words) >= 2 and words[0] in ("spare", "connect"):
                    taken.add(words[1])
    free = layout.free_buffers(taken)
    if not free:
        raise HoldError("no free buffering spare is left")

    plans = []
    for end, needed, setup in pins:
        instance, pin = end.rsplit("/", 1)
        component = layout.component(instance)
        net = layout.net_of.get((component.name, pin))
        if net is None:
            raise HoldError(f"{end} is on no net in the DEF")
        source = layout.driver(net)
        if source is None:
            raise HoldError(f"net {net} of {end} has no cell driver")
        sink = layout.place(component.name, pin)
        start = layout.place(source[0], source[1])
        count = max(1, math.ceil(needed / args.buffer_ps))
        if count > args.max_chain:
            raise HoldError(f"{end} needs {needed:.1f} ps, {count} buffers, over {args.max_chain} in a row")
        ranked = sorted(free, key=lambda name: (manhattan(free[name], sink), name))
        nearest = [(name, manhattan(free[name], sink)) for name in ranked[:SHOWN]]

        # The spare nearest the pin drives it, the next nearest comes ahead.
        chain = ranked[:count]
        if len(chain) < count:
            raise HoldError(f"{end} needs {count} buffers and {len(chain)} are free")
        for name in chain:
            del free[name]
        chain.reverse()
        points = [start] + [layout.place(name) for name in chain] + [sink]
        routed = sum(manhattan(a, b) for a, b in zip(points, points[1:]))
        detour = routed - manhattan(start, sink)
        far = max(manhattan(a, b) for a, b in zip(points, points[1:]))
        estimate = None
        if setup is not None:
            estimate = setup - count * args.buffer_setup_ps - detour * args.wire_setup_ps
        plans.append({"end": end, "instance": component.name, "pin": pin, "net": net, "driver": source,
                      "needed": needed, "setup": setup, "chain": chain, "nearest": nearest,
                      "detour": detour, "far": far, "estimate": estimate})
    return plans


def connections(layout, plans):
    lines = []
    for plan in plans:
        for name in plan["chain"]:
            lines.append(f"spare {name} {layout.component(name).master}")

    # New nets are named after the pin's net; pins that share a net number on.
    made_count = {}
    for plan in plans:
        net = plan["net"]
        for name in plan["chain"]:
            data_in, data_out = BUFFERING[layout.component(name).master]
            made_count[plan["net"]] = made_count.get(plan["net"], 0) + 1
            made = f"{plan['net']}_hold{made_count[plan['net']]}"
            if made in layout.design.nets:
                raise HoldError(f"net {made} is in the layout already")
            lines.append(f"connect {name} {data_in} {net}")
            lines.append(f"connect {name} {data_out} {made}")
            net = made
        lines.append(f"connect {plan['instance']} {plan['pin']} {net}")
    return lines


def report(layout, plans, args, ends_read):
    lines = [f"hold spares on {args.def_path}",
             f"target {args.target_ps:.1f} ps of hold, {args.buffer_ps:.1f} ps a buffer at the fast corner,",
             f"setup estimate {args.buffer_setup_ps:.1f} ps a buffer and {args.wire_setup_ps:.2f} ps a um of detour at the slow corner",
             ""]
    if ends_read is not None:
        lines.append(f"ends read {ends_read}, under the target {len(plans)}")
        lines.append("")
    lines.append(f"{'pin':<52} {'hold need':>9} {'setup':>8} {'driver':<28} {'spares':<28} {'detour um':>9} {'setup est':>9}")
    misses = 0
    for plan in plans:
        setup = "-" if plan["setup"] is None else f"{plan['setup']:+.1f}"
        estimate = "-" if plan["estimate"] is None else f"{plan['estimate']:+.1f}"
        driver = f"{plain(plan['driver'][0])} ({layout.component(plan['driver'][0]).master.split('_')[0]})"
        spares = " ".join(f"{name} ({layout.component(name).master.split('_')[0]})" for name in plan["chain"])
        flag = ""
        if plan["estimate"] is not None and plan["estimate"] < args.setup_floor_ps:
            flag = "  SETUP"
            misses += 1
        if plan["far"] > 2 * args.reach:
            flag += "  REACH"
            misses += 1
        lines.append(f"{plain(plan['end']):<52} {plan['needed']:>9.1f} {setup:>8} {driver:<28} {spares:<28} "
                     f"{plan['detour']:>9.1f} {estimate:>9}{flag}")
    lines += ["", "nearest free buffering spares, um from the pin (Manhattan, cell centres)"]
    for plan in plans:
        nearest = ", ".join(f"{name} {layout.component(name).master.split('_')[0]} {distance:.1f}"
                            for name, distance in plan["nearest"])
        lines.append(f"{plain(plan['end'])}: {nearest}")
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed layout's DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--pins", help="file of 'INSTANCE/PIN NEEDED_PS [SETUP_SLACK_PS]' lines")
    parser.add_argument("--hold-facts", help="timing facts of the fast corner: ends under the target are padded")
    parser.add_argument("--setup-facts", help="timing facts of the slow corner, for the setup estimate")
    parser.add_argument("--ends", default=r"u_macro/", help="regular expression for the ends taken from the facts")
    parser.add_argument("--target-ps", type=float, default=3.0, help="hold slack that each end must reach")
    parser.add_argument("--buffer-ps", type=float, default=14.0, help="hold gained by one spare buffer")
    parser.add_argument("--buffer-setup-ps", type=float, default=30.0, help="setup lost to one spare buffer")
    parser.add_argument("--wire-setup-ps", type=float, default=0.3, help="setup lost to a um of detour")
    parser.add_argument("--setup-floor-ps", type=float, default=15.0, help="least setup slack left on a changed path")
    parser.add_argument("--settings", help="level's settings, for the spare reach")
    parser.add_argument("--reach", type=float, help="spare reach in um, in place of the settings' (default 40)")
    parser.add_argument("--max-chain", type=int, default=2, help="most spares in a row on one pin")
    parser.add_argument("--taken", help="connection list whose spares are used already")
    parser.add_argument("--out", required=True, help="connection list to write")
    parser.add_argument("--report", help="report to write beside printing it")
    parser.add_argument("--spares-record", help="record of the used spares, for the ECO's end check")
    args = parser.parse_args()
    if bool(args.pins) == bool(args.hold_facts):
        parser.error("give either --pins or --hold-facts")

    # A list that fails, or breaks the setup floor or the reach, is not
    # written, so that no stage routes an old or a bad one.
    for path in (args.out, args.spares_record):
        if path and os.path.exists(path):
            os.remove(path)

    try:
        if args.reach is None:
            reach = read_settings(args.settings).get("spare_reach") if args.settings else "40.0"
            if reach is None:
                raise HoldError(f"{args.settings} sets no spare_reach")
            args.reach = float(reach.split(";")[0])
        ends_read = None
        if args.pins:
            pins = read_pins(args.pins)
        else:
            pins, ends_read = pins_from_facts(args.hold_facts, args.setup_facts, args.target_ps, args.ends)
        layout = Layout(args.def_path, args.lef)
        plans = choose(layout, pins, args) if pins else []
        lines, misses = report(layout, plans, args, ends_read)
        listed = connections(layout, plans)
    except (HoldError, OSError) as error:
        print(f"FAIL {error}")
        return 2

    if not misses:
        with open(args.out, "w") as handle:
            handle.write("".join(line + "\n" for line in listed))
        if args.spares_record:
            with open(args.spares_record, "w") as handle:
                json.dump({"flops": {}, "used": sorted(name for plan in plans for name in plan["chain"])}, handle,
                          indent=1)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if misses:
        print(f"FAIL {misses} pins whose padding passes the setup floor or the spare reach")
        return 1
    print(f"PASS {len(plans)} pins padded by {sum(len(plan['chain']) for plan in plans)} spares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
