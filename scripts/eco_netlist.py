"""Flat gate netlists, the kit's cell functions and their simulation on random words."""

import gzip
import hashlib
import random
import re
import subprocess


class NetlistError(Exception):
    pass


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}        # pin -> function text
        self.state = None        # (variable, complement) of an ff group
        self.next_state = None
        self.clock = None
        self.gate_pins = {}      # clock gate: enable, test, clock -> pin
        self.bus_directions = {}

    @property
    def sequential(self):
        return self.state is not None

    @property
    def clock_gate(self):
        return bool(self.gate_pins)


def _liberty_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", encoding="utf-8", errors="replace") as handle:
        return handle.read()


GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
KEPT = re.compile(r'[{}]|\b(direction|function|next_state|clocked_on|clock_gate_\w+_pin)\s*:')


def read_liberty(paths, cells=None):
    """Cells with pin directions and functions, ff groups and clock gate pins."""
    cells = {} if cells is None else cells
    for path in paths:
        text = _liberty_text(path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        text = "\n".join(line for line in text.split("\n") if KEPT.search(line))
        stack = []
        cell = None
        pin = None
        for match in GROUP.finditer(text):
            group, argument, close, key, value = match.groups()
            if group:
                argument = argument.strip().strip('"')
                stack.append((group, argument))
                if group == "cell" and len(stack) == 2:
                    cell = cells.setdefault(argument, Cell(argument))
                elif cell is not None and group in ("pin", "bus") and len(stack) == 3:
                    pin = {"name": argument, "kind": group}
                elif cell is not None and group == "ff" and len(stack) == 3:
                    cell.state = tuple(word.strip() for word in argument.split(","))
                continue
            if close:
                if not stack:
                    continue
                group, argument = stack.pop()
                if group in ("pin", "bus") and pin is not None and len(stack) == 2:
                    _close_pin(cell, pin)
                    pin = None
                elif group == "cell" and len(stack) == 1:
                    cell = None
                continue
            value = value.strip().strip('"')
            if cell is None or not stack:
                continue
            group = stack[-1][0]
            if group in ("pin", "bus") and pin is not None and len(stack) == 3:
                pin[key] = value
            elif group == "ff" and len(stack) == 3:
                if key == "next_state":
                    cell.next_state = value
                elif key == "clocked_on":
                    cell.clock = value
    return cells


def _close_pin(cell, pin):
    direction = pin.get("direction", "")
    name = pin["name"]
    if pin["kind"] == "bus":
        cell.bus_directions[name] = direction
        return
    if pin.get("clock_gate_enable_pin") == "true":
        cell.gate_pins["enable"] = name
    if pin.get("clock_gate_test_pin") == "true":
        cell.gate_pins["test"] = name
    if pin.get("clock_gate_clock_pin") == "true":
        cell.gate_pins["clock"] = name
    if direction == "input":
        cell.inputs.append(name)
    elif direction == "output":
        cell.outputs[name] = pin.get("function")
    elif direction == "internal":
        pass
    cell.bus_directions.setdefault(name, direction)


def pin_direction(cell, pin):
    """Direction of a pin or of one bit of a bus pin."""
    base = pin.split("[")[0]
    if pin in cell.bus_directions:
        return cell.bus_directions[pin]
    return cell.bus_directions.get(base, "")


# FUNCTIONS
# A Liberty function becomes a Python expression over words of W bits.

TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def _tokens(text):
    tokens = []
    for name, constant, other in TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant))
        elif other.strip():
            tokens.append(("op", other))
    return tokens


def function_expression(text, variable):
    """Python expression for a Liberty function; variable(name) gives each operand's text."""
    tokens = _tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            result = f"(M ^ {primary()})"
        elif kind == "op" and value == "(":
            result = expression()
            if take() != ("op", ")"):
                raise NetlistError(f"unbalanced function {text!r}")
        elif kind == "const":
            result = "M" if value == "1" else "0"
        elif kind == "name":
            result = variable(value)
        else:
            raise NetlistError(f"unread function {text!r}")
        while peek() == ("op", "'"):
            take()
            result = f"(M ^ {result})"
        return result

    def product():
        terms = [primary()]
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
                terms.append(primary())
            elif kind in ("name", "const") or (kind == "op" and value in "!("):
                terms.append(primary())
            else:
                break
        return "(" + " & ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [product()]
        while peek() == ("op", "^"):
            take()
            terms.append(product())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def expression():
        terms = [exclusive()]
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    result = expression()
    if position != len(tokens):
        raise NetlistError(f"trailing text in function {text!r}")
    return result


