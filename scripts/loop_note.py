import argparse
import re
import sys

import flat_timing

SESSION_KEYS = ["run_time", "design", "database", "database_time", "spef", "spef_time", "sdc", "corner", "arrays"]
UNITS = {"time": "1ps", "capacitance": "1fF", "distance": "1um"}

NUMBER = r"(-?\d+\.\d+)"
TRANSITION = r"([v^])"
PIN = r"(\S+) \((\S+)\)"
HEADER_LINE = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type|Corner): (\S+)$")
HEADER_NOTE = re.compile(r"^\s+\((.+)\)$")
TABLE_HEAD = re.compile(r"^Fanout\s+Cap\s+Delay\s+Time\s+Description$")
RULE = re.compile(r"^-+$")
STEP = re.compile(rf"^\s+{NUMBER}\s+{NUMBER}   (clock (\S+) \((rise|fall) edge\)|clock network delay \((\w+)\)|"
                  r"clock uncertainty|clock reconvergence pessimism|library setup time)$")
TOTAL = re.compile(rf"^\s+{NUMBER}   (data arrival time|data required time|slack \((MET|VIOLATED)\))$")
OUTPUT_PIN = re.compile(rf"^\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER} {TRANSITION} {PIN}$")
INPUT_PIN = re.compile(rf"^\s+{NUMBER}\s+{NUMBER} {TRANSITION} {PIN}$")
CLOCK_PIN = re.compile(rf"^\s+{NUMBER} {TRANSITION} {PIN}$")
NET_LINE = re.compile(r"^\s+(\S+) \(net\)$")
NET_RECORD = re.compile(rf"^net (\S+) (\S+) {NUMBER} {NUMBER} {NUMBER} (yes|no)$")
REGISTER_LINE = re.compile(r"^(clock_pins|data_pins) (\d+)$")
FOUND_LINE = re.compile(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$")
SECONDS_LINE = re.compile(r"^seconds (\d+)$")


class CannotRun(Exception):
    pass


def section(sections, name, where):
    if name not in sections:
        raise CannotRun(f"{where}: no section '{name}'")
    return sections[name]


def parse_session(lines, where):
    session = {"liberty": []}
    for line in lines:
        parts = line.split(" ", 1)
        if len(parts) != 2 or not parts[1]:
            raise CannotRun(f"{where} session: cannot read '{line}'")
        if parts[0] == "liberty":
            session["liberty"].append(parts[1])
        else:
            session[parts[0]] = parts[1]
    missing = [key for key in SESSION_KEYS if key not in session]
    if missing:
        raise CannotRun(f"{where}: the session section lacks {', '.join(missing)}")
    if session["corner"] != "SS":
        raise CannotRun(f"{where}: corner {session['corner']}, not SS")
    if not session["liberty"] or any(f"_{session['corner']}_" not in name for name in session["liberty"]):
        raise CannotRun(f"{where}: the libraries read are not all of corner {session['corner']}")
    return session


def check_units(lines, where):
    found = {}
    for line in lines:
        parts = line.split()
        if len(parts) != 2:
            raise CannotRun(f"{where} units: cannot read '{line}'")
        found[parts[0]] = parts[1]
    for quantity, unit in UNITS.items():
        if found.get(quantity) != unit:
            raise CannotRun(f"{where}: {quantity} unit is {found.get(quantity)}, not {unit}")


def parse_annotation(lines, where):
    """Counts of the drivers that the parasitics leave out, checked against their lists."""
    counts = {}
    listed = None
    for line in lines:
        match = FOUND_LINE.match(line)
        if match:
            listed = match.group(2)
            counts[listed] = [int(match.group(1)), 0]
        elif line.startswith(" ") and line.strip() and " " not in line.strip() and listed:
            counts[listed][1] += 1
        elif line.strip():
            raise CannotRun(f"{where} annotation: cannot read '{line}'")
    for kind in ("unannotated", "partially unannotated"):
        if kind not in counts:
            raise CannotRun(f"{where}: no count of {kind} drivers")
        if counts[kind][0] != counts[kind][1]:
            raise CannotRun(f"{where}: {counts[kind][0]} {kind} drivers counted, {counts[kind][1]} listed")
    return {kind: count for kind, (count, _) in counts.items()}


def parse_registers(lines, where):
    registers = {}
    for line in lines:
        match = REGISTER_LINE.match(line)
        if not match:
            raise CannotRun(f"{where}: cannot read '{line}'")
        registers[match.group(1)] = int(match.group(2))
    if registers.get("clock_pins", 0) == 0 or registers.get("data_pins", 0) == 0:
        raise CannotRun(f"{where}: no metric registers")
    return registers


def parse_path(lines, where):
    """The report of one path, as its steps, its stages and its totals."""
    rows = [line for line in lines if line.strip()]
    if not rows:
        raise CannotRun(f"{where}: empty path report")
    if rows[0] == "No paths found.":
        raise CannotRun(f"{where}: no path found")
    path = {"stages": [], "steps": {"launch": {}, "capture": {}}}
    side = None
    pending_net = None
    launch_pin = None
    for line in rows:
        match = HEADER_LINE.match(line)
        if match and side is None:
            path[match.group(1).lower().replace(" ", "_")] = match.group(2)
            continue
        if side is None and (HEADER_NOTE.match(line) or TABLE_HEAD.match(line)):
            continue
        if RULE.match(line):
            continue

        match = STEP.match(line)
        if match:
            label = match.group(3)
            if label.startswith("clock ") and match.group(5):
                side = "launch" if side is None else "capture"
                label = "edge"
            elif label.startswith("clock network delay"):
                if match.group(6) != "propagated":
                    raise CannotRun(f"{where}: the clock is {match.group(6)}, not propagated")
                label = "network"
            if side is None:
                raise CannotRun(f"{where}: '{line}' before the launching clock edge")
            path["steps"][side][label] = float(match.group(1))
            continue

        match = TOTAL.match(line)
        if match:
            key = match.group(2).split(" (")[0].replace(" ", "_")
            value = float(match.group(1))
            if key in path and key != "slack":
                if abs(abs(value) - path[key]) > 0.0015:
                    raise CannotRun(f"{where}: {key} given as {path[key]} and {value}")
            else:
                path[key] = abs(value) if key != "slack" else value
            continue

        match = OUTPUT_PIN.match(line)
        if match and side == "launch":
            # An arc from one output of a cell to another (a full adder's CON
            # to SN): the first output's stage ends inside the cell, with no
            # wire delay on this path.
            if isinstance(pending_net, str) and path["stages"] and \
                    match.group(6).rsplit("/", 1)[0] == path["stages"][-1]["driver"].rsplit("/", 1)[0]:
                path["stages"][-1].update(wire_delay=0.0, load=match.group(6), load_time=path["stages"][-1]["time"])
                pending_net = None
            if launch_pin is None or pending_net is not None:
                raise CannotRun(f"{where}: '{line}' out of order")
            path["stages"].append({
                "fanout": int(match.group(1)), "cap": float(match.group(2)), "cell_delay": float(match.group(3)),
                "time": float(match.group(4)), "driver": match.group(6), "cell": match.group(7),
                "net": None, "wire_delay": None, "load": None,
            })
            pending_net = True
            continue

        match = NET_LINE.match(line)
        if match and side == "launch":
            if pending_net is not True:
                raise CannotRun(f"{where}: '{line}' out of order")
            path["stages"][-1]["net"] = match.group(1)
            pending_net = match.group(1)
            continue

        match = INPUT_PIN.match(line)
        if match and side == "launch":
            if launch_pin is None and not path["stages"]:
                launch_pin = {"time": float(match.group(2)), "pin": match.group(4)}
                continue
            if not isinstance(pending_net, str):
                raise CannotRun(f"{where}: '{line}' out of order")
            path["stages"][-1]["wire_delay"] = float(match.group(1))
            path["stages"][-1]["load"] = match.group(4)
            path["stages"][-1]["load_time"] = float(match.group(2))
            pending_net = None
            continue

        match = CLOCK_PIN.match(line)
        if match and side == "capture":
            path["capture_pin"] = match.group(3)
            continue

        raise CannotRun(f"{where}: cannot read '{line}'")

    for key in ("startpoint", "endpoint", "path_type", "data_arrival_time", "data_required_time", "slack"):
        if key not in path:
            raise CannotRun(f"{where}: the path report has no {key.replace('_', ' ')} (truncated)")
    for side in ("launch", "capture"):
        for key in ("edge", "network"):
            if key not in path["steps"][side]:
                raise CannotRun(f"{where}: the {side} clock has no {key} line")
    if "library setup time" not in path["steps"]["capture"]:
        raise CannotRun(f"{where}: the path has no setup time")
    if path["path_type"] != "max":
        raise CannotRun(f"{where}: path type {path['path_type']}, not max")
    if path.get("corner", "SS") != "SS":
        raise CannotRun(f"{where}: corner {path['corner']}, not SS")
    if launch_pin is None or not path["stages"] or pending_net is not None:
        raise CannotRun(f"{where}: the data path is cut short")
    path["launch_time"] = launch_pin["time"]
    path["launch_pin"] = launch_pin["pin"]
    path["end_pin"] = path["stages"][-1]["load"]
    return path


def check_path(path, array, where):
    for key in ("startpoint", "endpoint"):
        if not path[key].startswith(f"{array}.state_metrics"):
            raise CannotRun(f"{where}: {key} {path[key]} is not a metric register of {array}")
    if not path["launch_pin"].startswith(path["startpoint"] + "/"):
        raise CannotRun(f"{where}: the launch pin {path['launch_pin']} is not on {path['startpoint']}")
    if path["end_pin"] != path["endpoint"] + "/D":
        raise CannotRun(f"{where}: the last pin {path['end_pin']} is not the D pin of {path['endpoint']}")

    cell = sum(stage["cell_delay"] for stage in path["stages"])
    wire = sum(stage["wire_delay"] for stage in path["stages"])
    data = path["data_arrival_time"] - path["launch_time"]
    if abs(cell + wire - data) > 0.002 * len(path["stages"]) + 0.002:
        raise CannotRun(f"{where}: cell {cell:.3f} and wire {wire:.3f} ps do not add up to the data path {data:.3f} ps")
    if abs(path["data_required_time"] - path["data_arrival_time"] - path["slack"]) > 0.002:
        raise CannotRun(f"{where}: required less arrival is not the slack")
    path["cell_delay"] = cell
    path["wire_delay"] = wire


def parse_nets(lines, path, where):
    records = []
    for line in lines:
        match = NET_RECORD.match(line)
        if not match:
            raise CannotRun(f"{where}: cannot read '{line}'")
        records.append(match.groups())
    if len(records) != len(path["stages"]):
        raise CannotRun(f"{where}: {len(records)} nets for {len(path['stages'])} stages")
    for stage, (net, driver, wire_cap, pin_cap, length, annotated) in zip(path["stages"], records):
        if (net, driver) != (stage["net"], stage["driver"]):
            raise CannotRun(f"{where}: net {net} from {driver} where the path has {stage['net']} from {stage['driver']}")
        if annotated != "yes":
            raise CannotRun(f"{where}: net {net} has no parasitics")
        stage["wire_cap"] = float(wire_cap)
        stage["pin_cap"] = float(pin_cap)
        stage["length"] = float(length)
        if stage["length"] <= 0:
            raise CannotRun(f"{where}: net {net} has no routed wire")
        stage["share"] = stage["wire_cap"] / (stage["wire_cap"] + stage["pin_cap"])


def read_spef(path, nets):
    """Header fields and the total capacitance in fF of each named net."""
    names = {}
    totals = {}
    header = {}
    scale = None
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("*D_NET "):
                parts = line.split()
                name = names.get(parts[1], parts[1].replace("\\", ""))
                if name in nets:
                    if scale is None:
                        raise CannotRun(f"{path}: no *C_UNIT before the nets")
                    totals[name] = float(parts[2]) * scale
            elif line.startswith("*") and not line.startswith(("*I ", "*P ", "*CONN", "*CAP", "*RES", "*END")):
                parts = line.split(None, 1)
                if len(parts) == 2 and re.match(r"^\*\d+$", parts[0]):
                    name = parts[1].strip().replace("\\", "")
                    if name in nets:
                        names[parts[0]] = name
                elif parts[0] in ("*DATE", "*DESIGN", "*SPEF"):
                    header[parts[0][1:].lower()] = parts[1].strip().strip('"')
                elif parts[0] == "*C_UNIT":
                    value, unit = parts[1].split()
                    factors = {"PF": 1000.0, "FF": 1.0}
                    if unit.upper() not in factors:
                        raise CannotRun(f"{path}: capacitance unit {unit}")
                    scale = float(value) * factors[unit.upper()]
    for key in ("spef", "design", "date"):
        if key not in header:
            raise CannotRun(f"{path}: no *{key.upper()} line")
    return header, totals


def table(headers, rows, align):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).rjust(width) if side == "r" else str(cell).ljust(width)
                         for cell, width, side in zip(cells, widths, align)).rstrip()

    return "\n".join([rule, line(headers), rule, *[line(row) for row in rows], rule])


