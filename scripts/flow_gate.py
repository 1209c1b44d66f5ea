#!/usr/bin/env python3
"""Holds a level's last layout stage to CI's rules: legal placement and macros,
every supply pin connected, every signal net routed, no router DRC marker and
no negative setup or hold slack, unless signoff/pending lists the miss under
the key flow-gate-LEVEL-ITEM. Exits 1 on a miss, 2 on anything it can't read."""

import argparse
import re
import sys


def worst_slack(path):
    with open(path) as handle:
        text = handle.read()
    slacks = [float(value) for value in re.findall(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((?:MET|VIOLATED)\)", text, re.M)]
    if not slacks:
        raise ValueError(f"no slack line in {path}")
    return min(slacks)


def drc_count(path):
    with open(path) as handle:
        text = handle.read()
    return len(re.findall(r"^\s*violation type:", text, re.M | re.I))


def pending_keys(path):
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    keys.add(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--gate-log", required=True, help="output of scripts/flow_gate.tcl")
    parser.add_argument("--setup", required=True, help="setup report of the last stage")
    parser.add_argument("--hold", help="hold report of the last stage (none before the clock tree)")
    parser.add_argument("--drc", help="router DRC report (routed stages only)")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        with open(args.gate_log) as handle:
            gate = [line.split()[1:] for line in handle if line.startswith("GATE ")]
        if ["done"] not in gate:
            raise ValueError(f"{args.gate_log} did not finish")
        values = {}
        for fields in gate:
            values.setdefault(fields[0], fields[1:])
        figures = {
            "placement": 0 if values.get("placement", ["fail"])[0] == "pass" else 1,
            "macros": int(values["macros_outside"][0]) + sum(1 for fields in gate if fields[0] == "macro_unfixed"),
            "supply": int(values["supply_unconnected"][0]),
            "setup": worst_slack(args.setup),
        }
        if "unrouted" in values:
            figures["unrouted"] = int(values["unrouted"][0])
        if args.hold:
            figures["hold"] = worst_slack(args.hold)
        if args.drc:
            figures["drc"] = drc_count(args.drc)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"flow gate {args.level}: cannot read: {error}")
        return 2

    pending = pending_keys(args.pending)
    misses = 0
    for item, figure in figures.items():
        failed = figure < 0 if item in ("setup", "hold") else figure != 0
        key = f"flow-gate-{args.level}-{item}"
        if not failed:
            verdict = "pass"
        elif key in pending:
            verdict = "pending"
        else:
            verdict = "FAIL"
            misses += 1
        print(f"{key:32s} {figure:>10}  {verdict}")
    print(f"flow gate {args.level}: {misses} unlisted misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
