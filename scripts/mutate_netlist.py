#!/usr/bin/env python3
"""Writes a copy of a gate netlist with one fault: the inverter or buffer that drives NET swapped for the other,
or, for INSTANCE/PIN, an inverter put in front of that input pin."""

import argparse
import re
import sys

SWAP = {"INV": "BUFx2", "BUF": "INVx1"}
INVERTER = "INVx1_ASAP7_75t_L"


def swap_driver(text, net):
    # Synthesis writes the output pin first and the router after the input,
    # so the pin may stand anywhere in the instance.
    driver = re.compile(
        r"(?m)^[ \t]*(INV|BUF)\w*?(_ASAP7_75t_\w+)(\s+\S+\s*\([^;]*?\.Y\(\s*" + re.escape(net) + r"\s*\))")
    match = driver.search(text)
    if not match:
        return None, f"no inverter or buffer drives {net}"
    replacement = SWAP[match.group(1)] + match.group(2) + match.group(3)
    original = text[match.start(1):match.end(2)]
    note = f"{original} -> {replacement.split()[0]} on {net}"
    return text[:match.start(1)] + replacement + text[match.end():], note


def invert_pin(text, instance, pin):
    # A register keeps its RTL name, with the cell tag of synthesis after a $.
    header = re.compile(
        r"(?m)^([ \t]*)\w+\s+\\?" + re.escape(instance) + r"(?:\$\S*)?\s+\(")
    matches = list(header.finditer(text))
    if len(matches) != 1:
        return None, f"{len(matches)} instances named {instance}"
    start = matches[0].start()
    end = text.index(";", start)
    connection = re.compile(r"\.(" + re.escape(pin) + r")\(([^()]*)\)")
    found = connection.search(text, matches[0].end(), end)
    if not found or not found.group(2).strip():
        return None, f"{instance} has no connected pin {pin}"
    if "mutant_net" in text:
        return None, "the netlist already holds a net named mutant_net"
    indent = matches[0].group(1)
    inverter = (f"{indent}wire mutant_net;\n"
                f"{indent}{INVERTER} mutant_inverter (.A({found.group(2)}), .Y(mutant_net));\n")
    mutant = (text[:start] + inverter + text[start:found.start(2)] + "mutant_net" + text[found.end(2):])
    return mutant, f"{INVERTER} in front of {instance}/{pin} on {found.group(2).strip()}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("point", help="NET, or INSTANCE/PIN")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist, encoding="utf-8") as source:
        text = source.read()
    if "/" in args.point:
        instance, pin = args.point.rsplit("/", 1)
        mutant, note = invert_pin(text, instance, pin)
    else:
        mutant, note = swap_driver(text, args.point)
    if mutant is None:
        print(f"mutate_netlist: {note} in {args.netlist}", file=sys.stderr)
        return 2
    print(f"mutate_netlist: {note}")
    with open(args.output, "w", encoding="utf-8") as output:
        output.write(mutant)
    return 0


if __name__ == "__main__":
    sys.exit(main())