def summary_tables(paths):
    """The loop of each array, and the longest net on it."""
    loops = []
    nets = []
    for array, path in paths:
        stages = path["stages"]
        wire_cap = sum(stage["wire_cap"] for stage in stages)
        load = sum(stage["wire_cap"] + stage["pin_cap"] for stage in stages)
        highest = max(stage["share"] for stage in stages)
        loops.append([
            array, f"{path['slack']:+.1f}", f"{path['cell_delay']:.1f}", f"{path['wire_delay']:.1f}",
            f"{sum(stage['length'] for stage in stages):.1f}", f"{100 * wire_cap / load:.0f}%",
            f"{100 * highest:.0f}%", len(stages),
        ])
        longest = max(stages, key=lambda stage: stage["length"])
        nets.append([
            array, longest["cell"], longest["fanout"], f"{longest['length']:.1f}", f"{longest['wire_cap']:.2f}",
            f"{longest['pin_cap']:.2f}", f"{100 * longest['share']:.0f}%", f"{longest['cell_delay']:.1f}",
            f"{longest['wire_delay']:.2f}",
        ])
    return (table(["array", "slack", "cell delay", "wire delay", "wire length", "wire share", "highest net share",
                   "stages"], loops, "lrrrrrrr"),
            table(["array", "cell", "fanout", "length", "wire fF", "pin fF", "wire share", "cell delay",
                   "wire delay"], nets, "llrrrrrrr"))