def operands(text):
    return sorted({value for kind, value in _tokens(text) if kind == "name"})


_compiled = {}


def compiled(text, names):
    """A function of (values, mask) for a Liberty function, names fixing the order of values."""
    key = (text, tuple(names))
    if key not in _compiled:
        index = {name: position for position, name in enumerate(names)}
        body = function_expression(text, lambda name: f"v[{index[name]}]")
        _compiled[key] = eval(f"lambda v, M: {body}")
    return _compiled[key]


# VERILOG

LEXER = re.compile(r"(\\\S+)|(/\*.*?\*/|//[^\n]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(\S)",
                   re.S)


def _lex(text):
    for escaped, comment, constant, name, number, other in LEXER.findall(text):
        if comment:
            continue
        if escaped:
            yield ("id", escaped[1:])
        elif constant:
            yield ("const", constant)
        elif name:
            yield ("id", name)
        elif number:
            yield ("num", number)
        else:
            yield ("op", other)


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}           # pin -> net


class Netlist:
    def __init__(self, path):
        self.path = path
        self.name = ""
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.buses = {}
        self.aliases = {}        # net -> net it equals (assign)
        self._read(path)

    def _read(self, path):
        with open(path, encoding="utf-8") as handle:
            tokens = list(_lex(handle.read()))
        position = 0
        count = len(tokens)

        def expect(value):
            nonlocal position
            if tokens[position][1] != value:
                raise NetlistError(f"{path}: expected {value!r}, found {tokens[position][1]!r}")
            position += 1

        def signal():
            """Bits of one expression, most significant first."""
            nonlocal position
            kind, value = tokens[position]
            if kind == "op" and value == "{":
                position += 1
                bits = []
                while tokens[position][1] != "}":
                    bits.extend(signal())
                    if tokens[position][1] == ",":
                        position += 1
                position += 1
                return bits
            if kind == "const":
                position += 1
                width, digits = value.split("'")
                base = digits[0].lower()
                number = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[base])
                return ["1'b1" if number >> bit & 1 else "1'b0" for bit in reversed(range(int(width)))]
            position += 1
            if position < count and tokens[position][1] == "[":
                high = int(tokens[position + 1][1])
                if tokens[position + 2][1] == ":":
                    low = int(tokens[position + 3][1])
                    position += 5
                    step = -1 if high >= low else 1
                    return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
                position += 3
                return [f"{value}[{high}]"]
            if value in self.buses:
                high, low = self.buses[value]
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            return [value]

        while position < count:
            kind, value = tokens[position]
            if value == "module":
                self.name = tokens[position + 1][1]
                while tokens[position][1] != ";":
                    position += 1
                position += 1
            elif value == "endmodule":
                position += 1
                break
            elif value in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position][1] == "[":
                    width = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
                    position += 5
                names = []
                while tokens[position][1] != ";":
                    if tokens[position][0] == "id":
                        names.append(tokens[position][1])
                    position += 1
                position += 1
                for name in names:
                    if width:
                        self.buses[name] = width
                        high, low = width
                        step = -1 if high >= low else 1
                        bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    else:
                        bits = [name]
                    if value == "input":
                        self.inputs.extend(bits)
                    elif value == "output":
                        self.outputs.extend(bits)
                    elif value == "inout":
                        raise NetlistError(f"{path}: inout port {name}")
            elif value == "assign":
                position += 1
                left = signal()
                expect("=")
                right = signal()
                expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif kind == "id":
                cell = value
                name = tokens[position + 1][1]
                position += 2
                expect("(")
                instance = Instance(name, cell)
                while tokens[position][1] != ")":
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = tokens[position][1]
                    position += 1
                    expect("(")
                    bits = [] if tokens[position][1] == ")" else signal()
                    expect(")")
                    if len(bits) == 1:
                        instance.pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            instance.pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                position += 1
                expect(";")
                if name in self.instances:
                    raise NetlistError(f"{path}: instance {name} twice")
                self.instances[name] = instance
            else:
                raise NetlistError(f"{path}: unread text at {value!r}")


