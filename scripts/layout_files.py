import re
import subprocess
from dataclasses import dataclass, field


# TCL SETTINGS

def read_settings(path, names):
    """Evaluates the flow's settings file in tclsh and returns the named variables as strings."""
    script = f"source {path}\n" + "".join(f'puts "{name}\\t[set {name}]"\n' for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise RuntimeError(f"cannot read {path}: {result.stderr.strip()}")
    values = dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)
    missing = [name for name in names if name not in values]
    if missing:
        raise RuntimeError(f"{path} does not set {', '.join(missing)}")
    return values


# LEF

@dataclass
class Master:
    name: str
    kind: str
    width: float
    height: float
    pins: dict = field(default_factory=dict)   # name: (direction, use)


def read_lef(paths):
    """Returns the routing and cut layers in order, the sites' sizes, and the masters with their pins."""
    layers = []
    sites = {}
    masters = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^SITE\s+(\S+).*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M | re.S):
            sites[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+(\S+)", text, re.M):
            if match.group(2) in ("ROUTING", "CUT") and match.group(1) not in layers:
                layers.append(match.group(1))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M).group(1).split()
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            master = Master(name, " ".join(kind), float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin.group(2))
                use = re.search(r"USE\s+(\S+)\s*;", pin.group(2))
                master.pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                             use.group(1) if use else "SIGNAL")
            masters[name] = master
    return layers, sites, masters


# DEF

@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    use: str
    shapes: list = field(default_factory=list)   # (layer, x1, y1, x2, y2)


@dataclass
class Design:
    units: int = 1000
    outline: list = field(default_factory=list)
    rows: list = field(default_factory=list)      # (name, x1, y1, x2, y2)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    vias: dict = field(default_factory=dict)      # name: [(layer, x1, y1, x2, y2)]
    special: dict = field(default_factory=dict)   # net: [(layer, x1, y1, x2, y2)]
    special_vias: dict = field(default_factory=dict)
    connections: dict = field(default_factory=dict)   # net: [(component, pin)]
    wires: dict = field(default_factory=dict)     # net: [(layer, x1, y1, x2, y2)]
    wire_vias: dict = field(default_factory=dict)


def transform(orient, x1, y1, x2, y2):
    """Turns a box given around a pin's origin as DEF orientations do."""
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    ax, ay = turns[orient](x1, y1)
    bx, by = turns[orient](x2, y2)
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def statements(body):
    """Splits a DEF section into its '- name ... ;' statements."""
    for chunk in re.split(r";\s*\n", body):
        chunk = chunk.strip()
        if chunk.startswith("- "):
            yield chunk[2:]


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return match.group(1) if match else ""


