#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist: chain trace, testbench generator and runner."""

import argparse
import fnmatch
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checks_netlist as netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
PORT_BIT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")


# PIN DIRECTIONS
class Directions:
    def __init__(self, model_files, blocks):
        self.kit = {}
        for path in netlist.kit_model_files():
            for cell, ports in netlist.model_ports(path).items():
                self.kit[cell] = dict(ports)
        self.models = {}
        for path in model_files:
            self.models.update(netlist.file_directions(path))
        self.blocks = blocks

    def of(self, cell):
        if cell in self.blocks:
            return self.blocks[cell].ports
        if cell in self.models:
            return self.models[cell]
        match = netlist.FLAVOR.match(cell)
        if match:
            if netlist.PHYSICAL.match(match.group(1)):
                return {}
            model = f"{match.group(1)}_ASAP7_75t_R"
            if model in self.kit:
                return self.kit[model]
        raise netlist.NetlistError(f"no pin directions for cell {cell}")


# CHAIN TRACE
class Trace:
    """Chains of one module, traced back from each scan output through repeaters and scan flops."""

    def __init__(self, module, directions, block_traces, kept_off):
        self.module = module
        self.faults = []
        self.chains = {}
        self.flops = []
        self.plain = []
        self.drivers = {}
        self.instances = {}
        for cell, name, pins in module.instances:
            self.instances[name] = (cell, pins)
            base = netlist.FLAVOR.match(cell)
            base = base.group(1) if base else cell
            if SCAN_FLOP.match(base):
                self.flops.append(name)
            elif PLAIN_FLOP.match(base):
                self.plain.append(name)
            pin_directions = directions.of(cell)
            for pin, bits in pins.items():
                if pin not in pin_directions:
                    raise netlist.NetlistError(f"{module.name}: {name} ({cell}) has no pin {pin}")
                if pin_directions[pin] != "output":
                    continue
                for position, bit in enumerate(bits):
                    self.drivers[bit] = (name, pin, position)
        for target, source in module.assigns:
            self.drivers[target] = ("assign", source, 0)
        self.block_traces = block_traces
        self.kept_off = kept_off
        self.run()

    def port_bits(self, kind):
        if kind not in self.module.ports:
            return []
        return self.module.bits(kind)

    def run(self):
        outputs = self.port_bits("scan_out")
        inputs = self.port_bits("scan_in")
        if not outputs or not inputs:
            self.faults.append(f"{self.module.name}: no scan_in or scan_out port")
            return
        on_chain = {}
        for bit in sorted(outputs, key=lambda text: int(PORT_BIT.match(text).group(2))):
            index = int(PORT_BIT.match(bit).group(2))
            chain = self.trace(bit, index)
            self.chains[index] = chain
            for element in chain["elements"]:
                if element[0] == "flop":
                    if element[1] in on_chain:
                        self.faults.append(f"{element[1]} is on chains {on_chain[element[1]]} and {index}")
                    on_chain[element[1]] = index
        missing = [flop for flop in self.flops if flop not in on_chain
                   and not any(fnmatch.fnmatchcase(flop.lstrip("\\").strip(), pattern) for pattern in self.kept_off)]
        if missing:
            self.faults.append(f"{self.module.name}: {len(missing)} scan flops on no chain, first "
                               + ", ".join(missing[:4]))
        stray = [flop for flop in self.plain
                 if not any(fnmatch.fnmatchcase(flop.lstrip("\\").strip(), pattern) for pattern in self.kept_off)]
        if stray:
            self.faults.append(f"{self.module.name}: {len(stray)} flops without scan, first " + ", ".join(stray[:4]))

    def trace(self, output_bit, index):
        elements = []
        inverters = 0
        faults = []
        length = 0
        invert = 0
        seen = set()
        net = output_bit
        start = None
        link_inverters = 0
        while True:
            if net in seen:
                faults.append(f"loop at {net}")
                break
            seen.add(net)
            if net.startswith("1'b"):
                faults.append(f"tied to {net}")
                break
            if net in self.drivers:
                name, pin, position = self.drivers[net]
                if name == "assign":
                    if pin is None:
                        faults.append(f"{net} is driven by an expression")
                        break
                    net = pin
                    continue
                cell, pins = self.instances[name]
                base = netlist.FLAVOR.match(cell)
                base = base.group(1) if base else cell
                if netlist.REPEATER.match(base):
                    inputs = [pin_name for pin_name in pins if pin_name != pin]
                    if len(inputs) != 1:
                        faults.append(f"repeater {name} has {len(inputs)} inputs")
                        break
                    if base.startswith(("INV", "CKINV")):
                        inverters += 1
                        link_inverters += 1
                    net = pins[inputs[0]][0]
                    continue
                if SCAN_FLOP.match(base) and pin == "QN":
                    if link_inverters % 2:
                        faults.append(f"odd number of inverters after {name}")
                    link_inverters = 0
                    elements.append(("flop", name))
                    length += 1
                    invert ^= 1
                    if "SI" not in pins:
                        faults.append(f"{name} has no SI connection")
                        break
                    net = pins["SI"][0]
                    continue
                if cell in self.block_traces:
                    if pin != "scan_out":
                        faults.append(f"reaches {pin} of block {name}")
                        break
                    block = self.block_traces[cell]
                    msb, lsb = block.module.widths.get("scan_out", (0, 0))
                    chain_index = msb - position if msb >= lsb else msb + position
                    inner = block.chains.get(chain_index)
                    if inner is None or inner["faults"]:
                        faults.append(f"block {name} chain {chain_index} is broken")
                        break
                    if link_inverters % 2:
                        faults.append(f"odd number of inverters after {name}")
                    link_inverters = 0
                    elements.append(("block", name, chain_index, inner["length"]))
                    length += inner["length"]
                    invert ^= inner["length"] % 2
                    in_bits = pins.get("scan_in")
                    in_msb, in_lsb = block.module.widths.get("scan_in", (0, 0))
                    if not in_bits:
                        faults.append(f"block {name} has no scan_in connection")
                        break
                    net = in_bits[in_msb - chain_index if in_msb >= in_lsb else chain_index - in_msb]
                    continue
                faults.append(f"reaches pin {pin} of {name} ({cell})")
                break
            port = PORT_BIT.match(net)
            if port and port.group(1) == "scan_in" and net in self.module.bits("scan_in"):
                start = int(port.group(2))
                if link_inverters % 2:
                    faults.append("odd number of inverters after scan_in")
                break
            if net in self.module.ports:
                faults.append(f"reaches input port {net}")
            else:
                faults.append(f"net {net} has no driver")
            break
        if start is not None and start != index:
            faults.append(f"starts at scan_in[{start}]")
        if start is None and not faults:
            faults.append("no scan input found")
        if length == 0 and not faults:
            faults.append("holds no flop")
        for fault in faults:
            self.faults.append(f"{self.module.name} chain scan_in[{index}] to scan_out[{index}]: {fault}")
        return {"index": index, "length": length, "invert": invert, "inverters": inverters,
                "elements": elements, "faults": faults, "start": start}


