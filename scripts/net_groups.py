#!/usr/bin/env python3
"""The top's signal nets by what they connect: repeaters, routed wire by layer, spans, setup slack and power.

Exits 1 when the groups do not sum to the DEF's routed length, 2 when an input can't be read in full.
"""

import argparse
import json
import os
import re
import sys
import threading
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_classes import (LayoutError, Netlist, count_classes, find_chains, median, plain, read_def, read_masters,
                          synthesized_names)
from checks_netlist import latest_stage

ROUTED_STAGES = ["5_2_route", "5_3_eco", "5_4_sram_hold", "final"]
LAYERS = [f"M{number}" for number in range(1, 8)]
MACROS = "ABC"
ALPHA_MACRO = re.compile(r"^g_lane\[(\d+)\]\.g_alpha\[([0-2])\]\.")
SAMPLE_MACRO = re.compile(r"^g_lane\[\d+\]\.u_sample_ram\.")
SPINE_REGISTER = re.compile(r"^g_lane\[\d+\]\.u_(down|up)_\d+\.")
MEMORY_REGISTER = re.compile(r"^g_lane\[\d+\]\.u_mem_if\.")
TILE_SPINE_PIN = re.compile(r"^(in_|out_llr)")
INSERTERS = ["rebuffer", "max_length", "load_slew", "max_cap", "fanout", "split", "wire", "input", "output", "hold"]
INSERTER = re.compile(r"^(%s)\d+$" % "|".join(INSERTERS))

GROUPS = ([f"alpha write {macro}" for macro in MACROS] + ["alpha write A+B+C"]
          + [f"alpha read {macro}" for macro in MACROS]
          + ["sample port", "tile alpha pins", "spine", "scan", "clock", "other"])
# An endpoint on a net of "other" takes the first of these among the nets
# that feed its logic.
LOOK_BACK = [f"alpha read {macro}" for macro in MACROS] + ["sample port", "tile alpha pins", "spine"] \
    + [f"alpha write {macro}" for macro in MACROS] + ["alpha write A+B+C", "scan"]
LOOK_BACK_DEPTH = 3


# ROUTED WIRE
class Wiring:
    def __init__(self):
        self.lengths = defaultdict(Counter)   # net -> layer -> dbu
        self.vias = Counter()                 # net -> cuts
        self.total = Counter()                # layer -> dbu, every net
        self.total_vias = 0
        self.uses = {}


def read_wiring(path):
    """Regular wiring of the NETS section: wire length by layer and vias of each net."""
    wiring = Wiring()
    inside = False
    net = None
    layer = None
    point = None
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            if not inside:
                inside = line.startswith("NETS ")
                continue
            words = line.split()
            if words[:2] == ["END", "NETS"]:
                return wiring
            index = 0
            while index < len(words):
                word = words[index]
                index += 1
                if word == "-" and layer is None and index < len(words) and net is None:
                    net = plain(words[index])
                    index += 1
                elif word == "+" and index < len(words):
                    keyword = words[index]
                    index += 1
                    layer = point = None
                    if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                        layer = words[index]
                        index += 1
                    elif keyword == "USE":
                        wiring.uses[net] = words[index]
                        index += 1
                elif word == "NEW":
                    layer = words[index]
                    index += 1
                    point = None
                elif word == ";":
                    net = layer = point = None
                elif layer is None:
                    continue
                elif word == "(":
                    close = words.index(")", index)
                    values = words[index:close]
                    index = close + 1
                    if len(values) not in (2, 3):
                        raise LayoutError(f"line {number}: unreadable point ( {' '.join(values)} )")
                    try:
                        x = int(values[0]) if values[0] != "*" else point[0]
                        y = int(values[1]) if values[1] != "*" else point[1]
                    except (ValueError, TypeError):
                        raise LayoutError(f"line {number}: unreadable point ( {' '.join(values)} ) of net {net}")
                    if point is not None:
                        if x != point[0] and y != point[1]:
                            raise LayoutError(f"line {number}: diagonal wire on net {net}")
                        length = abs(x - point[0]) + abs(y - point[1])
                        wiring.lengths[net][layer] += length
                        wiring.total[layer] += length
                    point = (x, y)
                elif word in ("RECT", "VIRTUAL"):
                    close = words.index(")", index)
                    index = close + 1
                elif word in ("MASK", "STYLE", "TAPERRULE"):
                    index += 1
                elif word == "TAPER":
                    continue
                elif word.startswith("("):
                    raise LayoutError(f"line {number}: unreadable {word!r} on net {net}")
                else:
                    wiring.vias[net] += 1
                    wiring.total_vias += 1
    raise LayoutError("no END NETS")


