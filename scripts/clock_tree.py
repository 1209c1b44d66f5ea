import argparse
import math
import os
import sys

SECTIONS = ("registers", "clock_gates", "srams", "tiles", "port_registers", "facing", "writers", "slew")
HEADER = ("clock_tree", "level", "corner", "database", "database_time", "sdc", "clock", "parasitics",
          "setting", "clock_slew_limit", "falling_edge_sinks", "tile_view", "tile_tree")
TILE_TREE = ("min_index", "min", "max_index", "max")
SHORT_NAMES = {"banjul_tile": "tile", "banjul_det": "top"}
PORT_SHARE = 0.05  # of the period, design review R12


class Unjudged(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unjudged(f"{where} has {text!r} where a number belongs")
    if not math.isfinite(value):
        raise Unjudged(f"{where} has {text!r}, so the pin is not timed")
    return value


# PARSING
def parse(path):
    status_path = os.path.splitext(path)[0] + ".status"
    if not os.path.exists(path):
        raise Unjudged(f"{path} is missing")
    if not os.path.exists(status_path):
        raise Unjudged(f"{status_path} is missing, so the session's exit is unknown")
    with open(status_path) as handle:
        status = handle.read().strip()
    if status != "0":
        raise Unjudged(f"the session that wrote {path} ended with status {status or 'none'}")

    run = {"path": path, "header": {}, "sections": {}, "tile_tree": {}}
    section = None
    expected = 0
    done = False
    with open(path) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines, 1):
        where = f"{path} line {index}"
        words = line.split()
        if not words:
            raise Unjudged(f"{where} is empty")
        if done:
            raise Unjudged(f"{where} follows the end of the report")
        key = words[0]
        if section is not None:
            if key == "end":
                if words[1:] != [section]:
                    raise Unjudged(f"{where} ends {words[1:]} inside section {section}")
                if len(run["sections"][section]) != expected:
                    raise Unjudged(f"{where} closes {section} with {len(run['sections'][section])} rows, "
                                   f"not the {expected} announced")
                section = None
                continue
            run["sections"][section].append(row(section, words, where))
            continue
        if key == "section":
            if len(words) != 3 or words[1] not in SECTIONS or words[1] in run["sections"]:
                raise Unjudged(f"{where} opens an unknown or repeated section: {line!r}")
            section = words[1]
            expected = int(number(words[2], where))
            run["sections"][section] = []
        elif key == "done" and len(words) == 1:
            done = True
        elif key in ("setting", "clock", "tile_tree") and len(words) != 3:
            raise Unjudged(f"{where} is not understood: {line!r}")
        elif key in HEADER and len(words) >= 2:
            if key == "tile_tree":
                if words[1] not in TILE_TREE or words[1] in run["tile_tree"]:
                    raise Unjudged(f"{where} gives an unknown or repeated tree path: {line!r}")
                run["tile_tree"][words[1]] = [number(value, where) for value in words[2].split(",")]
            elif key == "setting":
                run["header"][words[1]] = number(words[2], where)
            elif key == "clock":
                run["header"]["period"] = number(words[2], where)
            else:
                run["header"][key] = " ".join(words[1:])
        else:
            raise Unjudged(f"{where} is not understood: {line!r}")
    if section is not None:
        raise Unjudged(f"{path} stops inside section {section}")
    if not done:
        raise Unjudged(f"{path} has no closing line, so the session did not finish it")
    missing = [name for name in SECTIONS if name not in run["sections"]]
    missing += [name for name in ("level", "corner", "database", "period", "cts_max_skew",
                                  "clock_slew_limit", "falling_edge_sinks", "parasitics")
                if name not in run["header"]]
    settings = [insertion_target(run)]
    if run["sections"]["srams"]:
        settings += ["sram_lead_min", "sram_lead_max"]
    missing += [name for name in settings if name not in run["header"]]
    if run["sections"]["tiles"]:
        missing += [name for name in tile_window(run) + ("tile_view",) if name not in run["header"]]
        missing += [f"tile_tree {kind}" for kind in TILE_TREE if kind not in run["tile_tree"]]
    if missing:
        raise Unjudged(f"{path} lacks {', '.join(missing)}")
    window = [name for name in ("sram_lead_min", "sram_lead_max") if name in run["header"]]
    if window and not run["sections"]["srams"]:
        raise Unjudged(f"{path} sets {', '.join(window)} but lists no SRAM clock pins")
    if window and run["header"]["sram_lead_min"] > run["header"]["sram_lead_max"]:
        raise Unjudged(f"{path} has an SRAM lead window from {run['header']['sram_lead_min']:g} "
                       f"to {run['header']['sram_lead_max']:g} ps, which no SRAM can meet")
    window = tile_window(run)
    if all(name in run["header"] for name in window) and run["header"][window[0]] > run["header"][window[1]]:
        raise Unjudged(f"{path} has a tile lead window from {run['header'][window[0]]:g} to "
                       f"{run['header'][window[1]]:g} ps, which no tile can meet")
    for kind in ("min", "max"):
        if kind in run["tile_tree"] and len(run["tile_tree"][kind]) != len(run["tile_tree"].get(f"{kind}_index", [])):
            raise Unjudged(f"{path} gives the tile's {kind} tree path and its index with different lengths")
    if run["header"]["parasitics"] != "extracted":
        raise Unjudged(f"{path} was timed without extracted parasitics")
    return run