def top_module(modules, name):
    if name:
        if name not in modules:
            raise netlist.NetlistError(f"no module {name}")
        return modules[name]
    if len(modules) != 1:
        raise netlist.NetlistError("several modules: name the top")
    return next(iter(modules.values()))


# TESTBENCH
def random_expression(width):
    words = (width + 31) // 32
    calls = ", ".join(["$urandom"] * words)
    return f"{width}'({{{calls}}})" if words > 1 else f"{width}'($urandom)"


def write_testbench(path, module, chains, cycles):
    lines = ["// Generated by scripts/scan_shift.py.", "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    count = len(chains)
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  localparam real PERIOD = 0.833;")
    lines.append("")
    lines.append("  // CHAINS")
    lines.append("  int length [CHAINS];")
    lines.append("  bit invert [CHAINS];")
    lines.append("  initial begin")
    for position, chain in enumerate(chains):
        lines.append(f"    length[{position}] = {chain['length']};")
        lines.append(f"    invert[{position}] = 1'b{chain['length'] % 2};")
    lines.append("  end")
    lines.append("")
    lines.append("  // DUT")
    connections = []
    driven = []
    for port in module.order:
        kind = module.ports[port]
        width = module.widths.get(port)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        if kind == "input":
            lines.append(f"  logic {declared}{port};")
            if port not in ("clk", "scan_en", "scan_in"):
                driven.append((port, abs(width[0] - width[1]) + 1 if width else 1))
        else:
            lines.append(f"  wire {declared}{port};")
        connections.append(f"    .{port} ({port})")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines += ["",
              "  // CLOCK",
              "  initial begin",
              "    clk = 1'b0;",
              "    forever #(PERIOD / 2.0) clk = ~clk;",
              "  end",
              "",
              "  // SHIFT",
              "  // The inputs change on the falling edge, and scan_out is read there too,",
              "  // after the rising edges that have passed.",
              f"  logic [{module.widths['scan_in'][0]}:{module.widths['scan_in'][1]}] sent [CYCLES];",
              "  int edges;",
              "  int compared [CHAINS];",
              "  int errors [CHAINS];",
              "",
              "  task automatic drive_inputs();"]
    for port, width in driven:
        lines.append(f"    {port} = {random_expression(width)};")
    scan_width = abs(module.widths["scan_in"][0] - module.widths["scan_in"][1]) + 1
    lines += [f"    scan_in = {random_expression(scan_width)};",
              "  endtask",
              "",
              "  task automatic compare_outputs();",
              "    for (int chain = 0; chain < CHAINS; chain++) begin",
              "      if (edges >= length[chain]) begin",
              "        logic expected;",
              "        expected = sent[edges - length[chain]][chain] ^ invert[chain];",
              "        compared[chain]++;",
              "        if (scan_out[chain] !== expected) begin",
              "          if (errors[chain] == 0)",
              "            $display(\"chain %0d: scan_out after edge %0d is %b, expected %b\", chain, edges - 1,",
              "                     scan_out[chain], expected);",
              "          errors[chain]++;",
              "        end",
              "      end",
              "    end",
              "  endtask",
              "",
              "  initial begin",
              "    int failed;",
              "    int longest;",
              "    edges = 0;",
              "    longest = 0;",
              "    for (int chain = 0; chain < CHAINS; chain++) begin",
              "      compared[chain] = 0;",
              "      errors[chain] = 0;",
              "      if (length[chain] > longest)",
              "        longest = length[chain];",
              "    end",
              "    scan_en = 1'b1;",
              "    drive_inputs();",
              "    while (edges < CYCLES) begin",
              "      sent[edges] = scan_in;",
              "      @(posedge clk);",
              "      edges++;",
              "      @(negedge clk);",
              "      compare_outputs();",
              "      drive_inputs();",
              "    end",
              "    failed = 0;",
              "    for (int chain = 0; chain < CHAINS; chain++) begin",
              "      $display(\"chain %0d: length %0d, %0s, %0d bits compared, %0d wrong\", chain, length[chain],",
              "               invert[chain] ? \"inverted\" : \"true\", compared[chain], errors[chain]);",
              "      if (errors[chain] != 0 || compared[chain] == 0)",
              "        failed++;",
              "    end",
              "    if (failed != 0) begin",
              "      $display(\"SCAN SHIFT FAIL: %0d of %0d chains\", failed, CHAINS);",
              "      $error(\"scan shift failed\");",
              "    end else begin",
              "      $display(\"SCAN SHIFT PASS: %0d chains, longest %0d, %0d cycles\", CHAINS, longest, CYCLES);",
              "    end",
              "    $finish;",
              "  end",
              "",
              "endmodule",
              ""]
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))