def register_key(name):
    """Register name without the cell tag that synthesis appends ($_DFF_P_ and the like)."""
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9_]*$", "", name)


# SIMULATION

class Model:
    """A netlist bound to its cells: drivers, sinks, registers, clock gates and black boxes."""

    def __init__(self, netlist, cells, blackboxes=()):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}         # net -> (instance, pin) or ("", port)
        self.sinks = {}          # net -> [(instance, pin)]
        self.registers = {}      # register key -> instance
        self.boxes = {}          # instance -> cell, outputs random, inputs compared
        self.skipped = []
        for port in netlist.inputs:
            self._drive(port, ("", port))
        for instance in netlist.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                if not instance.pins:
                    self.skipped.append(instance.name)
                    continue
                raise NetlistError(f"{netlist.path}: no Liberty cell {instance.cell} for {instance.name}")
            # Macros (the tile, SRAMs) have pins without functions: their
            # outputs read as free words and their inputs as ends.
            is_box = instance.cell in blackboxes or (
                not cell.sequential and not cell.clock_gate
                and (not cell.outputs or any(function is None for function in cell.outputs.values())))
            if is_box:
                self.boxes[instance.name] = cell
            if cell.sequential:
                key = register_key(instance.name)
                if key in self.registers:
                    raise NetlistError(f"{netlist.path}: register {key} twice")
                self.registers[key] = instance
            for pin, net in instance.pins.items():
                if net.startswith("1'b"):
                    continue
                direction = pin_direction(cell, pin) if is_box else (
                    "output" if pin in cell.outputs or (cell.clock_gate and pin not in cell.inputs) else "input")
                if direction == "output":
                    self._drive(net, (instance.name, pin))
                elif direction == "input":
                    self.sinks.setdefault(net, []).append((instance.name, pin))
                else:
                    raise NetlistError(f"{netlist.path}: pin {pin} of {instance.cell} has no direction")
        for target, source in netlist.aliases.items():
            self.sinks.setdefault(source, []).append(("", "=" + target))
            self._drive(target, ("=", source))

    def _drive(self, net, source):
        if net in self.driver and self.driver[net] != source:
            raise NetlistError(f"{self.netlist.path}: net {net} has two drivers")
        self.driver[net] = source


def word(seed, name, width):
    digest = hashlib.sha256(f"{seed}:{name}".encode()).digest()
    return random.Random(digest).getrandbits(width)