# GROUPS
class Grouping:
    def __init__(self, netlist, wiring):
        self.netlist = netlist
        self.wiring = wiring
        self.added = {name for name, kind in netlist.classes.items() if kind[0] in ("hold buffers", "repeaters")}
        self.ends_memo = {}
        self.root = {}
        self.group = {}

    def output_net(self, inst):
        master = self.netlist.master(inst)
        return self.netlist.pin_net.get((inst, master.outputs[0])) if master.outputs else None

    # Pins that end the buffer tree below a net, logic not looked through.
    def ends(self, net):
        if net in self.ends_memo:
            return self.ends_memo[net]
        self.ends_memo[net] = []
        found = []
        for inst, pin in self.netlist.loads[net]:
            following = self.output_net(inst) if inst in self.added else None
            if following is not None:
                found.extend(self.ends(following))
            else:
                found.append((inst, pin))
        self.ends_memo[net] = found
        return found

    def source(self, net):
        inst, pin = self.netlist.driver.get(self.root[net], (None, None))
        if inst is None:
            return "undriven"
        if inst == "PIN":
            return "scan port" if pin.startswith("scan_") else "clock port" if pin == "clk" else "port"
        master = self.netlist.master(inst)
        alpha = ALPHA_MACRO.match(inst)
        if master.block and alpha:
            return f"alpha {MACROS[int(alpha.group(2))]}"
        if master.block and SAMPLE_MACRO.match(inst):
            return "sample macro"
        if master.block and master.name == "banjul_tile":
            return f"tile {pin}"
        kind = self.netlist.classes.get(inst, ("", ""))
        if kind[0] == "clock cells" and kind[1] != "clock gates":
            return "clock tree"
        if master.sequential and SPINE_REGISTER.match(inst):
            return "spine register"
        return "cell"

    def classify(self, net):
        source = self.source(net)
        ends = self.ends(net)
        if self.wiring.uses.get(self.root[net]) == "CLOCK" or source in ("clock tree", "clock port"):
            return "clock"
        if ends and all(pin in ("CLK", "clk", "GCLK") for _, pin in ends):
            return "clock"
        if source.startswith("alpha "):
            return f"alpha read {source[-1]}"
        if source == "sample macro" or source.startswith("tile sample_"):
            return "sample port"
        macros = set()
        tile_pins = []
        for inst, pin in ends:
            if inst == "PIN":
                continue
            master = self.netlist.master(inst)
            alpha = ALPHA_MACRO.match(inst)
            if master.block and alpha:
                macros.add(MACROS[int(alpha.group(2))])
            elif master.block and SAMPLE_MACRO.match(inst):
                return "sample port"
            elif master.block and master.name == "banjul_tile":
                tile_pins.append(pin)
        if macros:
            return f"alpha write {macros.pop()}" if len(macros) == 1 else "alpha write A+B+C"
        if any(pin.startswith("sample_") for pin in tile_pins):
            return "sample port"
        if source.startswith("tile alpha_") or any(pin.startswith("alpha_") for pin in tile_pins):
            return "tile alpha pins"
        if source in ("scan port", "tile scan_out") or ends and all(self.scan_end(inst, pin) for inst, pin in ends):
            return "scan"
        if source == "spine register" or source.startswith("tile out_llr") or any(
                (inst != "PIN" and SPINE_REGISTER.match(inst) and pin == "D") or
                (inst != "PIN" and self.netlist.master(inst).name == "banjul_tile" and TILE_SPINE_PIN.match(pin))
                for inst, pin in ends):
            return "spine"
        return "other"

    def scan_end(self, inst, pin):
        if inst == "PIN":
            return pin.startswith("scan_")
        if self.netlist.master(inst).block:
            return pin.startswith("scan_")
        return pin in ("SI", "SE")

    def assign(self):
        chains, loose, _ = find_chains(self.netlist)
        if loose:
            raise LayoutError(f"{len(loose)} added buffers on no chain from a driver, such as {loose[0]}")
        for net in self.netlist.layout.nets:
            self.root[net] = net
        self.chains = chains
        for chain in chains:
            stack = [chain.root]
            while stack:
                net = stack.pop()
                self.root[net] = chain.root
                for inst, _ in self.netlist.loads[net]:
                    if inst in self.added:
                        following = self.output_net(inst)
                        if following is not None:
                            stack.append(following)
        for net in self.netlist.layout.nets:
            if self.wiring.uses.get(net, "SIGNAL") in ("SIGNAL", "CLOCK"):
                self.group[net] = self.classify(net)

    # Group of a pin with a setup check: its net's, or for a net of "other"
    # the first group in LOOK_BACK that feeds its logic. Where the reads of
    # several macros meet, the macro farthest from the pin takes it.
    def endpoint_group(self, inst, pin):
        net = self.netlist.pin_net.get((inst, pin))
        if net is None:
            return None
        group = self.group.get(net, "other")
        if group != "other":
            return group
        end = self.netlist.point(inst, pin)
        found = {}
        frontier = [net]
        seen = {net}
        for _ in range(LOOK_BACK_DEPTH):
            following = []
            for each in frontier:
                driver, _ = self.netlist.driver.get(each, (None, None))
                if driver in (None, "PIN") or self.netlist.master(driver).block or \
                        self.netlist.master(driver).sequential:
                    continue
                for source in self.netlist.master(driver).inputs:
                    previous = self.netlist.pin_net.get((driver, source))
                    if previous and previous not in seen and previous in self.group:
                        seen.add(previous)
                        start = self.netlist.point(*self.netlist.driver.get(self.root[previous], (None, None))) \
                            if self.root[previous] in self.netlist.driver else None
                        distance = abs(start[0] - end[0]) + abs(start[1] - end[1]) if start and end else 0.0
                        group = self.group[previous]
                        found[group] = max(found.get(group, 0.0), distance)
                        following.append(previous)
            frontier = following
        reads = [name for name in found if name.startswith("alpha read")]
        if reads:
            return max(reads, key=lambda name: found[name])
        return next((name for name in LOOK_BACK if name in found), "other")