# COMMANDS
def generate(args):
    os.makedirs(args.out, exist_ok=True)
    blocks = {}
    block_files = []
    for entry in args.block:
        cell, _, path = entry.partition("=")
        modules = netlist.read_netlist(path)
        if cell not in modules:
            raise netlist.NetlistError(f"{path} has no module {cell}")
        blocks[cell] = modules[cell]
        block_files.append(path)
    modules = netlist.read_netlist(args.netlist)
    module = top_module(modules, args.top)

    directions = Directions(args.model, blocks)
    block_traces = {}
    for cell, block in blocks.items():
        block_traces[cell] = Trace(block, directions, {}, args.kept_off)
    trace = Trace(module, directions, block_traces, args.kept_off)

    report = []
    faults = []
    for cell, block_trace in block_traces.items():
        faults += block_trace.faults
        lengths = [block_trace.chains[index]["length"] for index in sorted(block_trace.chains)]
        report.append(f"block {cell}: {len(block_trace.flops)} scan flops, chains " + " ".join(map(str, lengths)))
    faults += trace.faults
    found = len(trace.chains)
    if found != args.chains:
        faults.append(f"{module.name}: {found} scan outputs, expected {args.chains} chains")
    chains = [trace.chains[index] for index in sorted(trace.chains)]
    if [chain["index"] for chain in chains] != list(range(found)):
        faults.append(f"{module.name}: scan ports are not numbered 0 to {found - 1}")
    report.append(f"{module.name}: {len(trace.flops)} scan flops, {len(trace.plain)} kept off")
    for chain in chains:
        own = sum(1 for element in chain["elements"] if element[0] == "flop")
        through = [element for element in chain["elements"] if element[0] == "block"]
        text = f"chain {chain['index']}: {chain['length']} flops"
        if through:
            text += f" ({own} own, " + ", ".join(f"{element[1].strip()} chain {element[2]}" for element in through) + ")"
        text += f", {chain['inverters']} inverters on the path"
        if chain["faults"]:
            text += ", BROKEN"
        report.append(text)

    with open(os.path.join(args.out, "chains.txt"), "w", encoding="utf-8") as handle:
        handle.write("\n".join(report + [f"FAULT {fault}" for fault in faults]) + "\n")
    print("\n".join(report))
    if faults:
        for fault in faults:
            print(f"FAULT {fault}")
        print(f"SCAN SHIFT FAIL {args.netlist}: {len(faults)} faults in the chain trace")
        if not args.keep_going:
            return 1

    longest = max(chain["length"] for chain in chains)
    cycles = longest + args.margin
    testbench = os.path.join(args.out, "scan_shift_tb.sv")
    write_testbench(testbench, module, chains, cycles)
    cells = netlist.cells_of(modules)
    for block in blocks.values():
        for cell, _, _ in block.instances:
            cells.add(cell)
    cells -= set(blocks)
    model_names = set(file_directions_all(args.model))
    library = netlist.write_cell_library(os.path.join(args.out, "cells.v"), cells, ROOT, skip=model_names)
    files = library + list(args.model) + block_files + [args.netlist, testbench]
    netlist.write_file_list(os.path.join(args.out, "files.f"), files)
    with open(os.path.join(args.out, "plan.json"), "w", encoding="utf-8") as handle:
        json.dump({"netlist": args.netlist, "chains": len(chains), "longest": longest, "cycles": cycles,
                   "lengths": [chain["length"] for chain in chains], "trace_faults": len(faults)}, handle)
    print(f"testbench {testbench}: {len(chains)} chains, longest {longest}, {cycles} cycles")
    return 1 if faults else 0


