"""Gate netlist reader, cell models and simulator runner shared by the scan and reset checks."""

import glob
import os
import re
import shlex
import subprocess
import sys
import time

KIT_MODELS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v"
OWN_MODELS = "tb/cells/*.v"
FLAVOR = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
REPEATER = re.compile(r"^(BUFx|HB\dx|CKBUF|INVx|CKINV)")

# A flop's output changes this long after its clock edge, in ns. Zero-delay
# clock buffers and gates would otherwise let a flop behind them take the new
# value of a flop ahead of them.
FLOP_OUTPUT_DELAY = 0.010


class NetlistError(Exception):
    pass


# NETLIST
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
DECLARATION = re.compile(rf"^(input|output|inout|wire|tri|supply0|supply1)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\((.*)\)$", re.S)
ASSIGN = re.compile(r"^assign\s+(.*?)\s*=\s*(.*)$", re.S)
CONSTANT = re.compile(r"^(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> direction
        self.widths = {}       # net or port name -> (msb, lsb), absent for a scalar
        self.order = []        # port names in header order
        self.instances = []    # (cell, name, {pin: [bits, msb first]})
        self.assigns = []      # (target bit, source bit or None for an expression)

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def normal_name(name):
    name = name.strip()
    if name.startswith("\\"):
        plain = name[1:]
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
            return plain
        return name
    return name


def split_top(text, separator=","):
    parts = []
    depth = 0
    current = []
    escaped = False
    for char in text:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        elif char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return [part.strip() for part in parts]


def expression_bits(module, text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{") and text.endswith("}"):
        bits = []
        for part in split_top(text[1:-1]):
            bits.extend(expression_bits(module, part))
        return bits
    constant = CONSTANT.match(text)
    if constant:
        width = int(constant.group(1))
        base = constant.group(2)
        digits = constant.group(3).replace("_", "").lower()
        if base == "b":
            binary = digits
        elif base == "h":
            binary = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
        else:
            binary = format(int(digits), "b")
        binary = binary.rjust(width, "0")[-width:]
        return [f"1'b{bit}" for bit in binary]
    select = re.match(rf"^({IDENTIFIER})\s*\[(\d+)(?::(\d+))?\]$", text)
    if select:
        name = normal_name(select.group(1))
        high = int(select.group(2))
        low = int(select.group(3)) if select.group(3) is not None else None
        if low is None:
            return [f"{name}[{high}]"]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if re.fullmatch(IDENTIFIER, text):
        return module.bits(normal_name(text))
    raise NetlistError(f"{module.name}: expression not handled: {text[:80]}")


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";endmodule;", text)
    # Split on semicolons outside escaped names.
    current = []
    escaped = False
    for char in text:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
        elif char == ";":
            statement = " ".join("".join(current).split())
            if statement:
                yield statement
            current = []
        else:
            current.append(char)
    statement = " ".join("".join(current).split())
    if statement:
        yield statement


def read_netlist(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    modules = {}
    module = None
    pending = []
    for statement in statements(text):
        if statement.startswith("module "):
            header = re.match(rf"^module\s+({IDENTIFIER})\s*(?:\((.*)\))?$", statement, re.S)
            if not header:
                raise NetlistError(f"{path}: module header not handled: {statement[:80]}")
            module = Module(normal_name(header.group(1)))
            module.order = [normal_name(port) for port in split_top(header.group(2) or "") if port]
            modules[module.name] = module
            pending = []
            continue
        if module is None:
            raise NetlistError(f"{path}: statement outside a module: {statement[:80]}")
        if statement == "endmodule":
            for kind, rest in pending:
                parse_body(module, kind, rest)
            module = None
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            for name in split_top(names):
                name = normal_name(name)
                if not name:
                    continue
                if msb is not None:
                    module.widths[name] = (int(msb), int(lsb))
                if kind in ("input", "output", "inout"):
                    module.ports[name] = kind
            continue
        pending.append(("assign" if statement.startswith("assign ") else "instance", statement))
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def parse_body(module, kind, statement):
    if kind == "assign":
        match = ASSIGN.match(statement)
        if not match:
            raise NetlistError(f"{module.name}: assign not handled: {statement[:80]}")
        targets = expression_bits(module, match.group(1))
        try:
            sources = expression_bits(module, match.group(2))
        except NetlistError:
            # An operator expression, as a mutant has: its bits have no single source.
            module.assigns.extend((target, None) for target in targets)
            return
        if len(targets) != len(sources):
            raise NetlistError(f"{module.name}: assign of unequal widths: {statement[:80]}")
        module.assigns.extend(zip(targets, sources))
        return
    match = INSTANCE.match(statement)
    if not match:
        raise NetlistError(f"{module.name}: statement not handled: {statement[:80]}")
    cell = normal_name(match.group(1))
    name = normal_name(match.group(2))
    pins = {}
    for connection in split_top(match.group(3)):
        if not connection:
            continue
        pin = re.match(r"^\.\s*(\w+)\s*\((.*)\)$", connection, re.S)
        if not pin:
            raise NetlistError(f"{module.name}: connection by position not handled in {name}")
        pins[pin.group(1)] = expression_bits(module, pin.group(2))
    module.instances.append((cell, name, pins))


def escaped(name):
    """A name as Verilog source text."""
    if name.startswith("\\"):
        return name if name.endswith(" ") else name + " "
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# CELL MODELS
def kit_model_files():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise NetlistError("FLOW_HOME is not set, so the kit's cell models can't be found")
    files = sorted(glob.glob(os.path.join(home, KIT_MODELS)))
    if not files:
        raise NetlistError(f"no cell models under {os.path.join(home, KIT_MODELS)}")
    return files


def model_ports(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    ports = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", text, re.S | re.M):
        name, header, body = match.groups()
        directions = {}
        for kind, names in re.findall(r"^\s*(input|output)\s+([^;]*);", body, re.M):
            for port in names.split(","):
                directions[port.strip()] = kind
        order = [port.strip() for port in header.split(",") if port.strip()]
        if any(port not in directions for port in order):
            raise NetlistError(f"{path}: ports of {name} not understood")
        ports[name] = [(port, directions[port]) for port in order]
    return ports


ANSI_PORT = re.compile(r"\b(input|output|inout)\b\s*(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]+\]\s*)?"
                       r"(\w+(?:\s*,\s*(?!input\b|output\b|inout\b)\w+)*)")


def file_directions(path):
    """Port directions of every module in a Verilog file, in either header style."""
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", " ", text)
    directions = {}
    for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
        pins = {}
        for kind, names in ANSI_PORT.findall(match.group(2)):
            for name in names.split(","):
                pins[name.strip()] = kind
        directions[match.group(1)] = pins
    return directions


def own_model_names(root):
    names = {}
    for path in sorted(glob.glob(os.path.join(root, OWN_MODELS))):
        with open(path, encoding="utf-8") as handle:
            for name in re.findall(r"^module\s+(\w+)", handle.read(), re.M):
                names[name] = path
    return names


def cells_of(modules):
    used = set()
    for module in modules.values():
        for cell, _, _ in module.instances:
            used.add(cell)
    return used


def write_cell_library(path, cells, root, skip=()):
    """Writes models for the flavoured kit cells in CELLS and returns every file the run needs."""
    kit_files = kit_model_files()
    kit = {}
    for kit_file in kit_files:
        kit.update(model_ports(kit_file))
    own = own_model_names(root)
    lines = ["// Generated by scripts/checks_netlist.py: LVT and SLVT cells of the kit mapped onto its RVT models.",
             "`timescale 1ns/1ps", ""]
    missing = []
    for cell in sorted(cells):
        if cell in own or cell in skip:
            continue
        match = FLAVOR.match(cell)
        if not match:
            missing.append(cell)
            continue
        base = match.group(1)
        if PHYSICAL.match(base):
            lines += [f"module {cell} ();", "endmodule", ""]
            continue
        if match.group(2) == "R":
            if f"{base}_ASAP7_75t_R" not in kit:
                missing.append(cell)
            continue
        model = f"{base}_ASAP7_75t_R"
        if model not in kit:
            missing.append(cell)
            continue
        ports = kit[model]
        flop = re.match(r"^(DFF|SDF)", base) is not None
        lines.append(f"module {cell} ({', '.join(port for port, _ in ports)});")
        for port, kind in ports:
            lines.append(f"  {kind} {port};")
        connections = []
        for port, kind in ports:
            if flop and kind == "output":
                lines.append(f"  wire {port}_model;")
                lines.append(f"  assign #{FLOP_OUTPUT_DELAY} {port} = {port}_model;")
                connections.append(f".{port}({port}_model)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  {model} model ({', '.join(connections)});")
        lines += ["endmodule", ""]
    if missing:
        raise NetlistError("no model for cells: " + " ".join(sorted(missing)))
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))
    return kit_files + sorted(set(own.values())) + [path]


# SIMULATOR
def run_simulator(command, file_list, top, log_path, timeout, extra=()):
    """Runs the simulator; returns (exit code, seconds, log text). A time-out gives code None."""
    words = shlex.split(command) + ["-f", file_list, "--top", top] + list(extra)
    start = time.monotonic()
    with open(log_path, "w", encoding="utf-8") as log:
        log.write("# " + " ".join(shlex.quote(word) for word in words) + "\n")
        log.flush()
        try:
            result = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
        except OSError as error:
            log.write(f"could not start: {error}\n")
            code = -1
    seconds = time.monotonic() - start
    with open(log_path, encoding="utf-8", errors="replace") as log:
        text = log.read()
    return code, seconds, text


def write_file_list(path, files):
    with open(path, "w", encoding="utf-8") as handle:
        for name in files:
            handle.write(os.path.abspath(name) + "\n")


# TEXT EDITS
# Mutants are written as edits of the netlist's text, so that all else stays
# as the router or synthesis wrote it.
def instance_span(text, name):
    token = name.strip()
    if token.startswith("\\"):
        pattern = r"(?m)^[ \t]*[A-Za-z_]\w*[ \t]+" + re.escape(token) + r"\s+\("
    else:
        pattern = r"(?m)^[ \t]*[A-Za-z_]\w*[ \t]+\\?" + re.escape(token) + r"\s*\("
    matches = list(re.finditer(pattern, text))
    if len(matches) != 1:
        raise NetlistError(f"instance {name} found {len(matches)} times")
    start = matches[0].start()
    end = text.index(";", matches[0].end())
    return start, end


def pin_span(text, start, end, pin):
    match = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(").search(text, start, end)
    if not match:
        raise NetlistError(f"no pin {pin} in the statement at offset {start}")
    depth = 1
    position = match.end()
    while depth:
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
        position += 1
    return match.end(), position - 1


def pin_text(text, name, pin):
    start, end = instance_span(text, name)
    first, last = pin_span(text, start, end, pin)
    return text[first:last].strip()


def set_pins(text, name, pins):
    for pin, value in pins.items():
        start, end = instance_span(text, name)
        first, last = pin_span(text, start, end, pin)
        text = text[:first] + value + text[last:]
    return text


def add_before_endmodule(text, module, lines):
    header = re.search(r"(?m)^module\s+" + re.escape(module) + r"\b", text)
    if not header:
        raise NetlistError(f"no module {module}")
    end = re.compile(r"(?m)^\s*endmodule\b").search(text, header.end())
    if not end:
        raise NetlistError(f"module {module} has no endmodule")
    return text[:end.start()] + "\n".join(lines) + "\n" + text[end.start():]


# LATEST STAGE
STAGES = ["3_place", "4_cts", "5_1_grt", "5_2_route", "5_3_eco", "5_4_sram_hold", "6_final"]


def latest_stage(folder, stages=STAGES, suffix=".odb"):
    """The last stage database in flow order that is no older than the one before it.

    A database older than its predecessor was left by an earlier run of the
    flow and no longer matches it, so it and the stages after it are passed over.
    """
    chosen = None
    for stage in stages:
        path = os.path.join(folder, f"{stage}{suffix}")
        if not os.path.exists(path):
            continue
        if chosen is not None and os.path.getmtime(path) < os.path.getmtime(chosen):
            break
        chosen = path
    return chosen


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "latest":
        path = latest_stage(sys.argv[2])
        if path is None:
            print(f"no stitched stage database in {sys.argv[2]}", file=sys.stderr)
            return 1
        print(os.path.splitext(os.path.basename(path))[0])
        return 0
    print("usage: checks_netlist.py latest LEVEL_FOLDER", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main())