def insertion_target(run):
    return f"cts_insertion_target_{run['header'].get('corner', '').lower()}"


def tile_window(run):
    corner = run["header"].get("corner", "").lower()
    return (f"tile_lead_min_{corner}", f"tile_lead_max_{corner}")


def interpolate(axis, values, point):
    """Linear in the table, and along the end segments beyond it."""
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            return values[index] + (point - low) / (high - low) * (values[index + 1] - values[index])


def row(section, words, where):
    if section == "port_registers" and words[0] == "member" and len(words) == 2:
        return words[1]
    if section in ("writers", "facing") and words[0] == section.rstrip("s") and len(words) == 3:
        return (words[1], words[2])
    if section == "slew" and words[0] == "slew" and len(words) == 4:
        return (words[1], max(number(words[2], where), number(words[3], where)))
    if section not in ("port_registers", "facing", "writers", "slew") and words[0] == "arrival" and len(words) == 4:
        early = number(words[2], where)
        late = number(words[3], where)
        return (words[1], (early + late) / 2, early, late)
    raise Unjudged(f"{where} is no row of section {section}: {' '.join(words)!r}")


# MEASURES
def spread(values):
    return min(values), sum(values) / len(values), max(values)


def measure(run):
    header = run["header"]
    sections = run["sections"]
    level = header["level"]
    result = {"level": level, "corner": header["corner"], "run": run}
    if number(header["falling_edge_sinks"], f"{run['path']} falling_edge_sinks") != 0:
        raise Unjudged(f"{run['path']} has {header['falling_edge_sinks']} sinks on the falling edge, "
                       f"which this measurement does not time")
    registers = {pin: middle for pin, middle, _, _ in sections["registers"]}
    if not registers:
        raise Unjudged(f"{run['path']} lists no registers")
    if not sections["slew"]:
        raise Unjudged(f"{run['path']} lists no clock network pins")
    result["registers"] = spread(list(registers.values()))
    result["skew"] = result["registers"][2] - result["registers"][0]
    result["derated"] = (max(late for _, _, _, late in sections["registers"])
                         - min(early for _, _, early, _ in sections["registers"]))
    for name in ("clock_gates", "srams", "tiles"):
        values = [middle for _, middle, _, _ in sections[name]]
        result[name] = spread(values) if values else None

    members = sections["port_registers"]
    unknown = [pin for pin in members if pin not in registers]
    if unknown:
        raise Unjudged(f"{run['path']} names port registers outside its registers, such as {unknown[0]}")
    if members:
        arrivals = [registers[pin] for pin in members]
        # The port budgets count from the mean of all the level's registers.
        mean = result["registers"][1]
        far = max(members, key=lambda pin: abs(registers[pin] - mean))
        result["ports"] = {"count": len(members), "mean": mean, "spread": max(arrivals) - min(arrivals),
                           "furthest": registers[far] - mean, "pin": far}
    else:
        result["ports"] = None

    srams = {pin: middle for pin, middle, _, _ in sections["srams"]}
    writers = {}
    for sram, writer in sections["writers"]:
        if sram not in srams or writer not in registers:
            raise Unjudged(f"{run['path']} pairs {sram} with {writer}, not both among its sinks")
        writers.setdefault(sram, []).append(registers[writer])
    result["sram_offsets"] = []
    for sram in sorted(srams):
        if sram not in writers:
            raise Unjudged(f"{run['path']} finds no register that writes {sram}")
        mean = sum(writers[sram]) / len(writers[sram])
        result["sram_offsets"].append((sram, srams[sram], len(writers[sram]), srams[sram] - mean))
    result["sram_leads"] = [(sram, -offset) for sram, _, _, offset in result["sram_offsets"]]
    result["tile_pins"] = [(pin, middle) for pin, middle, _, _ in sections["tiles"]]
    result["tile_leads"] = tile_leads(run, registers)
    if level == "banjul_det":
        tiles = len(result["tile_pins"])
        if tiles == 0 or len(srams) != 4 * tiles + 1:
            raise Unjudged(f"{run['path']} has {len(srams)} SRAM and {tiles} tile clock pins, "
                           f"not four SRAMs a tile and the store")
        if result["ports"] is None:
            raise Unjudged(f"{run['path']} finds no port registers")

    pin, slew = max(sections["slew"], key=lambda item: item[1])
    result["slew"] = (pin, slew)
    sinks = {pin for name in ("registers", "clock_gates", "srams", "tiles") for pin, _, _, _ in sections[name]}
    at_sinks = [item for item in sections["slew"] if item[0] in sinks]
    if not at_sinks:
        raise Unjudged(f"{run['path']} has no slew at any sink")
    result["sink_slew"] = max(at_sinks, key=lambda item: item[1])
    at_registers = [item for item in sections["slew"] if item[0] in registers]
    if "register_clock_slew_max" in header and not at_registers:
        raise Unjudged(f"{run['path']} has no slew at any register clock pin")
    result["register_slew"] = max(at_registers, key=lambda item: item[1]) if at_registers else None
    limit = header["clock_slew_limit"]
    result["slew_limit"] = None if limit == "none" else number(limit, f"{run['path']} clock_slew_limit")
    result["slew_over"] = ([item for item in sections["slew"] if item[1] > result["slew_limit"]]
                           if result["slew_limit"] is not None else [])
    return result