def endpoint_kind(netlist, inst, pin):
    if inst == "PIN" or inst not in netlist.layout.components:
        return None
    master = netlist.master(inst)
    if master.block and master.name != "banjul_tile":
        return "SRAM pin" if pin != "clk" else None
    if master.sequential and pin == "D":
        if MEMORY_REGISTER.match(inst):
            return "memory interface D"
        if SPINE_REGISTER.match(inst):
            return "spine D"
    return None


# REPORT
def figure(value, width):
    return f"{'-':>{width}s}" if value is None or value != value else f"{value:{width}.1f}"


def spans(grouping):
    """Driver-to-farthest-sink span of each net and the buffers below it, apart for each group that its nets fall in."""
    netlist = grouping.netlist
    found = defaultdict(list)
    for root in grouping.group:
        if grouping.root[root] != root or root not in netlist.driver:
            continue
        start = netlist.point(*netlist.driver[root])
        far = {}
        stack = [root]
        while stack:
            net = stack.pop()
            group = grouping.group[net]
            for inst, pin in netlist.loads[net]:
                if inst in grouping.added:
                    following = grouping.output_net(inst)
                    if following is not None:
                        stack.append(following)
                    continue
                end = netlist.point(inst, pin)
                if start is not None and end is not None:
                    far[group] = max(far.get(group, 0.0), abs(end[0] - start[0]) + abs(end[1] - start[1]))
        for group, span in far.items():
            found[group].append(span)
    return found


