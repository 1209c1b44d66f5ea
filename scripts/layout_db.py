import re
from dataclasses import dataclass, field


@dataclass
class Macro:
    name: str
    cls: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)       # name -> direction
    pin_use: dict = field(default_factory=dict)    # name -> use
    pin_rects: dict = field(default_factory=dict)  # name -> [(layer, x0, y0, x1, y1)]


@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"


@dataclass
class Pin:
    name: str
    net: str = ""
    direction: str = ""
    use: str = "SIGNAL"
    layer: str = ""
    x: float = 0.0
    y: float = 0.0
    placed: bool = False


@dataclass
class Net:
    name: str
    terms: list = field(default_factory=list)      # (instance or "PIN", pin)
    layers: set = field(default_factory=set)


@dataclass
class Design:
    name: str = ""
    dbu: int = 1000
    die: list = field(default_factory=list)         # polygon points in um
    rows: list = field(default_factory=list)        # (x0, y0, x1, y1) in um
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    special_layers: dict = field(default_factory=dict)  # net -> set of layers
    blockages: list = field(default_factory=list)   # (kind, x0, y0, x1, y1)


def read_lef(paths, macros=None):
    macros = {} if macros is None else macros
    for path in paths:
        current = None
        pin = None
        in_port = False
        layer = ""
        in_properties = False
        with open(path) as handle:
            for raw in handle:
                line = raw.split("#")[0].strip()
                if not line:
                    continue
                words = line.replace(";", " ;").split()
                key = words[0]
                if key == "PROPERTYDEFINITIONS":
                    in_properties = True
                elif in_properties:
                    in_properties = not (key == "END" and len(words) > 1 and words[1] == "PROPERTYDEFINITIONS")
                elif key == "MACRO" and current is None:
                    current = Macro(words[1])
                    macros[current.name] = current
                elif current is None:
                    continue
                elif key == "END" and len(words) > 1 and words[1] == current.name:
                    current = None
                    pin = None
                elif pin is None and key == "CLASS":
                    current.cls = " ".join(w for w in words[1:] if w != ";")
                elif pin is None and key == "SIZE":
                    current.width = float(words[1])
                    current.height = float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    current.pins.setdefault(pin, "")
                    current.pin_rects.setdefault(pin, [])
                elif pin is not None and key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                    in_port = False
                elif pin is not None and key == "DIRECTION":
                    current.pins[pin] = words[1]
                elif pin is not None and key == "USE":
                    current.pin_use[pin] = words[1]
                elif pin is not None and key == "PORT":
                    in_port = True
                elif pin is not None and in_port and key == "END":
                    in_port = False
                elif pin is not None and in_port and key == "LAYER":
                    layer = words[1]
                elif pin is not None and in_port and key == "RECT":
                    values = [float(w) for w in words[1:5]]
                    current.pin_rects[pin].append((layer, *values))
                elif key == "OBS":
                    pin = None
    return macros


def read_settings(path):
    """The plain 'set name value' lines of a settings file, values as strings or lists."""
    values = {}
    with open(path) as handle:
        for raw in handle:
            match = re.match(r"^\s*set\s+(\w+)\s+(.*?)\s*$", raw)
            if not match:
                continue
            name, value = match.groups()
            if "$" in value or "[" in value:
                continue
            if value.startswith("{") and value.endswith("}"):
                values[name] = value[1:-1].split()
            else:
                values[name] = value
    return values


def _statements(text):
    for part in text.split(";"):
        part = part.strip()
        if part:
            yield part


def _points(text, dbu):
    numbers = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    return [(int(x) / dbu, int(y) / dbu) for x, y in numbers]


def read_def(path):
    design = Design()
    with open(path) as handle:
        text = handle.read()

    match = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if match:
        design.name = match.group(1)
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if match:
        design.dbu = int(match.group(1))
    dbu = design.dbu

    match = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if match:
        points = _points(match.group(1), dbu)
        if len(points) == 2:
            (x0, y0), (x1, y1) = points
            points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        design.die = points

    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, nx, ny, sx, sy = match.groups()
        x0 = int(x) / dbu
        y0 = int(y) / dbu
        width = int(nx) * int(sx) / dbu
        design.rows.append((x0, y0, x0 + width, y0))

    def section(name):
        found = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (name, name), text, re.M | re.S)
        return found.group(1) if found else ""

    for statement in _statements(section("COMPONENTS")):
        words = statement.lstrip("-").split()
        if len(words) < 2:
            continue
        component = Component(words[0], words[1])
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if placed:
            component.status = placed.group(1)
            component.x = int(placed.group(2)) / dbu
            component.y = int(placed.group(3)) / dbu
            component.orient = placed.group(4)
        design.components[component.name] = component

    for statement in _statements(section("PINS")):
        words = statement.lstrip("-").split()
        if not words:
            continue
        pin = Pin(words[0])
        for key, attribute in (("NET", "net"), ("DIRECTION", "direction"), ("USE", "use"), ("LAYER", "layer")):
            found = re.search(r"\+\s*%s\s+(\S+)" % key, statement)
            if found:
                setattr(pin, attribute, found.group(1))
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if placed:
            pin.placed = True
            pin.x = int(placed.group(2)) / dbu
            pin.y = int(placed.group(3)) / dbu
        design.pins[pin.name] = pin

    for statement in _statements(section("NETS")):
        head = statement.lstrip("-").split(None, 1)
        if not head:
            continue
        net = Net(head[0])
        body = head[1] if len(head) > 1 else ""
        connections = body.split("+")[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            net.terms.append((inst, pin))
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+|Pad)\b", body):
            net.layers.add(layer)
        design.nets[net.name] = net

    for statement in _statements(section("SPECIALNETS")):
        head = statement.lstrip("-").split(None, 1)
        if not head:
            continue
        layers = set()
        for layer, width, shape in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+|Pad)\s+(\d+)(?:\s*\+\s*SHAPE\s+(\w+))?", head[1] if len(head) > 1 else ""):
            if int(width) > 0 and shape != "DRCFILL":
                layers.add(layer)
        design.special_layers.setdefault(head[0], set()).update(layers)

    for statement in _statements(section("BLOCKAGES")):
        kind = "placement" if "PLACEMENT" in statement else "routing"
        for found in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            x0, y0, x1, y1 = (int(v) / dbu for v in found.groups())
            design.blockages.append((kind, x0, y0, x1, y1))
    return design


def footprint(component, macro):
    """Placed box of a component, in um."""
    width, height = macro.width, macro.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)