def file_directions_all(paths):
    names = {}
    for path in paths:
        names.update(netlist.file_directions(path))
    return names


def run(args):
    plan_path = os.path.join(args.out, "plan.json")
    if not os.path.exists(plan_path):
        print(f"SCAN SHIFT FAIL: no testbench in {args.out}")
        return 1
    with open(plan_path, encoding="utf-8") as handle:
        plan = json.load(handle)
    log_path = os.path.join(args.out, "sim.log")
    code, seconds, text = netlist.run_simulator(args.sim, os.path.join(args.out, "files.f"), "scan_shift_tb",
                                                log_path, args.timeout, args.sim_arg)
    chain_lines = re.findall(r"^chain (\d+): length (\d+), (\w+), (\d+) bits compared, (\d+) wrong$", text, re.M)
    verdict = re.search(r"^SCAN SHIFT (PASS|FAIL)", text, re.M)
    problems = []
    if code is None:
        problems.append(f"time-out after {args.timeout} s")
    elif code != 0:
        problems.append(f"simulator exit {code}")
    if not verdict:
        problems.append("no verdict in the log")
    elif verdict.group(1) != "PASS":
        problems.append("testbench reports a failure")
    if plan.get("trace_faults"):
        problems.append(f"{plan['trace_faults']} faults in the chain trace")
    if len(chain_lines) != plan["chains"]:
        problems.append(f"{len(chain_lines)} chain results, expected {plan['chains']}")
    for index, length, _, compared, wrong in chain_lines:
        if int(length) != plan["lengths"][int(index)]:
            problems.append(f"chain {index}: length {length} differs from the trace")
        if int(compared) == 0 or int(wrong) != 0:
            problems.append(f"chain {index}: {wrong} of {compared} bits wrong")
    lengths = sorted(int(length) for _, length, _, _, _ in chain_lines)
    summary = (f"{plan['chains']} chains, lengths {lengths[0] if lengths else 0} to "
               f"{lengths[-1] if lengths else 0}, {plan['cycles']} cycles, {seconds:.1f} s")
    with open(os.path.join(args.out, "result.txt"), "w", encoding="utf-8") as handle:
        if problems:
            handle.write("\n".join(problems) + "\n")
        handle.write(f"SCAN SHIFT {'FAIL' if problems else 'PASS'} {plan['netlist']}: {summary}\n")
    for problem in problems[:20]:
        print(problem)
    print(f"SCAN SHIFT {'FAIL' if problems else 'PASS'} {plan['netlist']}: {summary}")
    return 1 if problems else 0


