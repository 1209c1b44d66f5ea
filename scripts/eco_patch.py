#!/usr/bin/env python3
"""Metal-only ECO: the functional patch between a layout and new RTL, and its place on the layout's spare cells."""

import argparse
import fnmatch
import glob
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eco_netlist import (Model, Netlist, NetlistError, Simulation, cone_leaves, every_value, exhaustive,  # noqa: E402
                         operands, read_liberty, register_key, solver_agree)
import layout_db  # noqa: E402

SEED = 1
HELD = {"scan_en": 0}
RARE = 1 / 64  # share of the words under which a net's value is too rare to match it by
SUPPORT_LIMIT = 4000  # leaves of a cone beyond which two cones are compared by their words alone
EXHAUSTIVE_LEAVES = 20  # leaves up to which two nets are compared for every value of them
DEEP_BITS = 1 << 18  # random words of the leaves where there are more
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
SPARE = re.compile(r"^spare_(\d+)_(\d+)$")
SPARE_TIE = re.compile(r"^spare_\d+_tie\d+$")


class EcoError(Exception):
    pass


def kit_liberty(flavours=("LVT", "SLVT")):
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    paths = []
    for flavour in flavours:
        for group in GROUPS:
            found = sorted(glob.glob(f"{folder}/asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if len(found) != 1:
                raise EcoError(f"expected one {group} {flavour} SS library, found {found}")
            paths.extend(found)
    return paths


def load(path, cells, width, held):
    netlist = Netlist(path)
    model = Model(netlist, cells)
    return model, Simulation(model, width, SEED, held)


def def_name(name, netlist):
    """Name as the DEF and the database give it: brackets escaped unless they index a bus."""
    base = name.split("[")[0]
    if "[" in name and base in netlist.buses:
        return name
    return re.sub(r"([\[\]])", r"\\\1", name)


# ENDPOINTS
# A register compares by the next value of its state, its clock enable
# included; an output port and a black box's input by their own value.

def endpoints(model, simulation):
    found = {}
    for key, instance in model.registers.items():
        found[("register", key)] = simulation.effective_next(instance)
    for port in model.netlist.outputs:
        found[("port", port)] = simulation.value(port)
    for name in model.boxes:
        instance = model.netlist.instances[name]
        for pin, net in instance.pins.items():
            if (name, pin) in model.sinks.get(net, []):
                found[("box", f"{name}/{pin}")] = simulation.value(net)
    return found


def endpoints_of(model):
    names = {("register", key) for key in model.registers}
    names.update(("port", port) for port in model.netlist.outputs)
    for name in model.boxes:
        for pin, net in model.netlist.instances[name].pins.items():
            if (name, pin) in model.sinks.get(net, []):
                names.add(("box", f"{name}/{pin}"))
    return names


def reached_ends(model, registers, reached=None):
    """Ends in the fan-out of the given registers, through logic alone; reached gets the nets on the way."""
    found = set()
    stack = []
    for instance in registers:
        cell = model.cells[instance.cell]
        stack.extend(net for pin, net in instance.pins.items() if pin in cell.outputs)
    seen = set()
    outputs = set(model.netlist.outputs)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.add(("port", net))
        for name, pin in model.sinks.get(net, []):
            if name == "":
                stack.append(pin[1:])
                continue
            instance = model.netlist.instances[name]
            cell = model.cells[instance.cell]
            if cell.sequential:
                if pin in operands(cell.next_state):
                    found.add(("register", register_key(name)))
            elif name in model.boxes:
                found.add(("box", f"{name}/{pin}"))
            elif not cell.clock_gate:
                stack.extend(net for each, net in instance.pins.items() if each in cell.outputs)
    if reached is not None:
        reached.update(seen)
    return found


def compare(layout, layout_sim, new, new_sim, skipped=()):
    """Changed, added and removed ends. Ports that the layout adds or rewires (scan) and spares are passed over."""
    def kept(key):
        kind, name = key
        if kind == "port" and any(fnmatch.fnmatchcase(name, pattern) for pattern in skipped):
            return False
        return not (kind == "register" and SPARE.match(name))
    before = {key: value for key, value in endpoints(layout, layout_sim).items() if kept(key)}
    after = {key: value for key, value in endpoints(new, new_sim).items() if kept(key)}
    changed = sorted(key for key in after if key in before and after[key] != before[key])
    added = sorted(key for key in after if key not in before)
    removed = sorted(key for key in before if key not in after)
    return changed, added, removed


# DIFF

class Patch:
    def __init__(self, new, new_sim, layout, layout_sim):
        self.new = new
        self.new_sim = new_sim
        self.layout = layout
        self.layout_sim = layout_sim
        self.mask = new_sim.mask
        self.index = {}
        for net, source in layout.driver.items():
            if source[0] and SPARE.match(source[0]):
                continue
            value = layout_sim.value(net)
            if value in (0, self.mask):
                continue
            self.index.setdefault(value, []).append(net)
        self.cuts = {}           # new net -> ("net", layout net, inverted) | ("const", bit) | ("flop", register)
        self.gates = {}          # instance -> [output pins used]
        self.flops = {}          # new register key -> instance
        self.tainted = set()     # nets that new registers reach
        self.width = new_sim.width
        self.expanded = set()
        self.supports = {}
        self.refused = 0         # matches of words refused for their leaves
        self.proved = 0          # rare nets matched by every value of their leaves
        self.unproved = 0
        self.by_words = 0        # matches past SUPPORT_LIMIT leaves, on the first words alone
        self.refused_deep = 0    # matches of words refused on every value or the deep words of the leaves

    def support(self, model, net):
        key = (id(model), net)
        if key not in self.supports:
            found = cone_leaves(model, net, SUPPORT_LIMIT, HELD)
            self.supports[key] = None if found is None else frozenset(found)
        return self.supports[key]

    def alike(self, net, nets):
        """The nets among these whose leaves are the new net's; past the limit on both sides, words alone."""
        mine = self.support(self.new, net)
        found = []
        for each in nets:
            theirs = self.support(self.layout, each)
            if mine == theirs:
                found.append(each)
            else:
                self.refused += 1
        return found

    def confirmed(self, net, nets, inverted=False):
        """The nets among these that agree with the new net (or its complement) for every value of their
        joint leaves, or, past EXHAUSTIVE_LEAVES of them, on DEEP_BITS random words of the leaves alone;
        past SUPPORT_LIMIT leaves a net stands on the first words alone.

        Equal words and leaves are not enough: the layout's load of K and
        the new load of P are both "reset, or a taken beat to one address",
        whose beat is too rare for any of 4,096 words to meet, and the patch
        took one for the other (run metal-top-3, gate-level simulation)."""
        found = []
        mine = self.support(self.new, net)
        for each in nets:
            theirs = self.support(self.layout, each)
            if mine is None or theirs is None:
                self.by_words += 1
                found.append(each)
                continue
            if agree(self.layout, each, self.new, net, theirs, mine, {}, inverted):
                found.append(each)
            else:
                self.refused_deep += 1
        return found

    def constant(self, net, source):
        """A tie, a literal or a held port, not a net whose words merely agree."""
        if net.startswith("1'b"):
            return True
        if source and source[0] == "":
            return source[1] in HELD
        if source and source[0] and source[0] in self.new.netlist.instances:
            cell = self.new.cells[self.new.netlist.instances[source[0]].cell]
            return cell.outputs.get(source[1]) in ("0", "1")
        return False

    def prove(self, net, value):
        if value in (0, self.mask):
            found = exhaustive([self.new], [net], HELD)
            if found is not None and found[0][0] in (0, found[1]):
                self.proved += 1
                return ("const", 1 if found[0][0] else 0)
        for inverted, nets in ((False, self.index.get(value, [])), (True, self.index.get(self.mask ^ value, []))):
            for candidate in sorted(self.alike(net, nets), key=lambda each: len(self.layout.sinks.get(each, [])))[:8]:
                found = exhaustive([self.new, self.layout], [net, candidate], HELD)
                if found is None:
                    continue
                (mine, theirs), mask = found
                if mine == (theirs ^ mask if inverted else theirs):
                    self.proved += 1
                    return ("net", candidate, inverted)
        self.unproved += 1
        return None

    def rare(self, value):
        ones = bin(value).count("1")
        return min(ones, self.width - ones) < self.width * RARE

    def best(self, nets):
        """A register output first, then the net with the fewest sinks."""
        def rank(net):
            source = self.layout.driver.get(net)
            is_register = bool(source and source[0] and source[0] in self.layout.netlist.instances
                               and self.layout.cells[self.layout.netlist.instances[source[0]].cell].sequential)
            return (not is_register, len(self.layout.sinks.get(net, [])), net)
        return min(nets, key=rank)

    def visit(self, start):
        stack = [start]
        while stack:
            net = stack.pop()
            if net in self.cuts or net in self.expanded:
                continue
            source = self.new.driver.get(net)
            if source and source[0] and source[0] in self.new.netlist.instances:
                instance = self.new.netlist.instances[source[0]]
                cell = self.new.cells[instance.cell]
                if cell.sequential and register_key(instance.name) in self.flops:
                    self.cuts[net] = ("flop", register_key(instance.name))
                    continue
            value = self.new_sim.value(net)
            if net in self.tainted:
                # No net of the layout can carry what a new register drives.
                pass
            elif self.constant(net, source):
                self.cuts[net] = ("const", 1 if value else 0)
                continue
            elif self.rare(value):
                # A net that is nearly always 0 or 1 (a decoded write behind
                # a handshake) tells too little by its words. It is matched
                # only where every value of the leaves that both cones share
                # proves it, and else built anew from its inputs.
                proved = self.prove(net, value)
                if proved is not None:
                    self.cuts[net] = proved
                    continue
            else:
                # Equal words must come with equal leaves: a function that
                # differs from another only under a rare condition (f and
                # not draining) can share its words, never its leaves. A
                # complement costs one inverter at most, never more than the
                # gate behind it.
                direct = self.confirmed(net, self.alike(net, self.index.get(value, [])))
                if direct:
                    self.cuts[net] = ("net", self.best(direct), False)
                    continue
                inverse = self.confirmed(net, self.alike(net, self.index.get(self.mask ^ value, [])), True)
                if inverse:
                    self.cuts[net] = ("net", self.best(inverse), True)
                    continue
            if not source or not source[0]:
                raise EcoError(f"net {net} of the new netlist matches no net of the layout, and no gate drives it")
            if source[0] == "=":
                self.gates.setdefault(("=", net), [])
                stack.append(source[1])
                continue
            instance = self.new.netlist.instances[source[0]]
            cell = self.new.cells[instance.cell]
            if cell.sequential or source[0] in self.new.boxes or cell.clock_gate:
                raise EcoError(f"net {net} comes from {instance.name} ({instance.cell}), which the layout lacks")
            self.expanded.add(net)
            used = self.gates.setdefault(instance.name, [])
            if source[1] not in used:
                used.append(source[1])
            for pin in operands(cell.outputs[source[1]]):
                if instance.pins.get(pin):
                    stack.append(instance.pins[pin])


def clock_gate_of(model, instance, cell):
    """The clock gate ahead of a register's clock pin, through tree buffers, or None."""
    net = instance.pins.get(cell.clock)
    while net is not None:
        source = model.driver.get(net)
        if not source or source[0] in ("", "="):
            return None
        driver = model.netlist.instances[source[0]]
        driver_cell = model.cells[driver.cell]
        if driver_cell.clock_gate:
            return driver
        inputs = [pin for pin in driver_cell.inputs if driver.pins.get(pin)]
        if len(inputs) != 1:
            return None
        net = driver.pins[inputs[0]]
    return None


def clock_source(model, instance, cell):
    """The clock net ahead of clock gates and tree buffers."""
    net = instance.pins.get(cell.clock)
    while True:
        source = model.driver.get(net)
        if not source or source[0] in ("", "="):
            return net
        driver = model.netlist.instances[source[0]]
        driver_cell = model.cells[driver.cell]
        if driver_cell.clock_gate:
            net = driver.pins.get(driver_cell.gate_pins["clock"])
            continue
        inputs = [pin for pin in driver_cell.inputs if driver.pins.get(pin)]
        if len(inputs) != 1:
            return net
        net = driver.pins[inputs[0]]


def run_diff(args):
    cells = read_liberty(kit_liberty() + args.liberty)
    layout, layout_sim = load(args.layout, cells, args.bits, HELD)
    new, new_sim = load(args.new, cells, args.bits, HELD)
    changed, added, removed = compare(layout, layout_sim, new, new_sim, args.skip_port)

    # Random words rarely meet a condition of many terms (a decoded address
    # behind a handshake), so an end that a new register reaches is taken as
    # changed even where its words agree: synthesis keeps no register that
    # an end does not depend on.
    flops = [key for kind, key in added if kind == "register"]
    tainted = set()
    for key in reached_ends(new, [new.registers[each] for each in flops], tainted):
        if key not in changed and key not in added and key in endpoints_of(layout):
            changed.append(key)
    changed.sort()

    patch = Patch(new, new_sim, layout, layout_sim)
    patch.tainted = tainted
    for key in flops:
        patch.flops[key] = new.registers[key]

    # Targets: the new net that each changed end takes, and for each new
    # register the D value of a spare flip-flop on the free clock.
    targets = []
    for kind, key in changed + added:
        if kind == "register":
            instance = new.registers[key]
            cell = cells[instance.cell]
            if key in patch.flops:
                continue
            old = layout.registers[key]
            enable, _ = new_sim.clock_enable(instance, cell.clock)
            old_enable, _ = layout_sim.clock_enable(old, cells[old.cell].clock)
            if enable != old_enable:
                raise EcoError(f"register {key} changes its clock enable, which no rewiring of its D pin mends")
            data = [pin for pin in operands(cell.next_state) if pin not in cell.state]
            if data != ["D"] or cell.next_state.replace(" ", "") not in ("!D", "D"):
                raise EcoError(f"register {key} ({instance.cell}) has no plain D pin")
            targets.append({"kind": "register", "name": key, "new_net": instance.pins["D"],
                            "layout_instance": old.name, "pin": "D"})
        elif kind == "port":
            targets.append({"kind": "port", "name": key, "new_net": key})
        elif kind == "box":
            instance_name, pin = key.split("/", 1)
            targets.append({"kind": "box", "name": key, "new_net": new.netlist.instances[instance_name].pins[pin],
                            "layout_instance": instance_name, "pin": pin})
    if any(kind == "port" for kind, _ in added) or any(kind == "box" for kind, _ in added):
        raise EcoError("the new netlist has ports or black-box pins that the layout lacks")

    flop_lines = []
    for key in flops:
        instance = new.registers[key]
        cell = cells[instance.cell]
        variable = cell.state[0]
        outputs = [pin for pin, function in cell.outputs.items() if instance.pins.get(pin)]
        if any(cell.outputs[pin] != variable for pin in outputs):
            raise EcoError(f"new register {key} ({instance.cell}) drives an output that is not its state")
        enable, gate = new_sim.clock_enable(instance, cell.clock)
        if clock_source(new, instance, cell) not in new.netlist.inputs:
            raise EcoError(f"new register {key} is clocked from no port")
        flop_lines.append((key, instance, cell, outputs, gate))

    # Cones, cut where a net of the layout carries the same function.
    for target in targets:
        patch.visit(target["new_net"])
    for key, instance, cell, outputs, gate in flop_lines:
        for pin in operands(cell.next_state):
            if pin not in cell.state and instance.pins.get(pin):
                patch.visit(instance.pins[pin])
        if gate is not None:
            gate_cell = cells[gate.cell]
            for role in ("enable", "test"):
                if role in gate_cell.gate_pins and gate.pins.get(gate_cell.gate_pins[role]):
                    patch.visit(gate.pins[gate_cell.gate_pins[role]])

    # PATCH MODULE
    names = {}

    def name_of(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    inputs = []
    cut_list = []
    body = []
    for net, cut in sorted(patch.cuts.items()):
        local = name_of(net)
        if cut[0] == "const":
            body.append(f"  assign {local} = 1'b{cut[1]};")
            continue
        port = f"cut{len(cut_list)}"
        inputs.append(port)
        if cut[0] == "net":
            value = new_sim.value(net) ^ (patch.mask if cut[2] else 0)
            if patch.rare(value):
                candidates = [cut[1]]
            else:
                candidates = patch.confirmed(net, patch.alike(net, patch.index[value][:64]), cut[2])
            candidates = sorted(set(candidates) | {cut[1]}, key=lambda each: (each != cut[1], each))
            cut_list.append({"port": port, "layout_net": cut[1], "inverted": cut[2], "new_net": net,
                             "candidates": candidates})
            body.append(f"  assign {local} = {'~' if cut[2] else ''}{port};")
        else:
            cut_list.append({"port": port, "flop": cut[1], "new_net": net})
            body.append(f"  assign {local} = {port};")

    gate_count = 0
    for name, pins in sorted(patch.gates.items(), key=lambda item: str(item[0])):
        if isinstance(name, tuple):
            body.append(f"  assign {name_of(name[1])} = {name_of(new.driver[name[1]][1])};")
            continue
        gate_count += 1
        instance = new.netlist.instances[name]
        cell = cells[instance.cell]
        for pin in pins:
            function = cell.outputs[pin]
            expression = verilog_function(function, lambda operand: name_of(instance.pins[operand]))
            body.append(f"  assign {name_of(instance.pins[pin])} = {expression};  // {name} {instance.cell}")

    outputs = []
    target_list = []
    for target in targets:
        port = f"end{len(target_list)}"
        outputs.append(port)
        body.append(f"  assign {port} = {name_of(target['new_net'])};")
        entry = dict(target, port=port)
        if target["kind"] == "port":
            entry["def_port"] = def_name(target["name"], layout.netlist)
        elif "layout_instance" in entry:
            entry["def_instance"] = def_name(entry["layout_instance"], layout.netlist)
        target_list.append(entry)

    # A new register sits on a spare flip-flop whose state is the register's
    # own: its D takes the complement of the next state, with the clock
    # enable folded in as a hold of the present value.
    flop_list = []
    for key, instance, cell, outputs_used, gate in flop_lines:
        port = f"end{len(target_list) + len(flop_list)}"
        outputs.append(port)
        state = name_of(instance.pins[outputs_used[0]]) if outputs_used else None
        if state is None:
            raise EcoError(f"new register {key} drives nothing")
        next_state = verilog_function(cell.next_state, lambda operand: state if operand in cell.state
                                      else name_of(instance.pins[operand]))
        if gate is not None:
            gate_cell = cells[gate.cell]
            enables = [name_of(gate.pins[gate_cell.gate_pins[role]]) for role in ("enable", "test")
                       if role in gate_cell.gate_pins and gate.pins.get(gate_cell.gate_pins[role])]
            enable = "(" + " | ".join(enables) + ")"
            body.append(f"  assign {port} = ~(({enable} & {next_state}) | (~{enable} & {state}));")
        else:
            body.append(f"  assign {port} = ~{next_state};")
        flop_list.append({"register": key, "port": port, "new_instance": instance.name,
                          "outputs": [instance.pins[pin] for pin in outputs_used]})

    wires = sorted(set(names.values()))
    lines = ["module eco_patch (" + ", ".join(inputs + outputs) + ");"]
    lines += [f"  input {port};" for port in inputs]
    lines += [f"  output {port};" for port in outputs]
    lines += [f"  wire {wire};" for wire in wires]
    lines += body
    lines.append("endmodule")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "patch.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    record = {
        "layout": args.layout, "new": args.new, "bits": args.bits,
        "changed": [f"{kind} {key}" for kind, key in changed],
        "added": [f"{kind} {key}" for kind, key in added],
        "removed": [f"{kind} {key}" for kind, key in removed],
        "cuts": cut_list, "targets": target_list, "flops": flop_list,
        "gates": sorted(str(name) for name in patch.gates if not isinstance(name, tuple)),
    }
    with open(os.path.join(args.out, "patch.json"), "w") as handle:
        json.dump(record, handle, indent=1)

    report = [f"changed ends {len(changed)}, new registers {len(flops)}, removed {len(removed)}",
              f"patch gates {gate_count} from the new netlist, cut nets {len(cut_list)}",
              f"rare nets: {patch.proved} matched by every value of their leaves, {patch.unproved} built anew",
              f"matches of words refused for unequal leaves: {patch.refused}",
              f"matches of words refused by every value of their leaves or {DEEP_BITS} words of them: "
              f"{patch.refused_deep}; taken on the first words alone past {SUPPORT_LIMIT} leaves: {patch.by_words}",
              agreements(), ""]
    report += [f"changed  {kind} {key}" for kind, key in changed]
    report += [f"new      {kind} {key}" for kind, key in added]
    report += [f"removed  {kind} {key}" for kind, key in removed]
    report.append("")
    for cut in cut_list:
        if "layout_net" in cut:
            report.append(f"cut      {cut['new_net']} = {'~' if cut['inverted'] else ''}{cut['layout_net']}")
        else:
            report.append(f"cut      {cut['new_net']} = new register {cut['flop']}")
    for name in record["gates"]:
        report.append(f"gate     {name} {new.netlist.instances[name].cell}")
    with open(os.path.join(args.out, "patch.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:2]))
    if not changed and not added:
        raise EcoError("the new netlist changes no end of the layout")
    return 0


def verilog_function(text, operand_name):
    from eco_netlist import function_expression
    expression = function_expression(text, operand_name)
    return expression.replace("(M ^ ", "(~").replace("M", "1'b1")


# SPARE MASTERS

def spare_settings(path):
    values = {}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^set\s+spare_cluster\s+\{(.*?)\}", text, re.M | re.S)
    if not match:
        raise EcoError(f"{path} sets no spare_cluster")
    words = match.group(1).split()
    values["cluster"] = {words[index]: int(words[index + 1]) for index in range(0, len(words), 2)}
    for key in ("spare_reach", "spare_tie_fanout", "spare_tie_master"):
        found = re.search(rf"^set\s+{key}\s+(\S+)", text, re.M)
        if not found:
            raise EcoError(f"{path} sets no {key}")
        values[key] = found.group(1)
    return values


def run_masters(args):
    """Spare gate masters and how many the patch may take of each.

    Without a layout, one cluster's counts. With one, the free spares of the
    clusters nearest to the ends that the patch drives: every cluster within
    the spare reach of their middle, and further ones until they hold twice
    the patch's gates from the new netlist. A cluster holds only a few of
    each master, so counts from the nearest two alone made the mapping spill
    onto clusters across the tile (run metal-tile-1)."""
    settings = spare_settings(args.settings)
    gates = {master: count for master, count in settings["cluster"].items() if not master.startswith("SDF")}
    if args.layout:
        cells = read_liberty(kit_liberty() + args.liberty)
        layout = Model(Netlist(args.layout), cells)
        with open(os.path.join(args.out, "patch.json")) as handle:
            record = json.load(handle)
        floor = Floor(args.def_path, args.lef, layout.netlist)
        places = []
        for target in record["targets"]:
            if target["kind"] == "port":
                places.append(floor.port(target["name"]))
            else:
                places.append(floor.instance(target["layout_instance"]))
        middle = mean(places) if places else (0.0, 0.0)
        clusters = {}
        for name, (cluster, master) in free_spares(layout).items():
            if master in gates:
                held = clusters.setdefault(cluster, {"gates": {}, "places": []})
                held["gates"][master] = held["gates"].get(master, 0) + 1
                held["places"].append(floor.instance(name))
        ranked = sorted(clusters, key=lambda cluster: (manhattan(mean(clusters[cluster]["places"]), middle), cluster))
        wanted = 2 * len(record["gates"])
        reach = float(settings["spare_reach"])
        gates = {master: 0 for master in gates}
        taken = []
        for cluster in ranked:
            near = manhattan(mean(clusters[cluster]["places"]), middle) <= reach
            if not near and sum(gates.values()) >= wanted:
                break
            for master, count in clusters[cluster]["gates"].items():
                gates[master] += count
            taken.append(cluster)
        print(f"clusters {' '.join(taken)} for {wanted} gates", file=sys.stderr)
    print(" ".join(f"{master}={count}" for master, count in gates.items()))
    return 0


# SPARE ASSIGNMENT

def read_placement(path):
    """Components and pins of a DEF, without its nets: {name: (master, x, y)}, {pin: (x, y)} in um."""
    components = {}
    pins = {}
    with open(path) as handle:
        text = handle.read()
    dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", section, re.M):
        components[name] = (master, int(x) / dbu, int(y) / dbu, orient)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        name = re.search(r"^\s*-\s+(\S+)", statement)
        placed = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if name and placed:
            pins[name.group(1)] = (int(placed.group(1)) / dbu, int(placed.group(2)) / dbu)
    return components, pins


class Floor:
    """Cell centres and port places of the layout, by the netlist's names."""

    def __init__(self, def_path, lef_paths, netlist):
        components, pins = read_placement(def_path)
        macros = layout_db.read_lef(lef_paths)
        self.netlist = netlist
        self.centres = {}
        self.masters = {}
        for name, (master, x, y, orient) in components.items():
            macro = macros.get(master)
            width, height = (macro.width, macro.height) if macro else (0.0, 0.0)
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.centres[name] = (x + width / 2, y + height / 2)
            self.masters[name] = master
        self.ports = pins

    def instance(self, name):
        key = def_name(name, self.netlist)
        if key not in self.centres:
            raise EcoError(f"instance {name} ({key}) is not in the layout's DEF")
        return self.centres[key]

    def port(self, name):
        if name not in self.ports:
            raise EcoError(f"port {name} is not in the layout's DEF")
        return self.ports[name]


def growth(points, added):
    return half_perimeter(points + added) - half_perimeter(points) if points else half_perimeter(added)


def mean(points):
    points = list(points)
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def half_perimeter(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys)) if points else 0.0


def settle(place, net_members, fixed, rounds=20):
    """Each member moves to the mean of the fixed pins and members that share a net with it."""
    for _ in range(rounds):
        for member in list(place):
            points = []
            for net, members in net_members.items():
                if member not in members:
                    continue
                if net in fixed:
                    points.append(fixed[net])
                points.extend(place[other] for other in members if other != member)
            if points:
                place[member] = mean(points)


def free_spares(model):
    """Spare gates and flops whose inputs are all driven by spare tie cells and whose outputs are open.

    A spare flop behind a clock gate is left out: the patch holds a new
    register's value by its own select, on a free clock."""
    found = {}
    for name, instance in model.netlist.instances.items():
        match = SPARE.match(name)
        if not match:
            continue
        cell = model.cells[instance.cell]
        free = True
        for pin, net in instance.pins.items():
            if pin in cell.outputs:
                free = free and not model.sinks.get(net)
            elif pin == cell.clock:
                continue
            else:
                source = model.driver.get(net)
                free = free and bool(source and SPARE_TIE.match(source[0]))
        for pin in cell.inputs:
            if pin != cell.clock and pin not in instance.pins:
                free = False
        if free and cell.sequential and clock_gate_of(model, instance, cell) is not None:
            free = False
        if free:
            found[name] = (match.group(1), instance.cell)
    return found


def moved_pin(model, instance_name, pin):
    """The pin to move for an end: the end itself, or the input of the single-fanout buffers ahead of it."""
    cells = model.cells
    current = (instance_name, pin)
    while True:
        net = model.netlist.instances[current[0]].pins[current[1]]
        if len(model.sinks.get(net, [])) != 1:
            return current
        source = model.driver.get(net)
        if not source or source[0] in ("", "="):
            return current
        driver = model.netlist.instances[source[0]]
        if cells[driver.cell].outputs.get(source[1]) != "A" or SPARE.match(driver.name):
            return current
        current = (driver.name, "A")


def port_pin(model, port):
    """The input of the last logic ahead of an output port: the first of the buffers that drive it alone."""
    source = model.driver.get(port)
    if not source or source[0] in ("", "="):
        raise EcoError(f"output port {port} has no cell driver to move")
    driver = model.netlist.instances[source[0]]
    if model.cells[driver.cell].outputs.get(source[1]) != "A":
        raise EcoError(f"output port {port} is driven by {driver.name} ({driver.cell}), not by a port buffer")
    return moved_pin(model, driver.name, "A")


# A cut net whose setup slack at SS is below this takes the spares' load
# only where no other net carries its function with more.
CUT_SLACK_PS = 60.0


def run_assign(args):
    settings = spare_settings(args.settings)
    reach = args.reach if args.reach is not None else float(settings["spare_reach"].split(";")[0])
    cells = read_liberty(kit_liberty() + args.liberty)
    layout, layout_sim = load(args.layout, cells, args.bits, HELD)
    with open(os.path.join(args.out, "patch.json")) as handle:
        record = json.load(handle)
    mapped = Netlist(os.path.join(args.out, "patch_mapped.v"))
    masters = settings["cluster"]
    for instance in mapped.instances.values():
        if instance.cell not in masters:
            raise EcoError(f"mapped patch holds {instance.cell}, which is no spare master")
    floor = Floor(args.def_path, args.lef, layout.netlist)

    # Where each port of the patch lies in the layout.
    cut_of = {cut["port"]: cut for cut in record["cuts"]}
    end_pins = {}
    for target in record["targets"]:
        if target["kind"] == "port":
            end_pins[target["port"]] = port_pin(layout, target["name"])
        else:
            end_pins[target["port"]] = moved_pin(layout, target["layout_instance"], target["pin"])
    flop_of = {flop["port"]: flop for flop in record["flops"]}
    flop_by_register = {flop["register"]: flop for flop in record["flops"]}

    def net_points(net, model=None):
        model = model or layout
        points = []
        source = model.driver.get(net)
        for name, pin in ([source] if source else []) + model.sinks.get(net, []):
            if name == "":
                points.append(floor.port(pin))
            elif name != "=":
                points.append(floor.instance(name))
        return points

    def net_source_place(net):
        source = layout.driver.get(net)
        if source and source[0] == "":
            return floor.port(source[1])
        if source and source[0] not in ("", "="):
            return floor.instance(source[0])
        raise EcoError(f"cut net {net} has no driver in the layout")

    # PLACES
    # Gates of the patch start at the middle of what they join and settle by
    # a few rounds of averaging over their neighbours.
    gates = {name: instance for name, instance in mapped.instances.items()}
    flops = {flop["register"]: flop for flop in record["flops"]}
    fixed = {}
    for port, cut in cut_of.items():
        if "layout_net" in cut:
            fixed[port] = net_source_place(cut["layout_net"])
    for port, (instance, pin) in end_pins.items():
        fixed[port] = floor.instance(instance)
    net_members = {}
    for name, instance in gates.items():
        for pin, net in instance.pins.items():
            net_members.setdefault(net, []).append(("gate", name))
    for flop in record["flops"]:
        net_members.setdefault(flop["port"], []).append(("flop", flop["register"]))
        for cut in record["cuts"]:
            if cut.get("flop") == flop["register"]:
                net_members.setdefault(cut["port"], []).append(("flop", flop["register"]))
    centre = mean(fixed.values()) if fixed else (0.0, 0.0)
    place = {("gate", name): centre for name in gates}
    place.update({("flop", key): centre for key in flops})
    settle(place, net_members, fixed)

    # Of the layout's nets that carry a cut's function, the one that grows
    # least by the gates that read it, among those with setup slack to
    # spare: the load of the spares on a buffer of the bank select's tree
    # took 6.7 ps from the tile's worst path (run metal-tile-5).
    slack = read_slack(args.slack, layout.netlist) if args.slack else {}

    def shortfall(net):
        found = slack.get(def_name(net, layout.netlist))
        return 0.0 if found is None else max(0.0, CUT_SLACK_PS - found)

    for port, cut in cut_of.items():
        if "layout_net" not in cut:
            continue
        readers = [place[member] for member in net_members.get(port, [])]
        if not readers:
            continue
        cut["layout_net"] = min(cut["candidates"],
                                key=lambda net: (shortfall(net), growth(net_points(net), readers), net))
        fixed[port] = mean(net_points(cut["layout_net"]))
    settle(place, net_members, fixed)
    for port, cut in sorted(cut_of.items()):
        if "layout_net" in cut and len(cut["candidates"]) > 1:
            print(f"cut {port}: {cut['layout_net']} of {len(cut['candidates'])} nets that carry its function")

    # CLUSTER
    # CLUSTER
    free = free_spares(layout)
    clusters = {}
    for name, (cluster, master) in free.items():
        clusters.setdefault(cluster, {}).setdefault(master, []).append(name)
    need = {}
    for instance in gates.values():
        need[instance.cell] = need.get(instance.cell, 0) + 1
    flop_master = [master for master in masters if master.startswith("SDF")]
    if flops and not flop_master:
        raise EcoError("the level's spares hold no flip-flop for the new registers")
    if flops:
        need[flop_master[0]] = need.get(flop_master[0], 0) + len(flops)
    members = list(place)

    def member_master(member):
        return gates[member[1]].cell if member[0] == "gate" else flop_master[0]

    def cluster_centre(cluster):
        return mean(floor.centres[def_name(name, layout.netlist)] for names in clusters[cluster].values()
                    for name in names)

    fits = [cluster for cluster, held in clusters.items()
            if all(len(held.get(master, [])) >= count for master, count in need.items())]
    chosen = {}
    taken = set()
    if fits:
        best = min(fits, key=lambda cluster: sum(manhattan(place[member], cluster_centre(cluster))
                                                 for member in members))
        pool = {master: list(names) for master, names in clusters[best].items()}
        note = f"one cluster, {best}"
    else:
        # Clusters by their distance from the patch's middle: each master
        # takes from the nearest cluster that still holds one.
        middle = mean(place.values())
        ranked = sorted(clusters, key=lambda cluster: (manhattan(cluster_centre(cluster), middle), cluster))
        pool = {}
        for master in need:
            count = need[master]
            for cluster in ranked:
                names = clusters[cluster].get(master, [])
                pool.setdefault(master, []).extend(names)
                count -= len(names)
                if count <= 0:
                    break
        note = "several clusters: no single cluster holds the patch"
    # The most constrained members pick first: those with the most fixed pins.
    order = sorted(members, key=lambda member: -sum(1 for net, joined in net_members.items()
                                                     if member in joined and net in fixed))
    for member in order:
        master = member_master(member)
        candidates = [name for name in pool.get(master, []) if name not in taken]
        if not candidates:
            raise EcoError(f"no free spare {master} is left")
        spare = min(candidates, key=lambda name: (manhattan(place[member],
                                                            floor.centres[def_name(name, layout.netlist)]), name))
        chosen[member] = spare
        taken.add(spare)

    # REFINEMENT
    # Gate by gate, the nearest spare of each master strung the patch's
    # chains across clusters and past the length limit (runs metal-tile-3
    # and metal-tile-4). Moves to any free spare of the same master, and
    # swaps between the patch's own gates, are then taken while they shorten
    # the wiring, a net within a tenth of the limit counting twenty-fold.
    spare_masters = {}
    for name, (cluster, master) in free.items():
        spare_masters.setdefault(master, []).append(name)
    base_points = {}
    for port, cut in cut_of.items():
        if "layout_net" in cut:
            base_points[port] = net_points(cut["layout_net"])
    member_nets = {member: [net for net, joined in net_members.items() if member in joined] for member in members}

    def spare_at(name):
        return floor.centres[def_name(name, layout.netlist)]

    def net_cost(net):
        points = [spare_at(chosen[member]) for member in net_members[net]]
        if net in base_points:
            grown = half_perimeter(base_points[net] + points) - half_perimeter(base_points[net])
        else:
            grown = half_perimeter(points + ([fixed[net]] if net in fixed else []))
        return grown + 20.0 * max(0.0, grown - 0.9 * limit_length)

    limit_length = 2 * reach
    improved = True
    passes = 0
    while improved and passes < 30:
        improved = False
        passes += 1
        for member in members:
            master = member_master(member)
            nets = member_nets[member]
            best = (0.0, None, None)
            current = chosen[member]
            for spare in spare_masters.get(master, []):
                if spare == current:
                    continue
                other = next((each for each in members if chosen[each] == spare), None) if spare in taken else None
                affected = set(nets) | (set(member_nets[other]) if other else set())
                old_cost = sum(net_cost(net) for net in affected)
                chosen[member] = spare
                if other:
                    chosen[other] = current
                new_cost = sum(net_cost(net) for net in affected)
                chosen[member] = current
                if other:
                    chosen[other] = spare
                if new_cost - old_cost < best[0] - 1e-6:
                    best = (new_cost - old_cost, spare, other)
            if best[1] is not None:
                _, spare, other = best
                if other:
                    chosen[other] = current
                else:
                    taken.discard(current)
                    taken.add(spare)
                chosen[member] = spare
                improved = True
    print(f"refinement: {passes} passes", file=sys.stderr)

    # CONNECTIONS
    # Nets that the mapped patch makes get names of their own; the patch's
    # ports stand for the layout's nets and pins.
    new_net = {}

    def layout_net(net):
        """Layout net (netlist name) that a net of the mapped patch stands for."""
        if net in cut_of and "layout_net" in cut_of[net]:
            return cut_of[net]["layout_net"]
        if net in cut_of:
            register = cut_of[net]["flop"]
            return layout_net(flop_by_register[register]["port"] + ":q")
        if net not in new_net:
            new_net[net] = f"eco_net_{len(new_net)}"
        return new_net[net]

    assign_lines = {}
    for target_port, alias in mapped.aliases.items():
        assign_lines[target_port] = alias
    connections = []
    used = []
    for member in members:
        spare = chosen[member]
        if member[0] == "gate":
            instance = gates[member[1]]
            for pin, net in sorted(instance.pins.items()):
                connections.append((spare, pin, layout_net(assign_lines.get(net, net))))
            used.append((spare, instance.cell, member[1]))
        else:
            flop = flops[member[1]]
            connections.append((spare, "D", layout_net(assign_lines.get(flop["port"], flop["port"]))))
            connections.append((spare, "QN", layout_net(flop["port"] + ":q")))
            used.append((spare, flop_master[0], "register " + member[1]))
    for port, (instance, pin) in end_pins.items():
        if port in flop_of:
            continue
        source = assign_lines.get(port, port)
        connections.append((instance, pin, layout_net(source)))

    # CHECK
    # The layout's netlist with these connections must match the new netlist
    # at every end, the spare flip-flops standing for the new registers.
    layout_nets = set(layout.driver) | set(layout.sinks)
    for instance, pin, net in connections:
        layout.netlist.instances[instance].pins[pin] = net
    patched = Model(layout.netlist, cells)
    patched_sim = Simulation(patched, args.bits, SEED, HELD)
    new, new_sim = load(record["new"], cells, args.bits, HELD)
    problems, unread = check_ends(patched, patched_sim, new, new_sim, args.skip_port,
                          {chosen[("flop", key)]: key for key in flops}, [spare for spare, _, _ in used])
    if problems:
        raise EcoError("the patched layout differs from the new netlist at " + ", ".join(problems[:8]))

    # LENGTHS
    # A made net is judged by its half-perimeter, an extended one by what the
    # patch adds to it.
    touched = sorted({net for _, _, net in connections})
    lengths = []
    for net in touched:
        after = net_points(net, patched)
        before = net_points(net) if net in layout_nets else []
        added = half_perimeter(after) - (half_perimeter(before) if before else 0.0)
        lengths.append((added, half_perimeter(after), net, len(after), bool(before)))
    lengths.sort(reverse=True)
    limit = 2 * reach

    with open(os.path.join(args.out, "connections.txt"), "w") as handle:
        for spare, master, role in sorted(used):
            handle.write(f"spare {def_name(spare, layout.netlist)} {master}\n")
        for instance, pin, net in connections:
            handle.write(f"connect {def_name(instance, layout.netlist)} {pin} {def_name(net, layout.netlist)}\n")
    with open(os.path.join(args.out, "spares.json"), "w") as handle:
        json.dump({"flops": {key: chosen[("flop", key)] for key in flops},
                   "used": sorted(spare for spare, _, _ in used)}, handle, indent=1)

    report = [f"spares: {note}; {len(used)} used, {len(free)} free before", "",
              f"{'spare':<16} {'master':<22} {'at (um)':<18} {'stands for'}"]
    for spare, master, role in sorted(used):
        x, y = floor.instance(spare)
        report.append(f"{spare:<16} {master:<22} {f'{x:.2f} {y:.2f}':<18} {role}")
    report += ["", f"nets made or extended: half-perimeter, and what the patch adds to it (limit {limit:.1f} um,",
               "twice the spare reach, on the added length)",
               f"{'net':<40} {'kind':<9} {'pins':>5} {'um':>8} {'added':>8}"]
    over = 0
    for added, length, net, count, extended in lengths:
        flag = "  OVER" if added > limit else ""
        over += bool(flag)
        report.append(f"{net:<40} {'extended' if extended else 'made':<9} {count:>5} {length:>8.1f} {added:>8.1f}{flag}")
    report += ["", f"longest added {lengths[0][0]:.1f} um on {lengths[0][2]}, {over} over the limit",
               f"end check: the patched layout matches the new netlist at every end ({args.bits} random bits),",
               f"and the ends that the spares reach read the same leaves ({unread} past {SUPPORT_LIMIT} leaves"
               " compared by words alone)", agreements()]
    with open(os.path.join(args.out, "spares.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    # A net beyond what a spare drives unrepeated does not fit a metal-only
    # change, so the stage stops before routing.
    if over:
        print(f"FAIL {over} nets add more than {limit:.1f} um, twice the spare reach")
        return 1
    return 0


def check_ends(layout, layout_sim, new, new_sim, skipped, flop_map, used=()):
    """Ends where a layout differs from the new netlist, and the spare-reached ends whose leaves went unread.

    flop_map names the spare flops of new registers. Ends that the used
    spares reach must also read the same leaves on both sides, since words
    miss a difference under a rare condition; an end whose cone passes
    SUPPORT_LIMIT leaves is compared by its words alone and counted."""
    for spare, key in flop_map.items():
        layout_sim.states[spare] = new_sim.state(new.registers[key])
    changed, added, removed = compare(layout, layout_sim, new, new_sim, skipped)
    problems = [f"{kind} {key}" for kind, key in changed]
    for kind, key in added:
        spare = [name for name, register in flop_map.items() if register == key]
        if kind != "register" or not spare:
            problems.append(f"new {kind} {key}")
            continue
        instance = layout.netlist.instances[spare[0]]
        if layout_sim.effective_next(instance) != new_sim.effective_next(new.registers[key]):
            problems.append(f"register {key} on {spare[0]}")
    problems += [f"removed {kind} {key}" for kind, key in removed]
    spare_leaf = {("register", spare): ("register", key) for spare, key in flop_map.items()}
    unread = 0
    starts = [layout.netlist.instances[name] for name in used if name in layout.netlist.instances]
    for kind, key in sorted(reached_from(layout, starts)):
        if kind == "register" and key in flop_map:
            mine = layout.netlist.instances[key].pins.get("D")
            theirs = new.registers[flop_map[key]]
            theirs = theirs.pins.get("D")
        elif kind == "register" and key in new.registers and key in layout.registers:
            mine = layout.registers[key].pins.get("D")
            theirs = new.registers[key].pins.get("D")
        elif kind == "port":
            mine = theirs = key
        else:
            continue
        left = cone_leaves(layout, mine, SUPPORT_LIMIT, HELD)
        right = cone_leaves(new, theirs, SUPPORT_LIMIT, HELD)
        if left is None or right is None:
            unread += 1
            continue
        gate = None
        if kind == "register" and key in flop_map:
            register = new.registers[flop_map[key]]
            _, gate = new_sim.clock_enable(register, new.cells[register.cell].clock)
        if gate is None and mine and theirs and not agree(layout, mine, new, theirs, left, right, spare_leaf):
            problems.append(f"{kind} {key} differs for some value of its leaves")
            continue
        left = {spare_leaf.get(leaf, leaf) for leaf in left}
        if kind == "register" and key in flop_map:
            # The spare holds its value by its own select where the new
            # register has a clock gate.
            held = set(right) | {("register", flop_map[key])}
            if gate is not None:
                gate_cell = new.cells[gate.cell]
                for role in ("enable", "test"):
                    pin_net = gate.pins.get(gate_cell.gate_pins.get(role, ""))
                    if pin_net:
                        held |= cone_leaves(new, pin_net, SUPPORT_LIMIT, HELD) or set()
            if left in (right, held):
                continue
        if left != right:
            problems.append(f"{kind} {key} reads other leaves")
    return problems, unread


# How each comparison of two cones was settled, for the reports: the random
# words stand where the solver gave no answer.
AGREEMENTS = {"every value": 0, "solver": 0, "random words": 0}
SOLVER = "z3"


def agreements():
    return "cones compared: " + ", ".join(f"{count} by {way}" for way, count in AGREEMENTS.items())


def agree(layout, layout_net, new, new_net, layout_leaves, new_leaves, rename, inverted=False):
    """Whether two nets agree for every value of their joint leaves, spare flops read as the registers
    that rename gives: tried for every value up to EXHAUSTIVE_LEAVES of them, else asked of the solver,
    else, where it gives no answer, on DEEP_BITS random words."""
    ordered = sorted({rename.get(leaf, leaf) for leaf in layout_leaves} | set(new_leaves))
    if len(ordered) <= EXHAUSTIVE_LEAVES:
        patterns, width, mask = every_value(ordered)
        AGREEMENTS["every value"] += 1
    else:
        answer = solver_agree([layout, new], [layout_net, new_net],
                              [{leaf: rename.get(leaf, leaf) for leaf in layout_leaves},
                               {leaf: leaf for leaf in new_leaves}], HELD, SOLVER, inverted=inverted)
        if answer is not None:
            AGREEMENTS["solver"] += 1
            return answer
        AGREEMENTS["random words"] += 1
        width = DEEP_BITS
        mask = (1 << width) - 1
        generator = random.Random(SEED)
        patterns = {leaf: generator.getrandbits(width) for leaf in ordered}
    layout_sim = Simulation(layout, width, 0, HELD)
    layout_sim.leaves = {leaf: patterns[rename.get(leaf, leaf)] for leaf in layout_leaves}
    new_sim = Simulation(new, width, 0, HELD)
    new_sim.leaves = {leaf: patterns[leaf] for leaf in new_leaves}
    theirs = layout_sim.value(layout_net)
    return new_sim.value(new_net) == (theirs ^ mask if inverted else theirs)


def reached_from(model, instances):
    """Ends in the fan-out of the outputs of these instances, through logic alone."""
    found = set()
    for instance in instances:
        cell = model.cells[instance.cell]
        if cell.sequential:
            found |= reached_ends(model, [instance])
            continue
        proxy = type("Proxy", (), {})()
        proxy.cell = instance.cell
        proxy.pins = {pin: net for pin, net in instance.pins.items() if pin in cell.outputs}
        found |= reached_ends(model, [proxy])
    return found


def run_check(args):
    cells = read_liberty(kit_liberty() + args.liberty)
    layout, layout_sim = load(args.layout, cells, args.bits, HELD)
    new, new_sim = load(args.new, cells, args.bits, HELD)
    flop_map = {}
    used = []
    for path in args.spares:
        with open(path) as handle:
            record = json.load(handle)
        flop_map.update({spare: key for key, spare in record["flops"].items()})
        used += record.get("used", [])
    problems, unread = check_ends(layout, layout_sim, new, new_sim, args.skip_port, flop_map, used)
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"eco check: {len(problems)} ends differ between {args.layout} and {args.new} ({args.bits} random bits,"
          f" leaves of the ends that the spares reach, {unread} of them past {SUPPORT_LIMIT} leaves by words alone)")
    print(agreements())
    return 1 if problems else 0


def run_candidates(args):
    """The layout's nets that a cut may take, where it has a choice, by their database names."""
    with open(os.path.join(args.out, "patch.json")) as handle:
        record = json.load(handle)
    netlist = Netlist(args.layout)
    names = sorted({net for cut in record["cuts"] if len(cut.get("candidates", [])) > 1 for net in cut["candidates"]})
    with open(os.path.join(args.out, "candidates.txt"), "w") as handle:
        for net in names:
            handle.write(def_name(net, netlist) + "\n")
    return 0


def read_slack(path, netlist):
    """{netlist name: setup slack in ps} from the router's list by database names."""
    by_def = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2:
                raise EcoError(f"{path}: unread line {line.strip()}")
            by_def[words[0]] = float(words[1])
    return by_def


def run_design(args):
    """The level's design file with its RTL read from the patched copy; a file that the patch adds is not listed."""
    with open(args.design) as handle:
        design = json.load(handle)
    files = []
    for path in design["files"]:
        if path.startswith("rtl/"):
            path = os.path.join(args.rtl, path[len("rtl/"):])
            if not os.path.exists(path):
                continue
        files.append(path)
    design["files"] = files
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    diff = commands.add_parser("diff", help="changed ends and the patch that makes them")
    diff.add_argument("--layout", required=True)
    diff.add_argument("--new", required=True)
    diff.add_argument("--liberty", action="append", default=[])
    diff.add_argument("--bits", type=int, default=512)
    diff.add_argument("--out", required=True)
    diff.add_argument("--skip-port", action="append", default=[], help="output ports that the layout rewires (scan)")

    assign = commands.add_parser("assign", help="spare cells for the mapped patch, and the connection list")
    assign.add_argument("--out", required=True)
    assign.add_argument("--layout", required=True)
    assign.add_argument("--def", dest="def_path", required=True)
    assign.add_argument("--lef", nargs="+", required=True)
    assign.add_argument("--settings", required=True)
    assign.add_argument("--liberty", action="append", default=[])
    assign.add_argument("--bits", type=int, default=512)
    assign.add_argument("--skip-port", action="append", default=[])
    assign.add_argument("--reach", type=float, help="spare reach in um, in place of the settings' (for tests)")
    assign.add_argument("--slack", help="setup slack of the candidate nets, from the router")

    candidates = commands.add_parser("candidates", help="the nets that cuts may choose among, for their slack")
    candidates.add_argument("--out", required=True)
    candidates.add_argument("--layout", required=True)

    check = commands.add_parser("check", help="ends where a layout's netlist differs from the new netlist")
    check.add_argument("--layout", required=True)
    check.add_argument("--new", required=True)
    check.add_argument("--spares", action="append", default=[], help="spares.json of the assignment, and of any other list")
    check.add_argument("--liberty", action="append", default=[])
    check.add_argument("--bits", type=int, default=512)
    check.add_argument("--skip-port", action="append", default=[])

    design = commands.add_parser("design", help="the design file of the patched RTL")
    design.add_argument("--design", required=True)
    design.add_argument("--rtl", required=True)
    design.add_argument("--out", required=True)

    masters = commands.add_parser("masters", help="the spare gate masters of a level, with the counts the patch may take")
    masters.add_argument("--settings", required=True)
    masters.add_argument("--out", help="folder of patch.json")
    masters.add_argument("--layout")
    masters.add_argument("--def", dest="def_path")
    masters.add_argument("--lef", nargs="+", default=[])
    masters.add_argument("--liberty", action="append", default=[])

    args = parser.parse_args()
    try:
        if args.command == "diff":
            return run_diff(args)
        if args.command == "assign":
            return run_assign(args)
        if args.command == "check":
            return run_check(args)
        if args.command == "design":
            return run_design(args)
        if args.command == "masters":
            return run_masters(args)
        if args.command == "candidates":
            return run_candidates(args)
    except (EcoError, NetlistError, OSError) as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 2
    return 2


if __name__ == "__main__":
    sys.exit(main())