def wire_tables(grouping, dbu):
    wiring = grouping.wiring
    nets = Counter()
    inserted = defaultdict(Counter)
    length = defaultdict(Counter)
    vias = Counter()
    for net, group in grouping.group.items():
        nets[group] += 1
        vias[group] += wiring.vias[net]
        for layer, value in wiring.lengths[net].items():
            length[group][layer] += value
    for inst in grouping.added:
        net = grouping.output_net(inst)
        match = INSERTER.match(inst)
        kind = match.group(1) if match else "unnamed"
        inserted[grouping.group.get(net, "other") if net else "other"][kind] += 1
    lost = set(wiring.lengths) - set(grouping.group)
    for net in lost:
        nets["no group"] += 1

    kinds = [kind for kind in INSERTERS if any(inserted[group][kind] for group in GROUPS)]
    lines = ["repeaters and hold buffers by inserter (name prefix), counted with the group of the net they drive"]
    lines.append(f"{'group':20s} {'nets':>6s} " + " ".join(f"{kind:>10s}" for kind in kinds) + f" {'all':>7s}")
    for group in GROUPS + ["total"]:
        row = [inserted[name] for name in (GROUPS if group == "total" else [group])]
        counts = [sum(each[kind] for each in row) for kind in kinds]
        number = sum(nets.values()) if group == "total" else nets[group]
        lines.append(f"{group:20s} {number:6d} " + " ".join(f"{count:10d}" for count in counts)
                     + f" {sum(counts):7d}")

    lines += ["", "routed wire in um by layer, regular wiring of the NETS section"]
    lines.append(f"{'group':20s} " + " ".join(f"{layer:>9s}" for layer in LAYERS) + f" {'all':>10s} {'vias':>8s}")
    summed = Counter()
    for group in GROUPS:
        summed.update(length[group])
        lines.append(f"{group:20s} " + " ".join(f"{length[group][layer] / dbu:9.1f}" for layer in LAYERS)
                     + f" {sum(length[group].values()) / dbu:10.1f} {vias[group]:8d}")
    lines.append(f"{'sum of groups':20s} " + " ".join(f"{summed[layer] / dbu:9.1f}" for layer in LAYERS)
                 + f" {sum(summed.values()) / dbu:10.1f} {sum(vias.values()):8d}")
    total = wiring.total
    lines.append(f"{'whole DEF':20s} " + " ".join(f"{total[layer] / dbu:9.1f}" for layer in LAYERS)
                 + f" {sum(total.values()) / dbu:10.1f} {wiring.total_vias:8d}")
    other_layers = sorted(set(total) - set(LAYERS))
    if other_layers:
        lines.append("other layers: " + ", ".join(f"{layer} {total[layer] / dbu:.1f}" for layer in other_layers))

    whole = sum(total.values())
    miss = abs(whole - sum(summed.values())) / whole if whole else 0.0
    lines.append(f"groups against the whole DEF: {sum(summed.values()) / dbu:.1f} of {whole / dbu:.1f} um "
                 f"({100 * miss:.3f}% apart), {len(lost)} routed nets in no group")
    return lines, miss > 0.001 or bool(lost)


def span_table(grouping):
    found = spans(grouping)
    lines = ["driver-to-farthest-sink span in um of each driven net with the buffers below it, sinks on the",
             "group's nets (Manhattan, pin to pin)"]
    lines.append(f"{'group':20s} {'trees':>7s} {'median':>8s} {'max':>8s}")
    for group in GROUPS:
        values = found.get(group, [])
        lines.append(f"{group:20s} {len(values):7d} {figure(median(values), 8)} {figure(max(values, default=None), 8)}")
    return lines


def read_slacks(path):
    slacks = {}
    header = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "endpoint" and len(words) == 3:
                inst, _, pin = words[1].rpartition("/")
                slacks[(plain(inst), pin)] = None if words[2] == "none" else float(words[2])
            elif len(words) == 2:
                header[words[0]] = words[1]
            else:
                raise LayoutError(f"{path}: unreadable line {line.strip()[:80]}")
    if "endpoints" not in header or int(header["endpoints"]) != len(slacks) or "seconds" not in header:
        raise LayoutError(f"{path}: cut short or endpoints missing")
    return slacks, header


def slack_table(grouping, reports):
    netlist = grouping.netlist
    columns = []
    for label, path in reports:
        slacks, header = read_slacks(path)
        by_group = defaultdict(list)
        kinds = defaultdict(Counter)
        missing = 0
        for (inst, pin), slack in slacks.items():
            kind = endpoint_kind(netlist, inst, pin)
            if kind is None or slack is None:
                continue
            if (inst, pin) not in netlist.pin_net:
                missing += 1
                continue
            group = grouping.endpoint_group(inst, pin)
            by_group[group].append(slack)
            kinds[group][kind] += 1
        if missing:
            raise LayoutError(f"{path}: {missing} endpoints on no net of the DEF")
        columns.append((label, header, by_group, kinds))

    lines = ["setup slack in ps at SS of SRAM inputs, memory interface and spine register D pins"]
    for label, header, _, _ in columns:
        lines.append(f"  {label}: {header.get('database')} with {header.get('parasitics')}, "
                     f"worst of the session {header.get('worst')} ps")
    lines.append(f"{'group':20s} " + " ".join(f"{label + ' ends':>12s} {'worst':>8s} {'median':>8s}"
                                              for label, *_ in columns) + "  endpoint kinds")
    for group in GROUPS:
        cells = []
        for _, _, by_group, _ in columns:
            values = by_group.get(group, [])
            cells.append(f"{len(values):12d} {figure(min(values, default=None), 8)} {figure(median(values), 8)}")
        kinds = columns[-1][3].get(group, Counter()) if columns else Counter()
        lines.append(f"{group:20s} " + " ".join(cells) + "  " + ", ".join(f"{n} {k}" for k, n in kinds.items()))
    return lines


