#!/usr/bin/env python3
"""Holds the flow's last hold at FF at each SRAM input to sign-off's own at the same pins of the same layout."""
import argparse
import json
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import read_settings  # noqa: E402


class Unjudged(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unjudged(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise Unjudged(f"{where}: '{text}' is not a finite number")
    return value


def setting(settings, name):
    if name not in settings:
        raise Unjudged(f"the settings set no {name}")
    return number(settings[name].split(";")[0].strip(), name)


# FLOW REPORT

def read_flow(path):
    """Hold slack in ps by pin, and the sha256 of the DEF that was extracted."""
    slacks = {}
    digest = None
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unjudged(f"cannot read {path}: {error.strerror}") from None
    for index, line in enumerate(lines, 1):
        where = f"{path}:{index}"
        if line.startswith("#"):
            words = line[1:].split()
            if words[:1] == ["def_sha256"]:
                if len(words) != 2 or digest is not None:
                    raise Unjudged(f"{where}: unread DEF line '{line}'")
                digest = words[1]
            continue
        words = line.split()
        if len(words) != 2 or "/" not in words[0]:
            raise Unjudged(f"{where}: unread line '{line}'")
        if words[0] in slacks:
            raise Unjudged(f"{where}: {words[0]} appears twice")
        slacks[words[0]] = number(words[1], where)
    if digest is None:
        raise Unjudged(f"{path} names no DEF (def_sha256)")
    if not slacks:
        raise Unjudged(f"{path} lists no SRAM input")
    return slacks, digest


# SIGN-OFF RUN

def signoff_layout(run):
    """The DEF files that the run's report names, with their sha256."""
    path = os.path.join(run, "report.json")
    try:
        with open(path) as handle:
            inputs = json.load(handle)["inputs"]
    except OSError as error:
        raise Unjudged(f"cannot read {path}: {error.strerror}") from None
    except (ValueError, KeyError, TypeError):
        raise Unjudged(f"{path} is no sign-off report with its inputs") from None
    return {name: digest for name, digest in inputs.items() if name.endswith(".def")}


def read_facts(path, instances):
    """Hold slack in ps at every end of the given instances, from a timing facts file."""
    slacks = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Unjudged(f"cannot read {path}: {error.strerror}") from None
    with handle:
        for index, raw in enumerate(handle, 1):
            fields = raw.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6:
                raise Unjudged(f"{path}:{index}: unread slack line")
            if fields[1] != "min" or fields[2] != "hold":
                continue
            end = fields[5]
            if end.rsplit("/", 1)[0] not in instances:
                continue
            slack = number(fields[4], f"{path}:{index}") * 1000.0
            slacks[end] = min(slack, slacks.get(end, slack))
    return slacks


def signoff_modes(run, corner, reference):
    timing = os.path.join(run, "timing")
    modes = sorted(name for name in (os.listdir(timing) if os.path.isdir(timing) else [])
                   if os.path.isdir(os.path.join(timing, name)))
    if reference not in modes:
        raise Unjudged(f"{timing} has no {reference} mode")
    return {mode: os.path.join(timing, mode, corner, "sta.tsv") for mode in modes}


# JUDGEMENT

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="the flow's per-input report (reports/5_4_sram_hold.txt)")
    parser.add_argument("--signoff", required=True, help="sign-off's run folder of the same layout")
    parser.add_argument("--settings", required=True, help="top settings, for the target and the agreement")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--mode", default="func", help="mode that the flow timed")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        target = setting(settings, "eco_sram_hold_target")
        agreement = setting(settings, "sram_hold_agreement")
        flow, digest = read_flow(args.flow)
        layouts = signoff_layout(args.signoff)
        if digest not in layouts.values():
            named = ", ".join(f"{name} {value[:12]}" for name, value in sorted(layouts.items())) or "no DEF"
            raise Unjudged(f"sign-off's run judged another layout: the flow's DEF is {digest[:12]}, the run read {named}")
        instances = {pin.rsplit("/", 1)[0] for pin in flow}
        signoff = {}
        for mode, path in signoff_modes(args.signoff, args.corner, args.mode).items():
            slacks = read_facts(path, instances)
            absent = sorted(set(flow) - set(slacks))
            extra = sorted(set(slacks) - set(flow))
            if absent:
                raise Unjudged(f"{path} has no hold at {len(absent)} of the flow's inputs, such as {absent[0]}")
            if extra:
                raise Unjudged(f"{path} has hold at {len(extra)} SRAM inputs that the flow's report lacks, "
                               f"such as {extra[0]}")
            signoff[mode] = slacks
    except (Unjudged, OSError) as error:
        print(f"ERROR {error}")
        return 2

    misses = []
    reference = signoff[args.mode]
    gaps = {pin: flow[pin] - reference[pin] for pin in flow}
    for pin in sorted(gaps, key=lambda name: -abs(gaps[name])):
        if abs(gaps[pin]) > agreement:
            misses.append(f"{pin} flow {flow[pin]:+.2f} ps, sign-off {reference[pin]:+.2f} ps, "
                          f"{gaps[pin]:+.2f} ps apart (over {agreement:.1f})")
    for mode, slacks in sorted(signoff.items()):
        for pin in sorted(slacks, key=slacks.get):
            if slacks[pin] < target:
                misses.append(f"{pin} sign-off {mode} {slacks[pin]:+.2f} ps, under {target:+.1f}")

    widest = max(gaps, key=lambda name: abs(gaps[name]))
    print(f"SRAM inputs {len(flow)}, flow against sign-off's {args.mode} mode at {args.corner}")
    print(f"largest gap {gaps[widest]:+.2f} ps at {widest}, mean {sum(abs(gap) for gap in gaps.values()) / len(gaps):.3f} ps")
    for mode, slacks in sorted(signoff.items()):
        worst = min(slacks, key=slacks.get)
        print(f"worst hold at sign-off, {mode}: {slacks[worst]:+.2f} ps at {worst}")
    worst = min(flow, key=flow.get)
    print(f"worst hold in the flow: {flow[worst]:+.2f} ps at {worst}")
    for miss in misses:
        print(f"miss: {miss}")
    if misses:
        print(f"FAIL {len(misses)} misses")
        return 1
    print(f"PASS every input within {agreement:.1f} ps of sign-off and at {target:+.1f} ps or more")
    return 0


if __name__ == "__main__":
    sys.exit(main())
