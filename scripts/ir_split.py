import argparse
import collections
import os
import re
import subprocess
import sys

NODE = re.compile(r"^(?:node|itermnode)_m(\d+)_(-?\d+)_(-?\d+)$")
NM = 1000  # deck node names give places in nm, sign-off's files in um
TIE_OHMS = 1e-3  # the check's tie between a macro's pin middles, taken as nearly nothing
UNIT_AMPS = 1e-3


class CannotRun(Exception):
    pass


def readable(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise CannotRun(f"cannot read {path}")
    return path


def place(node):
    match = NODE.match(node)
    if not match:
        return None
    return int(match.group(1)), int(match.group(2)), int(match.group(3))


def category(a, b, pin_nodes):
    if a.startswith("term_") or b.startswith("term_"):
        return "tie"
    layer_a, layer_b = place(a)[0], place(b)[0]
    if layer_a != layer_b:
        return f"V{min(layer_a, layer_b)}"
    return f"M{layer_a} pin" if a in pin_nodes and b in pin_nodes else f"M{layer_a}"


# From the feed points down (M9, V8, M8 and so on), each layer's macro pins
# after its other wires.
def order(name):
    if name == "tie":
        return (1, 0, 0)
    index = int(name[1:].split()[0])
    return (0, -index, 0 if name[0] == "V" else 2 if name.endswith(" pin") else 1)


# DECK
def read_deck(path):
    resistors, sources, sinks = [], {}, []
    owner = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or line.startswith(".") or (line.startswith("*") and not line.startswith("* Sink for ")):
                continue
            if line.startswith("* Sink for "):
                owner = line[len("* Sink for "):].strip().rsplit("/", 1)[0]
            elif fields[0][0] == "R" and len(fields) == 4 and fields[3].startswith("R="):
                resistors.append((fields[1].lower(), fields[2].lower(), float(fields[3][2:])))
            elif fields[0][0] == "V" and len(fields) == 5 and fields[2] == "0":
                sources[fields[1].lower()] = float(fields[4])
            elif fields[0][0] == "I" and len(fields) == 5 and "0" in fields[1:3] and owner:
                drawn = fields[2] == "0"
                sinks.append((owner, (fields[1] if drawn else fields[2]).lower(), float(fields[4]), drawn))
                owner = None
            else:
                raise CannotRun(f"{path}:{number}: cannot read '{line.strip()}'")
    if not resistors or not sources or not sinks:
        raise CannotRun(f"{path}: no resistors, sources or sinks")
    if len(set(sources.values())) != 1 or len({sink[3] for sink in sinks}) != 1:
        raise CannotRun(f"{path}: the sources or the sinks differ in kind")
    if any(place(node) is None for resistor in resistors for node in resistor[:2]):
        raise CannotRun(f"{path}: a node name gives no layer and place")
    return resistors, sources, sinks


# MACRO PINS
# The IR check draws each macro's current at one point, the middle of every
# pin shape, all of them tied together. The router's deck spreads it along the
# pins instead, so its sinks are gathered here back onto the middles. A pin
# runs along its layer's direction: odd metals are vertical in this kit.
def macro_pins(sinks, lines, landing):
    groups = collections.defaultdict(list)
    for owner, node, amps, _ in sinks:
        layer, x, y = place(node)
        if layer > 1:
            groups[(owner, layer, x if layer % 2 else y)].append((y if layer % 2 else x, node, amps))
    pins = []
    for (owner, layer, across), points in groups.items():
        low, high = min(point[0] for point in points), max(point[0] for point in points)
        middle = (low + high) / 2
        along = [(position, node) for position, node in lines[(layer, across)] if low <= position <= high]
        aim = middle
        if landing is not None and landing[0] == layer:
            landings = [position for position, node in along if node in lines["up"]]
            if landings:
                near = min(landings, key=lambda position: abs(position - middle))
                aim = near + landing[1] * NM * (1 if middle > near else -1)
        node = min(along, key=lambda item: abs(item[0] - aim))[1]
        pins.append((owner, layer, node, {item[1] for item in along}, sum(point[2] for point in points)))
    return pins


def index_lines(resistors):
    lines = collections.defaultdict(set)
    up = set()
    for a, b, _ in resistors:
        for node in (a, b):
            layer, x, y = place(node)
            lines[(layer, x if layer % 2 else y)].add((y if layer % 2 else x, node))
        if place(a)[0] != place(b)[0]:
            up.add(a if place(a)[0] < place(b)[0] else b)
    lines = {key: sorted(value) for key, value in lines.items()}
    lines["up"] = up
    return lines


# SOLVE
def read_raw(path):
    names, values, count = [], [], None
    with open(path) as handle:
        for line in handle:
            if line.startswith("No. Variables:"):
                count = int(line.split(":")[1])
            if line.startswith("Variables:"):
                break
        for line in handle:
            if line.startswith("Values:"):
                break
            names.append(line.split()[1][2:-1])
        for line in handle:
            if line.strip():
                values.append(float(line.split()[-1]))
    if len(names) != count or len(values) != count:
        raise CannotRun(f"{path}: {len(values)} values of {count} variables")
    return dict(zip(names, values))


def solve(resistors, sources, loads, drawn, stem, volts=None):
    with open(stem + ".cir", "w") as out:
        out.write("* written by scripts/ir_split.py\n")
        for number, (a, b, ohms) in enumerate(resistors):
            out.write(f"R{number} {a} {b} {ohms:.6e}\n")
        for number, node in enumerate(sources):
            out.write(f"V{number} {node} 0 DC {sources[node] if volts is None else volts}\n")
        for number, (node, amps) in enumerate(loads.items()):
            out.write(f"I{number} {node} 0 DC {amps:.6e}\n" if drawn else f"I{number} 0 {node} DC {amps:.6e}\n")
        out.write(f".options klu\n.control\nop\nset filetype=ascii\nwrite {stem}.raw\n.endc\n.end\n")
    if os.path.exists(stem + ".raw"):
        os.remove(stem + ".raw")
    with open(stem + ".log", "w") as log:
        try:
            status = subprocess.run(["ngspice", "-b", stem + ".cir"], stdout=log, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            raise CannotRun(f"cannot run the circuit solver: {error}")
    if status != 0 or not os.path.exists(stem + ".raw"):
        raise CannotRun(f"the circuit solver ended with {status} on {stem}.cir (see {stem}.log)")
    return read_raw(stem + ".raw")


def model(resistors, sources, sinks, lines, stem, landing=None):
    pins = macro_pins(sinks, lines, landing)
    owners = {pin[0] for pin in pins}
    terms = {owner: f"term_{number}" for number, owner in enumerate(sorted(owners))}
    loads, points = collections.defaultdict(float), {}
    ties = []
    for owner, _, node, _, amps in pins:
        ties.append((terms[owner], node, TIE_OHMS))
        loads[terms[owner]] += amps
    for owner, node, amps, _ in sinks:
        if owner not in owners:
            loads[node] += amps
            points.setdefault(owner, node)
    points.update(terms)
    pin_nodes = set().union(*(pin[3] for pin in pins)) if pins else set()
    volts = solve(resistors + ties, sources, loads, sinks[0][3], stem)
    return resistors + ties, volts, points, pin_nodes, pins


# FILES OF THE IR CHECK
def read_voltages(path, supply):
    drops = {}
    with open(path) as handle:
        header = handle.readline().strip()
        if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
            raise CannotRun(f"{path}: unknown header '{header}'")
        for number, line in enumerate(handle, 2):
            fields = line.strip().split(",")
            try:
                drops.setdefault(fields[0], abs(float(fields[5]) - supply))
            except (IndexError, ValueError):
                raise CannotRun(f"{path}:{number}: cannot read '{line.strip()}'")
    if not drops:
        raise CannotRun(f"{path}: no instances")
    return drops


def pin_currents(path, layer, centres):
    found = collections.defaultdict(list)
    name = f"M{layer}"
    with open(path) as handle:
        header = handle.readline().strip()
        if not header.startswith("Node0 Layer,Node0 X location"):
            raise CannotRun(f"{path}: unknown header '{header}'")
        for line in handle:
            if not line.startswith(name + ","):
                continue
            fields = line.split(",")
            if fields[3] != name:
                continue
            ends = [(round(float(fields[1]) * NM), round(float(fields[2]) * NM)),
                    (round(float(fields[4]) * NM), round(float(fields[5]) * NM))]
            for number, end in enumerate(ends):
                if end in centres:
                    other = ends[1 - number]
                    found[end].append((float(fields[6]), abs(other[0] - end[0]) + abs(other[1] - end[1])))
    return found


def main():
    parser = argparse.ArgumentParser(description="Splits the top's worst static drop by layer, via and pin")
    parser.add_argument("--ir", required=True, help="the IR check's folder of a sign-off run")
    parser.add_argument("--deck", required=True, help="the supply net's deck from scripts/ir_split.tcl")
    parser.add_argument("--net", required=True)
    parser.add_argument("--work", required=True, help="folder for the circuits and solutions")
    parser.add_argument("--at", help="split at this instance instead of the file's worst")
    parser.add_argument("--landing", action="append", default=[],
                        help="also move the sinks of the macro pins on a layer to so many um from their nearest landing, as M5=0.2")
    parser.add_argument("--scale", action="append", default=[],
                        help="also scale the resistance of some layers, vias and macro pins, as M8,V8,M9=0.5 or M5_pin=0.5")
    arguments = parser.parse_args()

    try:
        settings_file = readable(os.path.join(arguments.ir, f"{arguments.net}.tcl"))
        voltage_file = readable(os.path.join(arguments.ir, f"{arguments.net}.voltage.csv"))
        current_file = readable(os.path.join(arguments.ir, f"{arguments.net}.current.csv"))
        readable(arguments.deck)
        with open(settings_file) as handle:
            nominal = re.search(r'^set ::so::volts "(\d*\.?\d+)"$', handle.read(), re.M)
        if not nominal:
            raise CannotRun(f"{settings_file}: no supply voltage")
        nominal = float(nominal.group(1))
        landings = []
        for text in arguments.landing:
            match = re.match(r"^M(\d)=(\d*\.?\d+)$", text)
            if not match:
                raise CannotRun(f"cannot read --landing {text}")
            landings.append((int(match.group(1)), float(match.group(2))))
        scales = []
        for text in arguments.scale:
            match = re.match(r"^(M\d_pin|[MV]\d)((?:,(?:M\d_pin|[MV]\d))*)=(\d*\.?\d+)$", text)
            if not match:
                raise CannotRun(f"cannot read --scale {text}")
            names = (match.group(1) + match.group(2)).replace("_", " ").split(",")
            scales.append((set(names), float(match.group(3))))
        os.makedirs(arguments.work, exist_ok=True)
        stem = os.path.join(arguments.work, arguments.net)

        resistors, sources, sinks = read_deck(arguments.deck)
        supply = next(iter(sources.values()))
        file_drops = read_voltages(voltage_file, supply)
        worst = max(file_drops, key=file_drops.get)
        if arguments.at:
            if arguments.at not in file_drops:
                raise CannotRun(f"{voltage_file}: no instance {arguments.at}")
            worst = arguments.at
        lines = index_lines(resistors)

        # THE SIGN-OFF'S MAP
        network, volts, points, pin_nodes, pins = model(resistors, sources, sinks, lines, stem)
        drop = {owner: abs(volts[node] - supply) for owner, node in points.items()}
        if worst not in drop:
            raise CannotRun(f"{arguments.deck}: no sink of {worst}")
        macros = {pin[0] for pin in pins}
        model_worst = max(drop, key=drop.get)
        print(f"net {arguments.net}, supply {supply} V, IR check folder {arguments.ir}")
        print(f"file: {'at' if arguments.at else 'worst'} {worst} {file_drops[worst] * 1e3:.3f} mV "
              f"({file_drops[worst] / nominal * 100:.4f}%)")
        print(f"model: {worst} {drop[worst] * 1e3:.3f} mV ({drop[worst] / nominal * 100:.4f}%); "
              f"worst {model_worst} {drop[model_worst] * 1e3:.3f} mV")
        for kind, group in (("macros", macros), ("cells", set(drop) - macros)):
            shared = [owner for owner in group if owner in file_drops]
            if not shared:
                continue
            off = max(shared, key=lambda owner: abs(drop[owner] - file_drops[owner]))
            top = max(shared, key=file_drops.get)
            print(f"model against file, {kind}: {len(shared)}, largest difference "
                  f"{(drop[off] - file_drops[off]) * 1e3:+.3f} mV at {off}; worst in the file "
                  f"{top} {file_drops[top] * 1e3:.3f} mV, in the model {max(drop[owner] for owner in shared) * 1e3:.3f} mV")

        # SPLIT
        # Each resistor's share of the drop at one point is R * I * i, with I its
        # current in the solution and i its current when that point alone draws
        # a unit current (Tellegen's theorem), so the shares sum to the drop.
        unit = solve(network, sources, {points[worst]: UNIT_AMPS}, sinks[0][3], stem + ".unit", volts=0)
        split = collections.defaultdict(float)
        for a, b, ohms in network:
            split[category(a, b, pin_nodes)] += (volts[a] - volts[b]) * (unit[a] - unit[b]) / ohms / UNIT_AMPS
        total = sum(split.values())
        if abs(total - drop[worst]) > 1e-3 * drop[worst]:
            raise CannotRun(f"the shares sum to {total * 1e3:.4f} mV, the drop is {drop[worst] * 1e3:.4f} mV")
        print(f"split at {worst} (model, mV):")
        for name in sorted(split, key=order):
            print(f"  {name:8s} {split[name] * 1e3:8.3f}  {split[name] / total * 100:5.1f}%")
        print(f"  {'total':8s} {total * 1e3:8.3f}")

        # PIN STRETCH FROM THE FILE
        own = [pin for pin in pins if pin[0] == worst]
        if own:
            layer = own[0][1]
            centres = {place(pin[2])[1:]: pin[2] for pin in own}
            found = pin_currents(current_file, layer, centres)
            if len(found) != len(centres) or any(len(ends) != 2 for ends in found.values()):
                raise CannotRun(f"{current_file}: not two M{layer} pieces at each of the {len(centres)} pin middles of {worst}")
            per_um = sorted(ohms / (abs(place(a)[1] - place(b)[1]) + abs(place(a)[2] - place(b)[2])) * NM
                            for a, b, ohms in resistors if a in pin_nodes and b in pin_nodes and place(a)[0] == layer)
            per_um = per_um[len(per_um) // 2]
            # Of the two pieces that meet at a pin's middle, the one with the larger
            # drop comes from the better fed node.
            pieces = [max(ends, key=lambda end: end[0] * end[1]) for ends in found.values()]
            stretch = sorted(amps * length / NM * per_um for amps, length in pieces)
            amps, length = max(pieces, key=lambda piece: piece[0] * piece[1])
            print(f"file currents at the {len(centres)} M{layer} pin middles of {worst}, at {per_um:.3f} ohm/um: "
                  f"{stretch[0] * 1e3:.3f} to {stretch[-1] * 1e3:.3f} mV from the middle to the next node "
                  f"(largest: {amps * 1e3:.3f} mA over {length / NM:.3f} um)")

        # VARIANTS
        for landing in landings:
            _, other, others, _, _ = model(resistors, sources, sinks, lines, f"{stem}.landing{landing[1]}", landing)
            result = {owner: abs(other[node] - supply) for owner, node in others.items()}
            top = max(result, key=result.get)
            print(f"variant: M{landing[0]} macro pin sinks {landing[1]} um from their landing: "
                  f"{worst} {result[worst] * 1e3:.3f} mV; worst {top} {result[top] * 1e3:.3f} mV "
                  f"({result[top] / nominal * 100:.4f}%)")
        for names, factor in scales:
            scaled = [(a, b, ohms * factor if category(a, b, pin_nodes) in names else ohms) for a, b, ohms in resistors]
            label = ",".join(sorted(names, key=order))
            _, other, others, _, _ = model(scaled, sources, sinks, lines, f"{stem}.scale_{'_'.join(sorted(names)).replace(' ', '_')}")
            result = {owner: abs(other[node] - supply) for owner, node in others.items()}
            top = max(result, key=result.get)
            print(f"variant: {label} resistance times {factor}: {worst} {result[worst] * 1e3:.3f} mV; "
                  f"worst {top} {result[top] * 1e3:.3f} mV ({result[top] / nominal * 100:.4f}%)")
    except CannotRun as error:
        print(f"ir_split: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