def power_table(grouping, path):
    with open(path, encoding="utf-8") as handle:
        figures = json.load(handle)["figures"]
    names = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
             "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
    missing = [name for name in names if name not in figures]
    if missing:
        raise LayoutError(f"{path}: no {', '.join(missing)}")
    lines = ["power of the sign-off run in mW"]
    lines += [f"  {name:24s} {figures[name]:9.3f}" for name in names]

    table = os.path.join(os.path.dirname(path), "power", "instances.tsv")
    netlist = grouping.netlist
    power = defaultdict(Counter)
    macros = 0.0
    with open(table, encoding="utf-8") as handle:
        head = handle.readline().split("\t")
        if head[:2] != ["instance", "cell"] or head[-1].strip() != "total_w":
            raise LayoutError(f"{table}: unexpected header")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise LayoutError(f"{table}: unreadable line {line[:80]}")
            inst, watts = plain(fields[0]), float(fields[5]) * 1e3
            if inst not in netlist.layout.components:
                raise LayoutError(f"{table}: {inst} is not in the DEF")
            master = netlist.master(inst)
            if master.block:
                macros += watts
                continue
            if inst in grouping.added:
                net, part = grouping.output_net(inst), "buffers"
            elif master.sequential:
                data = netlist.pin_net.get((inst, "D"))
                group = grouping.endpoint_group(inst, "D") if data else "other"
                power[group]["registers"] += watts
                continue
            else:
                net = grouping.output_net(inst)
                part = "clock cells" if netlist.classes.get(inst, ("",))[0] == "clock cells" else "other cells"
            power[grouping.group.get(net, "other") if net else "other"][part] += watts

    lines += ["", f"the top's own cells by group in mW, from {table}",
              "(buffers by the net they drive, registers by their D pin's group, other cells by their output net)"]
    parts = ["buffers", "registers", "clock cells", "other cells"]
    lines.append(f"{'group':20s} " + " ".join(f"{part:>11s}" for part in parts) + f" {'all':>9s}")
    for group in GROUPS:
        lines.append(f"{group:20s} " + " ".join(f"{power[group][part]:11.3f}" for part in parts)
                     + f" {sum(power[group].values()):9.3f}")
    own = sum(sum(each.values()) for each in power.values())
    lines.append(f"{'own cells':20s} {'':47s} {own:9.3f}")
    lines.append(f"{'macros in the table':20s} {'':47s} {macros:9.3f}")
    return lines


def read_spef(path, wanted):
    """Total resistance in ohm and capacitance in fF of the wanted nets."""
    names = {}
    found = {}
    net = None
    section = None
    units = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            if line.startswith("*D_NET "):
                words = line.split()
                name = plain(names.get(words[1], words[1]))
                net = name if name in wanted else None
                if net is not None:
                    found[net] = [0.0, float(words[2]) * units["C"] * 1e15]
                section = None
            elif net is None:
                if line.startswith("*") and line[1:2].isdigit() and section == "map":
                    key, _, value = line.rstrip("\n").partition(" ")
                    names[key] = value
                elif line.startswith("*NAME_MAP"):
                    section = "map"
                elif line.startswith(("*C_UNIT", "*R_UNIT")):
                    words = line.split()
                    scale = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}.get(words[2].upper())
                    if scale is None:
                        raise LayoutError(f"{path}: unknown unit {words[2]}")
                    units[words[0][1]] = float(words[1]) * scale
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = section = None
            elif section == "res" and line.strip():
                found[net][0] += float(line.split()[3]) * units["R"]
    missing = wanted - set(found)
    if missing:
        raise LayoutError(f"{path}: no parasitics for {len(missing)} nets, such as {sorted(missing)[0]}")
    return found