def route_shapes(tokens, vias, scale, extend):
    """Reads ROUTED paths into wires, as boxes of their width, and vias, as their metal boxes.
    Regular wires run on by half their width past each point; special wires end there."""
    shapes = []
    via_boxes = []
    layer = None
    width = 0.0
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = tokens[index + 1]
            index += 2
            last = None
            width = 0.0
            if index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                width = int(tokens[index]) / scale
                index += 1
            continue
        if token == "(" and layer is None:
            index = tokens.index(")", index) + 1
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0]) / scale
            y = last[1] if values[1] == "*" else int(values[1]) / scale
            if last is not None and layer is not None:
                half = width / 2
                grow_x = half if extend or last[0] == x else 0.0
                grow_y = half if extend or last[1] == y else 0.0
                shapes.append((layer, min(last[0], x) - grow_x, min(last[1], y) - grow_y,
                               max(last[0], x) + grow_x, max(last[1], y) + grow_y))
            last = (x, y)
            index = end + 1
            continue
        if token == "RECT" and index + 1 < len(tokens) and tokens[index + 1] == "(" and last:
            # A wire's RECT is one group of four offsets from the last point.
            end = tokens.index(")", index + 1)
            values = [int(value) / scale for value in tokens[index + 2:end]]
            if len(values) != 4:
                raise ValueError(f"unexpected RECT in a routed path: {' '.join(tokens[index:end + 1])}")
            shapes.append((layer, last[0] + values[0], last[1] + values[1],
                           last[0] + values[2], last[1] + values[3]))
            index = end + 1
            continue
        if token in vias and last is not None:
            for via_layer, x1, y1, x2, y2 in vias[token]:
                via_boxes.append((via_layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
            index += 1
            continue
        index += 1
    return shapes, via_boxes


def via_shapes(body, scale, via_rules):
    """Boxes of the DEF's own vias, fixed or made from a via rule."""
    vias = {}
    for statement in statements(body):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        name = tokens[0]
        boxes = []
        if "VIARULE" in tokens:
            value = lambda key, count: [int(v) for v in tokens[tokens.index(key) + 1:tokens.index(key) + 1 + count]]
            cut_x, cut_y = value("CUTSIZE", 2)
            space_x, space_y = value("CUTSPACING", 2)
            bottom_x, bottom_y, top_x, top_y = value("ENCLOSURE", 4)
            rows, columns = value("ROWCOL", 2) if "ROWCOL" in tokens else (1, 1)
            bottom, cut, top = tokens[tokens.index("LAYERS") + 1:tokens.index("LAYERS") + 4]
            span_x = columns * cut_x + (columns - 1) * space_x
            span_y = rows * cut_y + (rows - 1) * space_y
            for layer, grow_x, grow_y in ((bottom, bottom_x, bottom_y), (cut, 0, 0), (top, top_x, top_y)):
                half_x = (span_x / 2 + grow_x) / scale
                half_y = (span_y / 2 + grow_y) / scale
                boxes.append((layer, -half_x, -half_y, half_x, half_y))
        else:
            for match in re.finditer(r"RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                boxes.append((match.group(1),) + tuple(int(match.group(i)) / scale for i in range(2, 6)))
        vias[name] = boxes
    vias.update({name: boxes for name, boxes in via_rules.items() if name not in vias})
    return vias


def read_def(path, sites, tech_vias=None):
    with open(path) as handle:
        text = handle.read()
    design = Design()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    design.units = scale = int(units.group(1)) if units else 1000

    die = re.search(r"^DIEAREA(.*?);", text, re.M | re.S).group(1)
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    design.outline = points

    for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        name, site = match.group(1), match.group(2)
        x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
        count_x, count_y = int(match.group(6)), int(match.group(7))
        step_x, step_y = int(match.group(8)) / scale, int(match.group(9)) / scale
        site_width, site_height = sites[site]
        design.rows.append((name, x, y, x + max(count_x - 1, 0) * step_x + site_width,
                            y + max(count_y - 1, 0) * step_y + site_height))

    for statement in statements(section(text, "COMPONENTS")):
        tokens = statement.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if placed:
            design.components[tokens[0]] = Component(tokens[0], tokens[1], placed.group(1),
                                                     int(placed.group(2)) / scale,
                                                     int(placed.group(3)) / scale, placed.group(4))
        else:
            design.components[tokens[0]] = Component(tokens[0], tokens[1], "UNPLACED", 0, 0, "N")

    for statement in statements(section(text, "PINS")):
        name = statement.split()[0]
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        pin = Pin(name, net.group(1) if net else name, direction.group(1) if direction else "INPUT",
                  use.group(1) if use else "SIGNAL")
        for port in re.split(r"\+\s+PORT", statement):
            placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not placed:
                continue
            origin_x, origin_y = int(placed.group(1)) / scale, int(placed.group(2)) / scale
            for layer in re.finditer(r"\+\s+LAYER\s+(\S+)(?:\s+\S+\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                box = transform(placed.group(3), *(int(layer.group(i)) / scale for i in range(2, 6)))
                pin.shapes.append((layer.group(1), origin_x + box[0], origin_y + box[1],
                                   origin_x + box[2], origin_y + box[3]))
        design.pins[name] = pin

    design.vias = via_shapes(section(text, "VIAS"), scale, tech_vias or {})

    for statement in statements(section(text, "SPECIALNETS")):
        name = statement.split()[0]
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        design.special[name], design.special_vias[name] = route_shapes(tokens, design.vias, scale, extend=False)

    for statement in statements(section(text, "NETS")):
        name = statement.split()[0]
        head = statement.split("+", 1)[0]
        design.connections[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if "ROUTED" in statement or "FIXED" in statement or "COVER" in statement:
            tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
            design.wires[name], design.wire_vias[name] = route_shapes(tokens, design.vias, scale, extend=True)
    return design


def component_box(component, master):
    """The placed box of a component; DEF gives its lower left corner."""
    if component.orient in ("N", "S", "FN", "FS"):
        width, height = master.width, master.height
    else:
        width, height = master.height, master.width
    return component.x, component.y, component.x + width, component.y + height


def tech_via_shapes(path):
    """Boxes of the fixed vias in a technology LEF."""
    with open(path) as lef:
        text = lef.read()
    vias = {}
    for match in re.finditer(r"^VIA\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
        boxes = []
        layer = None
        for line in match.group(2).splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if rect and layer:
                boxes.append((layer,) + tuple(float(rect.group(i)) for i in range(1, 5)))
        vias[match.group(1)] = boxes
    return vias