def tile_leads(run, registers):
    """Each tile's register mean, its pin and the tree of its view, less the mean of the top's registers at its ports."""
    tree = run["tile_tree"]
    slews = dict(run["sections"]["slew"])
    facing = {}
    tiles = {pin for pin, _, _, _ in run["sections"]["tiles"]}
    for tile_pin, register in run["sections"]["facing"]:
        if tile_pin not in tiles:
            raise Unjudged(f"{run['path']} pairs {register} with {tile_pin}, which is no tile clock pin")
        if register not in registers:
            raise Unjudged(f"{run['path']} pairs {tile_pin} with {register}, which is not among its registers")
        facing.setdefault(tile_pin, []).append(registers[register])
    leads = []
    for pin, arrival, _, _ in run["sections"]["tiles"]:
        if pin not in facing:
            raise Unjudged(f"{run['path']} finds no register of the top at the ports of {pin}")
        if pin not in slews:
            raise Unjudged(f"{run['path']} gives no slew at {pin}")
        insertion = (interpolate(tree["min_index"], tree["min"], slews[pin])
                     + interpolate(tree["max_index"], tree["max"], slews[pin])) / 2
        neighbours = sum(facing[pin]) / len(facing[pin])
        leads.append({"pin": pin, "arrival": arrival, "slew": slews[pin], "insertion": insertion,
                      "count": len(facing[pin]), "facing": neighbours,
                      "lead": arrival + insertion - neighbours})
    return leads