def rc_table(grouping, path, dbu, estimate, longest):
    """Routed R and C per um of the longest nets of each leading layer, against the placement estimate."""
    wiring = grouping.wiring
    picked = {}
    for net in sorted(grouping.group, key=lambda name: -sum(wiring.lengths[name].values())):
        lengths = wiring.lengths[net]
        whole = sum(lengths.values())
        if whole == 0:
            break
        layer, most = max(lengths.items(), key=lambda item: item[1])
        if most >= 0.6 * whole and len([n for n in picked.values() if n == layer]) < longest:
            picked[net] = layer
    found = read_spef(path, set(picked))
    lines = [f"routed R and C per um from {path}, the {longest} longest nets led by each layer",
             f"{'net':44s} {'group':18s} {'um':>7s} {'layers':24s} {'ohm/um':>7s} {'fF/um':>7s}"]
    sums = defaultdict(lambda: [0.0, 0.0, 0.0])
    for net, layer in sorted(picked.items(), key=lambda item: (item[1], item[0])):
        length = sum(wiring.lengths[net].values()) / dbu
        resistance, capacitance = found[net]
        mix = " ".join(f"{name}:{100 * value / dbu / length:.0f}" for name, value in
                       sorted(wiring.lengths[net].items()) if value / dbu / length >= 0.05)
        lines.append(f"{net[:44]:44s} {grouping.group[net]:18s} {length:7.1f} {mix:24s} "
                     f"{resistance / length:7.2f} {capacitance / length:7.3f}")
        for index, value in enumerate((length, resistance, capacitance)):
            sums[layer][index] += value
    for layer, (length, resistance, capacitance) in sorted(sums.items()):
        lines.append(f"  led by {layer}: {resistance / length:.2f} ohm/um, {capacitance / length:.3f} fF/um "
                     f"over {length:.1f} um")
    if estimate:
        lines.append(f"  placement estimate: {estimate[0]:.2f} ohm/um, {estimate[1]:.3f} fF/um on every layer")
    return lines


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "latest":
        path = latest_stage(sys.argv[2], ROUTED_STAGES, ".def")
        if path is None:
            print(f"no routed DEF in {sys.argv[2]}", file=sys.stderr)
            return 2
        print(path)
        return 0

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True, help="the top's synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slack", nargs=2, action="append", default=[], metavar=("LABEL", "REPORT"),
                        help="endpoint slacks written by net_groups.tcl")
    parser.add_argument("--spef", help="extraction of the same layout, for R and C per um of long nets")
    parser.add_argument("--longest", type=int, default=3, help="nets led by each layer in the R and C table")
    parser.add_argument("--power", help="report.json of the sign-off run, with power/instances.tsv beside it")
    args = parser.parse_args()

    try:
        masters = read_masters(args.lef)
        layout = read_def(args.layout)
        wiring = read_wiring(args.layout)
        classes = count_classes(layout, masters, synthesized_names(args.netlist))[0]
        grouping = Grouping(Netlist(layout, masters, classes), wiring)
        grouping.assign()
        lines = [f"net groups of {layout.design} in {args.layout}", ""]
        wires, apart = wire_tables(grouping, layout.dbu)
        lines += wires + [""] + span_table(grouping)
        if args.slack:
            lines += [""] + slack_table(grouping, args.slack)
        if args.spef:
            estimate = None
            for label, path in args.slack:
                header = read_slacks(path)[1]
                if "estimate_ohm_per_um" in header:
                    estimate = (float(header["estimate_ohm_per_um"]), float(header["estimate_farad_per_um"]) * 1e15)
            lines += [""] + rc_table(grouping, args.spef, layout.dbu, estimate, args.longest)
        if args.power:
            lines += [""] + power_table(grouping, args.power)
    except (OSError, UnicodeDecodeError, ValueError, KeyError, LayoutError) as error:
        print(f"NET GROUPS ERROR {args.layout}: {error}")
        return 2

    print("\n".join(lines))
    if apart:
        print(f"NET GROUPS FAIL {layout.design}: the groups do not sum to the DEF's routed wire")
        return 1
    print(f"NET GROUPS PASS {layout.design}: {len(grouping.group)} nets in {len(GROUPS)} groups")
    return 0


if __name__ == "__main__":
    # The chain finder recurses along buffer trees, deeper than the main
    # thread's stack allows on a large top.
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    result = []
    worker = threading.Thread(target=lambda: result.append(main()))
    worker.start()
    worker.join()
    sys.exit(result[0] if result else 2)