class Simulation:
    """Values of every net for one set of random words on ports, register states and black-box outputs."""

    def __init__(self, model, width, seed, held):
        self.model = model
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.held = held
        self.values = {"1'b0": 0, "1'b1": self.mask}
        self.states = {}
        self.leaves = {}         # ("port", name) | ("box", "instance/pin") -> word in place of a random one

    def state(self, instance):
        if instance.name not in self.states:
            key = register_key(instance.name)
            self.states[instance.name] = self.leaves.get(("register", key), None)
            if self.states[instance.name] is None:
                self.states[instance.name] = word(self.seed, "register:" + key, self.width)
        return self.states[instance.name]

    def value(self, net):
        values = self.values
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = self.model.driver.get(current)
            if source is None:
                values[current] = 0  # undriven reads 0
                stack.pop()
                continue
            name, pin = source
            if name == "":
                if pin in self.held:
                    values[current] = self.mask if self.held[pin] else 0
                elif ("port", pin) in self.leaves:
                    values[current] = self.leaves[("port", pin)]
                else:
                    values[current] = word(self.seed, "port:" + pin, self.width)
                stack.pop()
                continue
            if name == "=":
                if pin in values:
                    values[current] = values[pin]
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            instance = self.model.netlist.instances[name]
            cell = self.model.cells[instance.cell]
            if name in self.model.boxes or cell.clock_gate:
                values[current] = self.leaves.get(("box", f"{name}/{pin}"), None)
                if values[current] is None:
                    values[current] = word(self.seed, f"box:{name}/{pin}", self.width)
                stack.pop()
                continue
            function = cell.outputs[pin]
            if function is None:
                raise NetlistError(f"{instance.cell}/{pin} has no function")
            needed = operands(function)
            if cell.sequential:
                variable, complement = cell.state
                needed = [each for each in needed if each not in (variable, complement)]
            missing = [instance.pins.get(each) for each in needed
                       if instance.pins.get(each) is not None and instance.pins.get(each) not in values]
            if missing:
                stack.extend(missing)
                continue
            names = operands(function)
            arguments = []
            for each in names:
                if cell.sequential and each == cell.state[0]:
                    arguments.append(self.state(instance))
                elif cell.sequential and each == cell.state[1]:
                    arguments.append(self.mask ^ self.state(instance))
                else:
                    connected = instance.pins.get(each)
                    arguments.append(0 if connected is None else values[connected])
            values[current] = compiled(function, names)(arguments, self.mask)
            stack.pop()
        return values[net]

    def pin_value(self, instance, pin):
        net = instance.pins.get(pin)
        return 0 if net is None else self.value(net)

    def next_state(self, instance):
        """Next value of the ff group's state variable from the D side."""
        cell = self.model.cells[instance.cell]
        names = operands(cell.next_state)
        arguments = [self.pin_value(instance, each) for each in names]
        return compiled(cell.next_state, names)(arguments, self.mask)

    def clock_enable(self, instance, pin="CLK"):
        """(enable word, clock gate) for a register behind a clock gate, or (mask, None) on a free clock."""
        net = instance.pins.get(pin)
        seen = 0
        while net is not None and seen < 64:
            seen += 1
            source = self.model.driver.get(net)
            if source is None or source[0] in ("", "="):
                return self.mask, None
            driver = self.model.netlist.instances[source[0]]
            cell = self.model.cells[driver.cell]
            if cell.clock_gate:
                enable = self.pin_value(driver, cell.gate_pins["enable"])
                if "test" in cell.gate_pins:
                    enable |= self.pin_value(driver, cell.gate_pins["test"])
                return enable, driver
            inputs = [each for each in cell.inputs if driver.pins.get(each)]
            if len(inputs) != 1:
                raise NetlistError(f"clock of {instance.name} passes {driver.name} ({driver.cell})")
            net = driver.pins[inputs[0]]
        return self.mask, None

    def effective_next(self, instance):
        enable, _ = self.clock_enable(instance)
        state = self.state(instance)
        return (self.next_state(instance) & enable) | (state & (self.mask ^ enable))


def cone_leaves(model, net, limit, held=()):
    """Registers, ports (held ones aside) and black-box pins that a net's value depends on, or None past limit."""
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        source = model.driver.get(current)
        if source is None:
            continue
        name, pin = source
        if name == "":
            if pin not in held:
                leaves.add(("port", pin))
        elif name == "=":
            stack.append(pin)
            continue
        else:
            instance = model.netlist.instances[name]
            cell = model.cells[instance.cell]
            if cell.sequential:
                leaves.add(("register", register_key(name)))
            elif name in model.boxes or cell.clock_gate:
                leaves.add(("box", f"{name}/{pin}"))
            else:
                function = cell.outputs[pin]
                stack.extend(instance.pins[each] for each in operands(function) if instance.pins.get(each))
        if len(leaves) > limit:
            return None
    return leaves


def every_value(ordered):
    """Words over these leaves that together take every assignment once: (patterns, width, mask)."""
    width = 1 << len(ordered)
    mask = (1 << width) - 1
    patterns = {}
    for index, leaf in enumerate(ordered):
        half = 1 << index
        pattern = ((1 << half) - 1) << half
        length = 2 * half
        while length < width:
            pattern |= pattern << length
            length *= 2
        patterns[leaf] = pattern & mask
    return patterns, width, mask