# JUDGING
def judge(results):
    misses = []
    for result in results:
        short = SHORT_NAMES.get(result["level"], result["level"])
        header = result["run"]["header"]
        corner = result["corner"]
        bound = header["cts_max_skew"]
        if result["skew"] > bound:
            misses.append((f"clock-tree-{short}-skew",
                           f"{result['skew']:.1f} ps at {corner}, bound {bound:g} ps"))

        # The register mean is judged, since cts_max_skew already bounds the
        # spread about it.
        name = insertion_target(result["run"])
        mean = result["registers"][1]
        if mean > header[name]:
            misses.append((f"clock-tree-{short}-insertion",
                           f"register mean {mean:.1f} ps at {corner}, target {header[name]:g} ps ({name})"))

        if result["sram_leads"]:
            low = header["sram_lead_min"]
            high = header["sram_lead_max"]
            outside = [item for item in result["sram_leads"] if not low <= item[1] <= high]
            if outside:
                sram, lead = max(outside, key=lambda item: max(low - item[1], item[1] - high))
                misses.append((f"clock-tree-{short}-sram-lead",
                               f"{lead:.1f} ps at {corner} ({sram}), {len(outside)} SRAMs outside "
                               f"{low:g} to {high:g} ps"))

        if result["tile_leads"]:
            low, high = (header[name] for name in tile_window(result["run"]))
            outside = [item for item in result["tile_leads"] if not low <= item["lead"] <= high]
            if outside:
                worst = max(outside, key=lambda item: max(low - item["lead"], item["lead"] - high))
                misses.append((f"clock-tree-{short}-tile-lead",
                               f"{worst['lead']:.1f} ps at {corner} ({worst['pin']}), {len(outside)} tiles outside "
                               f"{low:g} to {high:g} ps"))

        if result["level"] == "banjul_det":
            limit = PORT_SHARE * header["period"]
            ports = result["ports"]
            if abs(ports["furthest"]) > limit:
                misses.append((f"clock-tree-{short}-port-skew",
                               f"{ports['furthest']:+.1f} ps from the mean of all registers at {corner} "
                               f"({ports['pin']}), bound {limit:.2f} ps"))
        bound = header.get("register_clock_slew_max")
        if bound is not None and result["register_slew"][1] > bound:
            pin, slew = result["register_slew"]
            misses.append((f"clock-tree-{short}-register-slew",
                           f"{slew:.1f} ps at {corner} ({pin}), bound {bound:g} ps"))
        if result["slew_over"]:
            pin, slew = result["slew"]
            misses.append((f"clock-tree-{short}-clock-slew",
                           f"{slew:.1f} ps at {corner} ({pin}), {len(result['slew_over'])} pins over "
                           f"the SDC's {result['slew_limit']:g} ps"))
    return misses


def figures(values):
    if values is None:
        return f"{'-':>8}{'-':>8}{'-':>8}"
    return "".join(f"{value:8.1f}" for value in values)


