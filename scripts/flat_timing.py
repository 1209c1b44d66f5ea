import argparse
import os
import re
import sys

FIXED_SECTIONS = [
    "session", "liberty", "netlist", "parasitics", "reference", "slack",
    "setup_violators", "hold_violators", "check_setup", "setup_paths", "hold_paths",
    "crossing_into_setup", "crossing_into_hold", "crossing_out_of_setup", "crossing_out_of_hold",
    "ends_top_setup", "ends_top_hold", "ends_tile_setup", "ends_tile_hold", "clock_latency", "end",
]
PATH_SECTIONS = [
    "setup_paths", "hold_paths", "crossing_into_setup", "crossing_into_hold", "crossing_out_of_setup",
    "crossing_out_of_hold", "ends_top_setup", "ends_top_hold", "ends_tile_setup", "ends_tile_hold",
]
SESSION_KEYS = ["corner", "mode", "sdc", "top_netlist", "top_spef", "tile_netlist", "tile_spef"]
SLACK_LINES = {
    "setup": re.compile(r"^setup worst slack max (\S+)$"),
    "hold": re.compile(r"^hold worst slack min (\S+)$"),
    "setup_tns": re.compile(r"^setup_tns tns max (\S+)$"),
    "hold_tns": re.compile(r"^hold_tns tns min (\S+)$"),
}
GROUP_LINE = re.compile(r"^(max_delay/setup|min_delay/hold) group (.+)$")
END_ROW = re.compile(r"^(\S+)(?: \(\S+\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
END_HEADER = re.compile(r"^\s+Required\s+Actual$|^Endpoint\s+Delay\s+Delay\s+Slack$|^-+$")
WARNING_LINE = re.compile(r"^Warning: There (?:is|are) (\d+) (.+)\.$")
SLACK_ROW = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
PATH_BODY = re.compile(r"^(\s.*|-+|Fanout\s.*|-?\d+\.\d+\s.*|)$")
LATENCY_LINE = re.compile(
    r"^(Clock \S+|(rise|fall) -> (rise|fall)|\s+min\s+max|-+|"
    r"\s+-?\d+\.\d+\s+-?\d+\.\d+ (source latency|latency)|"
    r"\s+-?\d+\.\d+\s+network latency \S+|\s+-?\d+\.\d+ skew|\[INFO LPN-\d+\] .*|)$")
UNIT_LINE = re.compile(r"^ (time|capacitance|resistance|voltage|current|power|distance) (\S+)$")


class Unjudged(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unjudged(f"{where}: '{text}' is not a number")


def split_sections(path, refusal=None):
    """Sections of a report marked by '=== NAME' lines, ending with '=== end'."""
    refusal = refusal or Unjudged
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise refusal(f"cannot read {path}: {error.strerror}")
    sections = {}
    order = []
    name = None
    for index, line in enumerate(lines, 1):
        if line.startswith("=== "):
            name = line[4:]
            if name in sections:
                raise refusal(f"{path}:{index}: section {name} appears twice")
            sections[name] = []
            order.append(name)
        elif name is None and line.startswith("# "):
            continue
        elif name is None:
            raise refusal(f"{path}:{index}: text before the first section")
        else:
            sections[name].append(line)
    if not order or order[-1] != "end":
        raise refusal(f"{path}: the report does not close with its end section (truncated)")
    return sections


def key_values(lines, where):
    values = {}
    for line in lines:
        parts = line.split(" ", 1)
        if len(parts) != 2 or not parts[1]:
            raise Unjudged(f"{where}: cannot read '{line}'")
        values[parts[0]] = parts[1]
    return values


def in_tile(pin, tiles):
    for tile in tiles:
        if pin.startswith(tile + "/"):
            return tile
    return None


def parse_endpoints(lines, where):
    """Rows of a -format end report as (group, endpoint, slack, violated)."""
    rows = []
    group = None
    for line in lines:
        if not line.strip() or END_HEADER.match(line):
            continue
        if line == "No paths found.":
            continue
        match = GROUP_LINE.match(line)
        if match:
            group = match.group(2)
            continue
        match = END_ROW.match(line)
        if match and group is not None:
            rows.append((group, match.group(1), number(match.group(4), where), match.group(5) == "VIOLATED"))
            continue
        raise Unjudged(f"{where}: cannot read '{line}'")
    return rows


def parse_paths(lines, where):
    """Full path reports as dicts with start, end, group, type and slack."""
    paths = []
    current = None
    expect = None
    for line in lines:
        if current is None:
            if line.startswith("Startpoint: "):
                current = {"start": line.split(": ", 1)[1].strip()}
                expect = "start"
            elif line.strip() and line != "No paths found.":
                raise Unjudged(f"{where}: cannot read '{line}'")
            continue
        if line.startswith("Endpoint: "):
            current["end"] = line.split(": ", 1)[1].strip()
            expect = "end"
        elif line.startswith("Path Group: "):
            current["group"] = line.split(": ", 1)[1].strip()
        elif line.startswith("Path Type: "):
            current["type"] = line.split(": ", 1)[1].strip()
        elif expect in ("start", "end") and line.strip().startswith("("):
            expect = None
        elif SLACK_ROW.match(line):
            match = SLACK_ROW.match(line)
            current["slack"] = number(match.group(1), where)
            missing = [key for key in ("end", "group", "type") if key not in current]
            if missing:
                raise Unjudged(f"{where}: a path from {current['start']} lacks {', '.join(missing)}")
            paths.append(current)
            current = None
        elif PATH_BODY.match(line):
            expect = None
        else:
            raise Unjudged(f"{where}: cannot read '{line}'")
    if current is not None:
        raise Unjudged(f"{where}: the path from {current['start']} has no slack line (truncated)")
    return paths


def parse_check_setup(lines, where, bounded_inputs):
    """(unconstrained endpoint count, list of gaps that are not accepted)."""
    warnings = []
    for line in lines:
        if not line.strip():
            continue
        match = WARNING_LINE.match(line)
        if match:
            warnings.append([int(match.group(1)), match.group(2), []])
        elif line.startswith("  ") and warnings:
            warnings[-1][2].append(line.strip())
        else:
            raise Unjudged(f"{where}: cannot read '{line}'")
    unconstrained = 0
    gaps = []
    for count, text, names in warnings:
        if len(names) != count:
            raise Unjudged(f"{where}: '{text}' counts {count} but lists {len(names)}")
        if re.match(r"unconstrained endpoints?$", text):
            unconstrained = count
        if re.match(r"input ports? missing set_input_delay$", text) and set(names) <= set(bounded_inputs):
            continue
        gaps.append(f"{count} {text} ({', '.join(names[:3])}{', ...' if count > 3 else ''})")
    return unconstrained, gaps


def judge_report(prefix, bounded_inputs):
    report = prefix + ".rpt"
    status_file = prefix + ".status"
    try:
        with open(status_file) as handle:
            status = handle.read().strip()
    except OSError:
        raise Unjudged(f"{status_file}: no exit status of the session")
    if status != "0":
        meaning = "timed out" if status == "124" else "failed"
        raise Unjudged(f"{prefix}: the session {meaning} (exit {status})")
    sections = split_sections(report)

    # SECTIONS
    session = key_values(sections.get("session", []), f"{report} session")
    missing = [key for key in SESSION_KEYS if key not in session]
    if missing:
        raise Unjudged(f"{report}: the session section lacks {', '.join(missing)}")
    corner, mode = session["corner"], session["mode"]
    netlist = sections.get("netlist")
    if netlist is None or not netlist or not netlist[0].startswith("tile_instances "):
        raise Unjudged(f"{report}: no netlist section with the tile instances")
    tile_count = int(number(netlist[0].split()[1], f"{report} netlist"))
    tiles = netlist[1:1 + tile_count]
    if tile_count == 0 or len(tiles) != tile_count or len(netlist) != tile_count + 2 \
            or not netlist[-1].startswith("leaf_cells "):
        raise Unjudged(f"{report}: the netlist section does not list {tile_count} tiles and the cell count")
    leaf_cells = int(number(netlist[-1].split()[1], f"{report} netlist"))
    expected = set(FIXED_SECTIONS) | {f"tile_{side} {tile}" for tile in tiles for side in ("setup", "hold")}
    absent = sorted(expected - set(sections))
    if absent:
        raise Unjudged(f"{report}: missing sections {', '.join(absent)}")
    unknown = sorted(set(sections) - expected)
    if unknown:
        raise Unjudged(f"{report}: unknown sections {', '.join(unknown)}")

    # LIBERTY
    libraries = [line for line in sections["liberty"] if line != "sram_view typical"]
    if len(libraries) == len(sections["liberty"]):
        raise Unjudged(f"{report}: the liberty section does not name the SRAM views")
    cell_libraries = [line for line in libraries if "fakeram" not in os.path.basename(line)]
    if not cell_libraries:
        raise Unjudged(f"{report}: no cell library was read")
    for line in libraries:
        if not re.search(r"\.lib(\.gz)?$", line):
            raise Unjudged(f"{report} liberty: cannot read '{line}'")
    for line in cell_libraries:
        if f"_{corner}_" not in os.path.basename(line):
            raise Unjudged(f"{report}: {line} is not a {corner} library")

    # PARASITICS
    parasitics = sections["parasitics"]
    if not parasitics or parasitics[0] != f"top {session['top_spef']}":
        raise Unjudged(f"{report}: the top's parasitics were not read from {session['top_spef']}")
    read_tiles = []
    counts = {}
    for line in parasitics[1:]:
        match = re.match(r"^\{?([^{}\s]+)\}? (\S+)$", line)
        found = re.match(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$", line)
        total = re.match(r"^unannotated_(loaded|unloaded) (\d+)$", line)
        if found:
            counts[found.group(2)] = int(found.group(1))
        elif total:
            counts[total.group(1)] = int(total.group(2))
        elif line.startswith("unannotated "):
            continue
        elif match:
            if match.group(2) != session["tile_spef"]:
                raise Unjudged(f"{report}: {match.group(1)} read {match.group(2)}, not {session['tile_spef']}")
            read_tiles.append(match.group(1))
        else:
            raise Unjudged(f"{report} parasitics: cannot read '{line}'")
    if sorted(read_tiles) != sorted(tiles):
        raise Unjudged(f"{report}: parasitics read for {len(read_tiles)} of the {len(tiles)} tile copies")
    for kind in ("unannotated", "partially unannotated", "loaded", "unloaded"):
        if kind not in counts:
            raise Unjudged(f"{report}: the parasitics section lacks the count of {kind} drivers")
    if counts["loaded"] or counts["partially unannotated"]:
        raise Unjudged(f"{report}: {counts['loaded']} loaded nets without parasitics and "
                       f"{counts['partially unannotated']} in part: the SPEF does not fit the netlist")
    if counts["loaded"] + counts["unloaded"] != counts["unannotated"]:
        raise Unjudged(f"{report}: the unannotated drivers do not add up")

    # REFERENCE
    reference = {}
    for line in sections["reference"]:
        unit = UNIT_LINE.match(line)
        if unit:
            reference["unit_" + unit.group(1)] = unit.group(2)
            continue
        parts = line.split(" ", 1)
        if len(parts) != 2 or parts[0] not in ("clock", "reference_pin", "mean_arrival", "tile_clock_loads"):
            raise Unjudged(f"{report} reference: cannot read '{line}'")
        reference[parts[0]] = parts[1]
    if reference.get("unit_time") != "1ps":
        raise Unjudged(f"{report}: the session's time unit is {reference.get('unit_time')}, not 1ps")
    if "reference_pin" not in reference or "mean_arrival" not in reference:
        raise Unjudged(f"{report}: no reference pin for the port budgets")
    mean_arrival = number(reference["mean_arrival"], f"{report} reference")
    if number(reference.get("tile_clock_loads", "none"), f"{report} reference") < tile_count:
        raise Unjudged(f"{report}: the clock was not cut into every tile while the port budgets were set")
    if in_tile(reference["reference_pin"], tiles):
        raise Unjudged(f"{report}: the port budgets count from {reference['reference_pin']}, inside a tile")

    # SLACK
    slack = {}
    for line in sections["slack"]:
        for key, pattern in SLACK_LINES.items():
            match = pattern.match(line)
            if match:
                slack[key] = number(match.group(1), f"{report} slack")
                break
        else:
            raise Unjudged(f"{report} slack: cannot read '{line}'")
    if sorted(slack) != sorted(SLACK_LINES):
        raise Unjudged(f"{report}: the slack section lacks {', '.join(sorted(set(SLACK_LINES) - set(slack)))}")
    violators = {}
    for side in ("setup", "hold"):
        rows = parse_endpoints(sections[f"{side}_violators"], f"{report} {side}_violators")
        violators[side] = sum(1 for row in rows if row[3])
        if (slack[side] < 0) != (violators[side] > 0):
            raise Unjudged(f"{report}: worst {side} slack {slack[side]} and {violators[side]} violators disagree")

    # CONSTRAINTS
    unconstrained, gaps = parse_check_setup(sections["check_setup"], f"{report} check_setup", bounded_inputs)

    # PATHS
    paths = {}
    for name in PATH_SECTIONS:
        paths[name] = parse_paths(sections[name], f"{report} {name}")
        if not paths[name]:
            raise Unjudged(f"{report}: no path in section {name}")
    for side, kind in (("setup", "max"), ("hold", "min")):
        first = paths[f"{side}_paths"][0]
        if first["type"] != kind or abs(first["slack"] - slack[side]) > 0.011:
            raise Unjudged(f"{report}: the first {side} path ({first['slack']}) is not the worst slack ({slack[side]})")
    for side in ("setup", "hold"):
        for path in paths[f"crossing_into_{side}"]:
            inside = in_tile(path["end"], tiles)
            if inside is None or in_tile(path["start"], tiles) == inside:
                raise Unjudged(f"{report}: {path['start']} to {path['end']} does not enter a tile")
        for path in paths[f"crossing_out_of_{side}"]:
            inside = in_tile(path["start"], tiles)
            if inside is None or in_tile(path["end"], tiles) == inside:
                raise Unjudged(f"{report}: {path['start']} to {path['end']} does not leave a tile")
        for path in paths[f"ends_top_{side}"]:
            if in_tile(path["end"], tiles):
                raise Unjudged(f"{report}: {path['end']} is inside a tile")
        for path in paths[f"ends_tile_{side}"]:
            if not in_tile(path["end"], tiles):
                raise Unjudged(f"{report}: {path['end']} is outside the tiles")
    for line in sections["clock_latency"]:
        if not LATENCY_LINE.match(line):
            raise Unjudged(f"{report} clock_latency: cannot read '{line}'")

    # PER TILE
    per_tile = {}
    for tile in tiles:
        for side in ("setup", "hold"):
            rows = parse_endpoints(sections[f"tile_{side} {tile}"], f"{report} tile_{side} {tile}")
            if not rows:
                raise Unjudged(f"{report}: no path through the pins of {tile} for {side}")
            per_tile[(tile, side)] = min(row[2] for row in rows)

    end = key_values(sections["end"], f"{report} end")
    seconds = number(end.get("seconds", "none"), f"{report} end")

    return {
        "corner": corner, "mode": mode, "report": report, "session": session, "tiles": tiles,
        "leaf_cells": leaf_cells, "slack": slack, "violators": violators, "unconstrained": unconstrained,
        "gaps": gaps, "paths": paths, "per_tile": per_tile, "reference": reference["reference_pin"],
        "mean_arrival": mean_arrival, "seconds": seconds, "unloaded": counts["unloaded"],
    }


def where(pin, tiles):
    tile = in_tile(pin, tiles)
    return tile if tile else "top"


def describe(path, tiles):
    start, end = where(path["start"], tiles), where(path["end"], tiles)
    span = start if start == end else f"{start} to {end}"
    return f"{path['slack']:+.2f} ps, {path['start']} -> {path['end']} ({span}, group {path['group']})"


def main():
    parser = argparse.ArgumentParser(description="Verdict of the flat timing sessions.")
    parser.add_argument("sessions", nargs="+", help="PREFIX of PREFIX.rpt and PREFIX.status, one per session")
    parser.add_argument("--expect", action="append", default=[], help="CORNER_MODE of a session that must be judged")
    parser.add_argument("--bounded-input", action="append", default=[],
                        help="input port timed by set_max_delay alone, so it may lack an input delay")
    args = parser.parse_args()

    unjudged = []
    misses = []
    judged = {}
    for prefix in args.sessions:
        try:
            result = judge_report(prefix, args.bounded_input)
        except Unjudged as problem:
            unjudged.append(str(problem))
            continue
        name = f"{result['corner']}_{result['mode']}"
        if name in judged:
            unjudged.append(f"{prefix}: {name} is judged twice")
            continue
        judged[name] = result
    for name in args.expect:
        if name not in judged:
            unjudged.append(f"{name}: no session was judged")

    for name, result in judged.items():
        tiles = result["tiles"]
        slack, violators = result["slack"], result["violators"]
        print(f"== {result['corner']} {result['mode']}: {len(tiles)} tiles, {result['leaf_cells']} cells, "
              f"{result['seconds']:.0f} s, {result['report']}")
        print(f"   setup {slack['setup']:+.2f} ps, TNS {slack['setup_tns']:.2f} ps, {violators['setup']} violating endpoints")
        print(f"   hold  {slack['hold']:+.2f} ps, TNS {slack['hold_tns']:.2f} ps, {violators['hold']} violating endpoints")
        print(f"   unconstrained endpoints {result['unconstrained']}, unloaded drivers without parasitics "
              f"{result['unloaded']}")
        print(f"   port budgets from {result['reference']} (mean arrival {result['mean_arrival']:.1f} ps)")
        for label, section in (("worst setup", "setup_paths"), ("worst hold", "hold_paths"),
                               ("into a tile, setup", "crossing_into_setup"), ("into a tile, hold", "crossing_into_hold"),
                               ("out of a tile, setup", "crossing_out_of_setup"),
                               ("out of a tile, hold", "crossing_out_of_hold"),
                               ("top endpoint, setup", "ends_top_setup"), ("top endpoint, hold", "ends_top_hold"),
                               ("tile endpoint, setup", "ends_tile_setup"), ("tile endpoint, hold", "ends_tile_hold")):
            print(f"   {label}: {describe(result['paths'][section][0], tiles)}")
        for side in ("setup", "hold"):
            figures = ", ".join(f"{tile} {result['per_tile'][(tile, side)]:+.2f}" for tile in tiles)
            print(f"   {side} through each tile's pins: {figures}")
        print("   note: the SRAM arcs come from typical-only views, so their figures are estimates")

        key = f"flat-timing-{result['corner'].lower()}-{result['mode']}"
        for side in ("setup", "hold"):
            if slack[side] < 0:
                misses.append(f"{key}-{side} {slack[side]:+.2f} ps, TNS {slack[side + '_tns']:.2f} ps, "
                              f"{violators[side]} endpoints")
        if result["gaps"]:
            misses.append(f"{key}-constrained {'; '.join(result['gaps'])}")

    for problem in unjudged:
        print(f"cannot judge: {problem}")
    for miss in misses:
        print(f"miss: {miss}")
    if unjudged:
        print("flat timing: CANNOT JUDGE")
        return 2
    if misses:
        print("flat timing: FAIL")
        return 1
    print(f"flat timing: PASS ({len(judged)} sessions)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