def exhaustive(models, nets, held, limit=20):
    """Values of nets (one in each model) over every assignment of their joint leaves, or None past limit."""
    leaves = set()
    for model, net in zip(models, nets):
        found = cone_leaves(model, net, limit, held)
        if found is None:
            return None
        leaves |= found
    if len(leaves) > limit:
        return None
    patterns, width, mask = every_value(sorted(leaves))
    results = []
    for model, net in zip(models, nets):
        simulation = Simulation(model, width, 0, held)
        simulation.leaves = patterns
        results.append(simulation.value(net))
    return results, mask


# PROOF BY A SOLVER
# Where two cones have too many leaves to try every value, they are written
# as one formula over their leaves and an SMT solver is asked for a value
# under which they differ.

class Term:
    """A node of a boolean formula, built by the same operators that the word simulation uses."""

    def __init__(self, book, text):
        self.book = book
        self.text = text

    def _node(self, operator, other):
        if not isinstance(other, Term):
            other = self.book.constant(other)
        return self.book.node(operator, self, other)

    def __and__(self, other):
        return self._node("and", other)

    def __or__(self, other):
        return self._node("or", other)

    def __xor__(self, other):
        return self._node("xor", other)

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


class Formula:
    """Nodes of a formula, shared by text, written as SMT-LIB definitions."""

    def __init__(self):
        self.lines = []
        self.nodes = {}
        self.variables = {}
        self.true = Term(self, "true")
        self.false = Term(self, "false")

    def constant(self, value):
        return self.true if value else self.false

    def variable(self, key):
        if key not in self.variables:
            name = f"leaf{len(self.variables)}"
            self.variables[key] = Term(self, name)
            self.lines.append(f"(declare-const {name} Bool)")
        return self.variables[key]

    def node(self, operator, left, right):
        for one, other in ((left, right), (right, left)):
            if one is self.true:
                return other if operator == "and" else (self.true if operator == "or" else self.negate(other))
            if one is self.false:
                return self.false if operator == "and" else other
        key = (operator, *sorted((left.text, right.text)))
        if key not in self.nodes:
            name = f"n{len(self.nodes)}"
            self.lines.append(f"(define-fun {name} () Bool ({operator} {left.text} {right.text}))")
            self.nodes[key] = Term(self, name)
        return self.nodes[key]

    def negate(self, term):
        key = ("not", term.text)
        if key not in self.nodes:
            name = f"n{len(self.nodes)}"
            self.lines.append(f"(define-fun {name} () Bool (not {term.text}))")
            self.nodes[key] = Term(self, name)
        return self.nodes[key]


class SymbolicSimulation(Simulation):
    """A Simulation whose values are terms of a Formula over the given leaves."""

    def __init__(self, model, formula, leaves, held):
        super().__init__(model, 1, 0, held)
        self.mask = formula.true
        self.values = {"1'b0": formula.false, "1'b1": formula.true}
        self.leaves = {leaf: formula.variable(name) for leaf, name in leaves.items()}
        self.formula = formula

    def value(self, net):
        if net not in self.values and self.model.driver.get(net) is None:
            self.values[net] = self.formula.false
        return super().value(net)

    def state(self, instance):
        key = ("register", register_key(instance.name))
        if key not in self.leaves:
            raise NetlistError(f"register {instance.name} is no leaf of the formula")
        return self.leaves[key]


def solver_agree(models, nets, leaves, held, solver, timeout_s=120, inverted=False):
    """True where no value of the leaves makes the two nets differ, False where one does, None when the
    solver gives no answer. leaves maps each model's leaf keys to a shared variable name."""
    formula = Formula()
    results = []
    for model, net, names in zip(models, nets, leaves):
        simulation = SymbolicSimulation(model, formula, names, held)
        results.append(simulation.value(net))
    left, right = [each if isinstance(each, Term) else formula.constant(each) for each in results]
    if inverted:
        right = formula.negate(right)
    text = "\n".join(formula.lines + [f"(assert (xor {left.text} {right.text}))", "(check-sat)", ""])
    try:
        answer = subprocess.run([solver, "-in", "-smt2", f"-T:{timeout_s}"], input=text, capture_output=True,
                                text=True, timeout=timeout_s + 30).stdout.strip().splitlines()
    except (OSError, subprocess.TimeoutExpired):
        return None
    if answer and answer[0] == "unsat":
        return True
    if answer and answer[0] == "sat":
        return False
    return None