def summary(results):
    lines = []
    for result in results:
        header = result["run"]["header"]
        sections = result["run"]["sections"]
        lines.append(f"{result['level']} at {result['corner']}, {header['database']} "
                     f"of {header['database_time']}, {header['sdc']}")
        lines.append(f"  {'insertion delay (ps)':<24}{'count':>6}{'min':>8}{'mean':>8}{'max':>8}")
        for label, name in (("registers", "registers"), ("clock gates", "clock_gates"),
                            ("SRAM clock pins", "srams"), ("tile clock pins", "tiles")):
            lines.append(f"  {label:<24}{len(sections[name]):>6}{figures(result[name])}")
        lines.append(f"  register skew {result['skew']:.1f} ps against {header['cts_max_skew']:g} ps "
                     f"(cts_max_skew), {result['derated']:.1f} ps from the earliest early to the latest "
                     f"late arrival with derates")
        name = insertion_target(result["run"])
        lines.append(f"  register mean insertion delay {result['registers'][1]:.1f} ps against "
                     f"{header[name]:g} ps ({name})")
        ports = result["ports"]
        if ports:
            lines.append(f"  port registers {ports['count']}, spread {ports['spread']:.1f} ps, furthest "
                         f"{ports['furthest']:+.1f} ps from the mean of all registers, {ports['mean']:.1f} ps "
                         f"({ports['pin']})")
        pin, slew = result["slew"]
        limit = "no limit in the SDC" if result["slew_limit"] is None else f"SDC limit {result['slew_limit']:g} ps"
        lines.append(f"  worst clock network slew {slew:.1f} ps at {pin} ({limit}), "
                     f"{result['sink_slew'][1]:.1f} ps at a sink ({result['sink_slew'][0]})")
        if result["sram_leads"]:
            leads = [lead for _, lead in result["sram_leads"]]
            outside = [lead for lead in leads if not header["sram_lead_min"] <= lead <= header["sram_lead_max"]]
            lines.append(f"  SRAM lead on the mean of its writers, {min(leads):.1f} to {max(leads):.1f} ps over "
                         f"{len(leads)} SRAMs, window {header['sram_lead_min']:g} to {header['sram_lead_max']:g} ps, "
                         f"{len(outside)} outside")
        else:
            lines.append("  no SRAM so no lead window")
        if result["sram_offsets"]:
            offsets = [offset for _, _, _, offset in result["sram_offsets"]]
            lines.append(f"  SRAM clock less the mean of its writers, {min(offsets):+.1f} to {max(offsets):+.1f} ps "
                         f"over {len(offsets)} SRAMs")
            for sram, arrival, count, offset in result["sram_offsets"]:
                lines.append(f"    {sram:<56}{arrival:8.1f}{offset:+9.1f}  ({count} writers)")
        if result["tile_leads"]:
            low, high = (header[name] for name in tile_window(result["run"]))
            leads = [item["lead"] for item in result["tile_leads"]]
            lines.append(f"  tile registers behind the top's at their ports, {min(leads):.1f} to {max(leads):.1f} ps over "
                         f"{len(leads)} tiles, window {low:g} to {high:g} ps (tree of {header['tile_view']})")
            lines.append(f"    {'tile clock pin':<28}{'arrival':>8}{'slew':>7}{'tree':>7}{'tile':>8}"
                         f"{'ports':>7}{'top':>8}{'lead':>8}")
            for item in result["tile_leads"]:
                lines.append(f"    {item['pin']:<28}{item['arrival']:8.1f}{item['slew']:7.1f}{item['insertion']:7.1f}"
                             f"{item['arrival'] + item['insertion']:8.1f}{item['count']:7d}{item['facing']:8.1f}"
                             f"{item['lead']:+8.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Judge clock tree reports of the router's timing sessions.")
    sub = parser.add_subparsers(dest="command", required=True)
    judging = sub.add_parser("judge")
    judging.add_argument("reports", nargs="+")
    judging.add_argument("--corner", action="append", dest="corners",
                         help="a corner that every level must have, once for each; by default those of the reports")
    judging.add_argument("--summary")
    arguments = parser.parse_args()

    try:
        results = [measure(parse(path)) for path in arguments.reports]
        seen = {(result["level"], result["corner"]) for result in results}
        if len(seen) != len(results):
            raise Unjudged("two reports have the same level and corner")
        corners = arguments.corners or sorted({corner for _, corner in seen})
        for level in sorted({level for level, _ in seen}):
            for corner in corners:
                if (level, corner) not in seen:
                    raise Unjudged(f"no report of {level} at {corner}")
    except (Unjudged, OSError) as error:
        print(f"clock-tree could not judge, {error}")
        return 2

    lines = summary(results)
    misses = judge(results)
    # One line a key, so that each miss is one row of the pending list.
    grouped = {}
    for key, figure in misses:
        grouped.setdefault(key, []).append(figure)
    for key, figures_of_key in grouped.items():
        lines.append(f"miss {key} {', also '.join(figures_of_key)}")
    lines.append(f"clock-tree {'pass' if not misses else f'{len(grouped)} misses'} "
                 f"over {len(results)} reports")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            handle.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"clock-tree could not judge, the judge stopped on {type(error).__name__} {error}")
        sys.exit(2)