def mutate(args):
    with open(args.netlist, encoding="utf-8") as handle:
        text = handle.read()
    edits = {}
    if args.swap_si:
        first, second = args.swap_si
        first_si = netlist.pin_text(text, first, "SI")
        second_si = netlist.pin_text(text, second, "SI")
        edits[first] = {"SI": second_si}
        edits[second] = {"SI": first_si}
    if args.tie_se:
        edits.setdefault(args.tie_se, {})["SE"] = "1'b0"
    added = []
    if args.invert_si:
        source = netlist.pin_text(text, args.invert_si, "SI")
        edits.setdefault(args.invert_si, {})["SI"] = "scan_mutant_inverted"
        added = ["  wire scan_mutant_inverted;",
                 f"  INVx1_ASAP7_75t_L scan_mutant_inverter (.A({source}), .Y(scan_mutant_inverted));"]
    if not edits:
        print("nothing to change")
        return 2
    for instance, pins in edits.items():
        text = netlist.set_pins(text, instance, pins)
    if added:
        modules = netlist.read_netlist(args.netlist)
        text = netlist.add_before_endmodule(text, top_module(modules, args.top).name, added)
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(text)
    for instance, pins in edits.items():
        print(f"{args.output}: {instance} " + ", ".join(f"{pin} now {value}" for pin, value in pins.items()))
    return 0


def pick(args):
    """Names flops for a mutant: two of different chains, or one of a chain, from a trace."""
    modules = netlist.read_netlist(args.netlist)
    module = top_module(modules, args.top)
    trace = Trace(module, Directions(args.model, {}), {}, args.kept_off)
    if trace.faults:
        print("\n".join(trace.faults))
        return 1
    chosen = []
    for index in args.chain:
        elements = [element for element in trace.chains[index]["elements"] if element[0] == "flop"]
        chosen.append(elements[len(elements) // 2][1])
    print(" ".join(name if not name.startswith("\\") else name.strip() for name in chosen))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("generate", help="trace the chains and write the testbench")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top")
    command.add_argument("--chains", type=int, required=True, help="scan_in and scan_out bits expected")
    command.add_argument("--block", action="append", default=[], help="CELL=NETLIST of a hardened block")
    command.add_argument("--model", action="append", default=[], help="behavioural model, such as an SRAM")
    command.add_argument("--kept-off", action="append", default=[], help="flops allowed off the chains")
    command.add_argument("--margin", type=int, default=64)
    command.add_argument("--keep-going", action="store_true",
                         help="write the testbench despite trace faults; the run then fails on them too")
    command.add_argument("--out", required=True)

    command = commands.add_parser("run", help="simulate a generated testbench and judge it")
    command.add_argument("--out", required=True)
    command.add_argument("--sim", required=True, help="simulator command")
    command.add_argument("--sim-arg", action="append", default=[])
    command.add_argument("--timeout", type=float, default=3600)

    command = commands.add_parser("mutate", help="write a copy of a netlist with a scan fault")
    command.add_argument("--netlist", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--swap-si", nargs=2, metavar="FLOP")
    command.add_argument("--tie-se", metavar="FLOP")
    command.add_argument("--invert-si", metavar="FLOP", help="put an inverter ahead of the flop's SI")
    command.add_argument("--top")

    command = commands.add_parser("pick", help="name the middle flop of chains")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top")
    command.add_argument("--model", action="append", default=[])
    command.add_argument("--kept-off", action="append", default=[])
    command.add_argument("--chain", type=int, action="append", required=True)

    args = parser.parse_args()
    try:
        return {"generate": generate, "run": run, "mutate": mutate, "pick": pick}[args.command](args)
    except (OSError, netlist.NetlistError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