def stage_table(path):
    rows = []
    for stage in path["stages"]:
        rows.append([
            stage["driver"], stage["cell"], stage["fanout"], f"{stage['cell_delay']:.2f}",
            f"{stage['wire_delay']:.2f}", f"{stage['wire_cap']:.3f}", f"{stage['pin_cap']:.3f}",
            f"{100 * stage['share']:.0f}%", f"{stage['length']:.2f}",
        ])
    return table(["driver", "cell", "fanout", "cell delay", "wire delay", "wire fF", "pin fF", "wire share",
                  "length"], rows, "llrrrrrrr")


def main():
    parser = argparse.ArgumentParser(description="Recursion-loop figures of the tile from a loop_note.tcl report")
    parser.add_argument("report")
    parser.add_argument("--run", required=True, help="name of the run, printed with the figures")
    parser.add_argument("--summary", help="also write the two summary tables alone to this file")
    arguments = parser.parse_args()

    try:
        where = arguments.report
        sections = flat_timing.split_sections(where, CannotRun)
        session = parse_session(section(sections, "session", where), where)
        check_units(section(sections, "units", where), where)
        unannotated = parse_annotation(section(sections, "annotation", where), where)
        end = section(sections, "end", where)
        if len(end) != 1 or not SECONDS_LINE.match(end[0]):
            raise CannotRun(f"{where}: cannot read the end section")
        arrays = session["arrays"].split()

        paths = []
        for array in arrays:
            registers = parse_registers(section(sections, f"registers {array}", where), f"{where} registers {array}")
            path = parse_path(section(sections, f"path {array}", where), f"{where} path {array}")
            check_path(path, array, f"{where} path {array}")
            parse_nets(section(sections, f"nets {array}", where), path, f"{where} nets {array}")
            path["registers"] = registers["clock_pins"]
            paths.append((array, path))

        nets = {stage["net"] for _, path in paths for stage in path["stages"]}
        header, totals = read_spef(session["spef"], nets)
        if header["design"] != session["design"]:
            raise CannotRun(f"{session['spef']}: design {header['design']}, not {session['design']}")
        for array, path in paths:
            for stage in path["stages"]:
                if stage["net"] not in totals:
                    raise CannotRun(f"{session['spef']}: no net {stage['net']} of the {array} path")
                total = totals[stage["net"]]
                if abs(total - stage["wire_cap"]) > max(0.01 * total, 0.002):
                    raise CannotRun(f"net {stage['net']}: {stage['wire_cap']} fF in the timer, {total:.4f} fF in the SPEF")
    except CannotRun as error:
        print(f"loop-note: cannot run: {error}", file=sys.stderr)
        return 2

    loops, longest = summary_tables(paths)
    summary = f"{loops}\n\n{longest}\n"

    title = f"Recursion loops at SS, run {arguments.run}"
    print(f"{title}\n{'=' * len(title)}\n")
    print(table(["input", "file"], [
        ["database", f"{session['database']} ({session['database_time']})"],
        ["parasitics", f"{session['spef']} ({session['spef_time']}, written {header['date']})"],
        ["constraints", session["sdc"]],
        ["corner", f"{session['corner']}, {len(session['liberty'])} libraries"],
        ["session", f"{session['run_time']}, {end[0].split()[1]} s"],
    ], "ll"))
    print(f"\n{unannotated['unannotated']} drivers have no parasitics and "
          f"{unannotated['partially unannotated']} have some missing, none of them on these paths.")
    print("\nTimes in ps, lengths in um, capacitance in fF. The wire share is wire capacitance over wire and")
    print("pin capacitance, summed over the nets of the path, and the highest net share is that of one net.")
    print("Lengths count every branch of a net. The second table holds the longest net of each path.\n")
    print(summary)
    for array, path in paths:
        heading = f"{array}: {path['startpoint']} to {path['endpoint']}"
        print(f"{heading}\n{'-' * len(heading)}\n")
        steps = path["steps"]
        pessimism = steps["capture"].get("clock reconvergence pessimism", 0.0)
        skew = steps["capture"]["network"] + pessimism - steps["launch"]["network"]
        print(f"{path['registers']} metric registers searched. Launch clock {steps['launch']['network']:.1f} ps, "
              f"capture clock {steps['capture']['network']:.1f} ps and {pessimism:.1f} ps of pessimism removed "
              f"(skew {skew:+.1f} ps), uncertainty {-steps['capture'].get('clock uncertainty', 0.0):.1f} ps, "
              f"setup {-steps['capture']['library setup time']:.1f} ps, slack {path['slack']:+.3f} ps.\n")
        print(stage_table(path))
        print()
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            handle.write(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
