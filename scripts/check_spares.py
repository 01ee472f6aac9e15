#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from dataclasses import dataclass, field

import numpy as np

SITE_CHUNK = 65536              # sites per distance step, to bound the memory
SLVT_SUFFIX = "_SL"
PLACED = ("PLACED", "FIXED")
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS",
                    "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS"}
TURNED = ("E", "W", "FE", "FW")
SHOWN_PINS = 4
REVISION_BITS = 16
REVISION_MASTERS = ("TIEHIx1_", "TIELOx1_")
TIE_MASTERS = ("TIEHI", "TIELO")
CLOCK_TRACE_STEPS = 64          # buffers and inverters followed back from a leaf
ROW_FLIPS = {"N": ("N", "FN"), "FS": ("FS", "S"), "S": ("S", "FS"), "FN": ("FN", "N")}


class InputError(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")


# PLAN FILE

@dataclass
class Plan:
    path: str
    prefix: str = None
    clusters: int = None
    max_distance: float = None
    kinds: dict = field(default_factory=dict)     # kind: (master, count)
    tie_master: str = None
    tie_loads: int = None
    top_layer: int = None
    regions: list = field(default_factory=list)
    clocked: tuple = ()                           # kinds whose clock pins are on the clock trees
    cfg_origins: tuple = ()                       # origins of the clusters in the cfg domain
    revision: str = None                          # instance pattern of the revision tie cells
    revision_distance: float = None


def read_plan(path):
    plan = Plan(path)
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        key, values = words[0], words[1:]
        try:
            if key == "prefix" and len(values) == 1 and plan.prefix is None:
                plan.prefix = values[0]
            elif key == "clusters" and len(values) == 1 and plan.clusters is None:
                plan.clusters = int(values[0])
                if plan.clusters < 1:
                    raise ValueError
            elif key == "max_distance_um" and len(values) == 1 and plan.max_distance is None:
                plan.max_distance = float(values[0])
                if not plan.max_distance > 0:
                    raise ValueError
            elif key == "cell" and len(values) == 3:
                kind, master, count = values[0], values[1], int(values[2])
                if not re.fullmatch(r"[A-Za-z]\w*", kind) or kind == "tie" or kind in plan.kinds or count < 1:
                    raise ValueError
                plan.kinds[kind] = (master, count)
            elif key == "tie" and len(values) == 2 and plan.tie_master is None:
                plan.tie_master, plan.tie_loads = values[0], int(values[1])
                if plan.tie_loads < 1:
                    raise ValueError
            elif key == "top_layer" and len(values) == 1 and plan.top_layer is None:
                plan.top_layer = int(re.fullmatch(r"M(\d+)", values[0]).group(1))
            elif key in ("grid", "region") and len(values) >= 2:
                if key == "region":
                    plan.regions.append(values[0])
                continue
            elif key == "clocked" and values and not plan.clocked:
                plan.clocked = tuple(values)
            elif key == "cfg_clusters" and values and not plan.cfg_origins:
                plan.cfg_origins = tuple(values)
            elif key == "revision" and len(values) == 1 and plan.revision is None:
                plan.revision = values[0]
            elif key == "revision_distance_um" and len(values) == 1 and plan.revision_distance is None:
                plan.revision_distance = float(values[0])
                if not plan.revision_distance > 0:
                    raise ValueError
            else:
                raise ValueError
        except (ValueError, AttributeError):
            raise InputError(f"{path} line {number}: cannot parse '{line.strip()}'")
    missing = [key for key, value in (("prefix", plan.prefix), ("clusters", plan.clusters),
                                      ("max_distance_um", plan.max_distance), ("cell", plan.kinds),
                                      ("tie", plan.tie_master)) if not value]
    if missing:
        raise InputError(f"{path} has no {', '.join(missing)} line")
    unknown = [kind for kind in plan.clocked if kind not in plan.kinds]
    if unknown:
        raise InputError(f"{path}: clocked names {', '.join(unknown)}, not a cell kind of the plan")
    unknown = [origin for origin in plan.cfg_origins if origin not in plan.regions]
    if unknown:
        raise InputError(f"{path}: cfg_clusters names {', '.join(unknown)}, not a region of the plan")
    if plan.cfg_origins and not plan.clocked:
        raise InputError(f"{path} has a cfg_clusters line but no clocked line")
    if (plan.revision is None) != (plan.revision_distance is None):
        raise InputError(f"{path} needs both a revision and a revision_distance_um line")
    return plan


# CELL LEF

@dataclass
class Master:
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)      # name: [direction, use]


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        macro = site = pin = None
        found = 0
        for line in read_text(path).splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and len(words) > 1:
                macro = Master()
                masters[words[1]] = macro
                macro_name = words[1]
                found += 1
            elif key == "SITE" and macro is None and len(words) > 1:
                site = words[1]
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif macro is not None and words[1] == macro_name:
                    macro = None
                elif site is not None and words[1] == site:
                    site = None
            elif key == "PIN" and macro is not None and len(words) > 1:
                pin = words[1]
                macro.pins[pin] = [None, "SIGNAL"]
            elif key == "DIRECTION" and pin is not None and len(words) > 1:
                macro.pins[pin][0] = words[1]
            elif key == "USE" and pin is not None and len(words) > 1:
                macro.pins[pin][1] = words[1]
            elif key == "SIZE" and pin is None and len(words) > 3:
                try:
                    size = (float(words[1]), float(words[3]))
                except ValueError:
                    raise InputError(f"{path}: cannot parse '{line.strip()}'")
                if macro is not None:
                    macro.width, macro.height = size
                elif site is not None:
                    sites[site] = size
        if not found:
            raise InputError(f"{path} has no MACRO")
    return masters, sites


# LAYOUT DEF

@dataclass
class Component:
    master: str
    status: str
    x: int
    y: int
    orient: str


@dataclass
class Layout:
    scale: int = None
    die: list = None                              # corners in database units
    rows: list = field(default_factory=list)      # (name, site, x, y, nx, ny, sx, sy)
    components: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)      # only the nets with a spare-prefixed pin
    pin_nets: dict = field(default_factory=lambda: defaultdict(list))
    net_layers: dict = field(default_factory=dict)  # routing layers of the spare nets
    row_orients: list = field(default_factory=list)
    # Every net and port, read only for the clock and revision checks
    all_nets: dict = field(default_factory=dict)
    pin_net: dict = field(default_factory=dict)
    ports: dict = field(default_factory=dict)     # name: direction


def parse_component(tokens, where):
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise InputError(f"{where}: cannot parse component '{' '.join(tokens)}'")
    status, x, y, orient = "UNPLACED", 0, 0, "N"
    for index, token in enumerate(tokens[3:-1], 3):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            try:
                if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    raise ValueError
                status, x, y, orient = token, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            except (ValueError, IndexError):
                raise InputError(f"{where}: cannot parse placement of {tokens[1]}")
    return plain(tokens[1]), Component(tokens[2], status, x, y, orient)


def parse_connections(name, tokens, where):
    pins = []
    index = 0
    while index < len(tokens):
        try:
            if tokens[index] != "(":
                raise ValueError
            end = tokens.index(")", index)
        except ValueError:
            raise InputError(f"{where}: cannot parse the pins of net {name}")
        group = tokens[index + 1:end]
        if len(group) < 2 or group[0] == "*":
            raise InputError(f"{where}: cannot parse pin '( {' '.join(group)} )' of net {name}")
        pins.append(("PIN" if group[0] == "PIN" else plain(group[0]), plain(group[1])))
        index = end + 1
    return pins


def read_def(path, prefix, whole=False):
    layout = Layout()
    declared = {}
    listed = {"COMPONENTS": 0, "NETS": 0}
    section = None
    pending = []
    net = None
    header = []
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    with handle:
        try:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                where = f"{path} line {number}"

                # NET STATEMENTS
                if section == "NETS":
                    if net is None:
                        if text.startswith("END NETS"):
                            section = None
                            continue
                        tokens = text.split()
                        if tokens[0] != "-" or len(tokens) < 2:
                            raise InputError(f"{where}: cannot parse '{text[:80]}'")
                        net = plain(tokens[1])
                        header = []
                        wiring = []
                        in_header = True
                        tokens = tokens[2:]
                    elif in_header:
                        tokens = text.split()
                    wiring.append(text)
                    if in_header:
                        stop = next((index for index, token in enumerate(tokens) if token in ("+", ";")), None)
                        header.extend(tokens if stop is None else tokens[:stop])
                        if stop is not None:
                            in_header = False
                            pins = parse_connections(net, header, where)
                            listed["NETS"] += 1
                            if whole:
                                layout.all_nets[net] = pins
                                for pin in pins:
                                    layout.pin_net.setdefault(pin, net)
                            if any(instance.startswith(prefix) for instance, _ in pins):
                                if net in layout.nets:
                                    raise InputError(f"{where}: net {net} listed twice")
                                layout.nets[net] = pins
                                for pin in pins:
                                    layout.pin_nets[pin].append(net)
                    if not in_header and text.endswith(";"):
                        if net in layout.nets:
                            layout.net_layers[net] = set(re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", " ".join(wiring)))
                        net = None
                    continue

                # COMPONENT STATEMENTS
                if section == "COMPONENTS":
                    if not pending and text.startswith("END COMPONENTS"):
                        section = None
                        continue
                    pending += text.split()
                    if pending[-1] == ";":
                        name, component = parse_component(pending, where)
                        if name in layout.components:
                            raise InputError(f"{where}: component {name} listed twice")
                        layout.components[name] = component
                        listed["COMPONENTS"] += 1
                        pending = []
                    continue

                # PORT STATEMENTS
                if section == "PINS" and whole:
                    if not pending and text.startswith("END PINS"):
                        section = None
                        continue
                    pending += text.split()
                    if text.endswith(";"):
                        if pending[0] != "-" or len(pending) < 2:
                            raise InputError(f"{where}: cannot parse port '{' '.join(pending[:8])}'")
                        way = pending.index("DIRECTION") + 1 if "DIRECTION" in pending else None
                        layout.ports[plain(pending[1])] = pending[way] if way else "UNKNOWN"
                        pending = []
                    continue

                if section is not None:
                    if text.split()[:2] == ["END", section]:
                        section = None
                    continue

                # HEADER STATEMENTS
                tokens = pending + text.replace(";", " ; ").split()
                if tokens[0] in ("UNITS", "DIEAREA", "ROW") and tokens[-1] != ";":
                    pending = tokens
                    continue
                pending = []
                key = tokens[0]
                if key in SKIPPED_SECTIONS:
                    section = key
                elif key in ("COMPONENTS", "NETS"):
                    if len(tokens) != 3 or not tokens[1].isdigit():
                        raise InputError(f"{where}: cannot parse '{text}'")
                    declared[key] = int(tokens[1])
                    section = key
                elif key == "UNITS":
                    if tokens[1:3] != ["DISTANCE", "MICRONS"] or not tokens[3].isdigit():
                        raise InputError(f"{where}: cannot parse '{text}'")
                    layout.scale = int(tokens[3])
                elif key == "DIEAREA":
                    numbers = [token for token in tokens[1:-1] if token not in "()"]
                    layout.die = [(int(x), int(y)) for x, y in zip(numbers[::2], numbers[1::2])]
                    if len(numbers) % 2 or len(layout.die) < 2 or len(layout.die) == 3:
                        raise InputError(f"{where}: cannot parse '{text}'")
                elif key == "ROW":
                    nx, ny, sx, sy = 1, 1, 0, 0
                    if "DO" in tokens:
                        at = tokens.index("DO")
                        nx, ny = int(tokens[at + 1]), int(tokens[at + 3])
                    if "STEP" in tokens:
                        at = tokens.index("STEP")
                        sx, sy = int(tokens[at + 1]), int(tokens[at + 2])
                    layout.rows.append((tokens[1], tokens[2], int(tokens[3]), int(tokens[4]), nx, ny, sx, sy))
                    layout.row_orients.append(tokens[5])
        except UnicodeDecodeError as error:
            raise InputError(f"cannot read {path}: {error}")
        except (ValueError, IndexError):
            raise InputError(f"{where}: cannot parse '{text[:80]}'")

    if section is not None or pending or net is not None:
        raise InputError(f"{path} ends inside {section or 'a statement'}")
    missing = [name for name, value in (("UNITS", layout.scale), ("DIEAREA", layout.die), ("ROW", layout.rows),
                                        ("COMPONENTS", "COMPONENTS" in declared), ("NETS", "NETS" in declared))
               if not value]
    if missing:
        raise InputError(f"{path} has no {', '.join(missing)}")
    for key, count in declared.items():
        if listed[key] != count:
            raise InputError(f"{path} declares {count} {key} and lists {listed[key]}")
    if len(layout.die) > 2:
        corners = layout.die + layout.die[:1]
        if any(a[0] != b[0] and a[1] != b[1] for a, b in zip(corners, corners[1:])):
            raise InputError(f"{path}: DIEAREA is not rectilinear")
    return layout


# SPARES IN USE

def read_used(path):
    names = set()
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] != "used" or len(words) < 2:
            raise InputError(f"{path}:{number}: cannot parse '{line}'")
        names.add(words[1])
    if not names:
        raise InputError(f"{path} names no spare in use")
    return frozenset(names)


# DONT TOUCH LIST

def read_dont_touch(path):
    values = {}
    nets = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) == 3 and words[0] == "net" and words[2] in ("0", "1"):
            nets.setdefault(plain(words[1]), set()).add(words[2])
            continue
        if len(words) != 2 or words[1] not in ("0", "1"):
            raise InputError(f"{path} line {number}: cannot parse '{line.strip()}'")
        values.setdefault(plain(words[0]), set()).add(words[1])
    return values, nets


# CLUSTER LIST

def read_clusters(path):
    origins = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        match = re.fullmatch(r"c(\d\d+)", words[0])
        if len(words) != 4 or not match or match.group(1) in origins:
            raise InputError(f"{path} line {number}: cannot parse '{line.strip()}'")
        origins[match.group(1)] = words[3]
    if not origins:
        raise InputError(f"{path} lists no cluster")
    return origins


# DIE AND SITES

def cell_box(component, master, scale):
    width, height = (master.width * scale, master.height * scale) if master else (0.0, 0.0)
    if component.orient in TURNED:
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def inside_die(box, die):
    x1, y1, x2, y2 = box
    if len(die) == 2:
        (left, bottom), (right, top) = die
        return left <= x1 and bottom <= y1 and x2 <= right and y2 <= top
    edges = list(zip(die, die[1:] + die[:1]))
    for (ax, ay), (bx, by) in edges:
        if ax == bx and x1 < ax < x2 and max(min(ay, by), y1) < min(max(ay, by), y2):
            return False
        if ay == by and y1 < ay < y2 and max(min(ax, bx), x1) < min(max(ax, bx), x2):
            return False
    # With no edge through the box, its centre decides.
    cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
    crossings = sum(1 for (ax, ay), (bx, by) in edges
                    if ax == bx and ax > cx and min(ay, by) <= cy < max(ay, by))
    return crossings % 2 == 1


def site_distances(layout, sites, centres):
    scale = layout.scale
    heights = sorted({row[3] for row in layout.rows})
    steps = [b - a for a, b in zip(heights, heights[1:]) if b > a]
    centre_x = np.array([x for x, _ in centres])
    centre_y = np.array([y for _, y in centres])
    distances = []
    largest = (-1.0, None, 0.0, 0.0)
    chunk_x, chunk_y, chunk_rows = [], [], []
    chunk_sites = 0

    def measure():
        nonlocal largest, chunk_sites
        xs = np.concatenate(chunk_x)
        ys = np.concatenate(chunk_y)
        nearest = (np.abs(xs[:, None] - centre_x[None, :]) + np.abs(ys[:, None] - centre_y[None, :])).min(axis=1)
        distances.append(nearest)
        at = int(nearest.argmax())
        if nearest[at] > largest[0]:
            ends = np.cumsum([len(x) for x in chunk_x])
            row = chunk_rows[int(np.searchsorted(ends, at, side="right"))]
            largest = (float(nearest[at]), row, float(xs[at]), float(ys[at]))
        chunk_x.clear()
        chunk_y.clear()
        chunk_rows.clear()
        chunk_sites = 0

    count = 0
    for name, site, x, y, nx, ny, sx, sy in layout.rows:
        size = sites.get(site)
        width = sx if nx > 1 else (size[0] * scale if size else None)
        height = min(steps) if steps else (size[1] * scale if size else None)
        if not width or not height:
            raise InputError(f"cannot size the sites of row {name}: no step and no LEF SITE {site}")
        row_x = (x + np.arange(nx) * sx + width / 2) / scale
        for j in range(ny):
            chunk_x.append(row_x)
            chunk_y.append(np.full(nx, (y + j * sy + height / 2) / scale))
            chunk_rows.append(name)
            count += nx
            chunk_sites += nx
            if chunk_sites >= SITE_CHUNK:
                measure()
    if chunk_x:
        measure()
    every = np.concatenate(distances)
    return count, largest, float(np.percentile(every, 99))


def row_of(layout, component, master):
    """The row whose sites hold the cell, or None."""
    width = round(master.width * layout.scale) if master else 0
    for (name, _, x, y, nx, ny, sx, sy), orient in zip(layout.rows, layout.row_orients):
        for j in range(ny):
            if component.y != y + j * sy:
                continue
            step = sx if nx > 1 else width
            if component.x < x or (step and (component.x - x) % step) or component.x + width > x + nx * step:
                continue
            if component.orient in ROW_FLIPS.get(orient, (orient,)):
                return name
    return None


# CLOCK NETS

def signal_pins(master, way):
    return [pin for pin, (direction, use) in master.pins.items() if direction == way and use not in ("POWER", "GROUND")]


def net_drivers(masters, layout, net):
    found = []
    for instance, pin in layout.all_nets.get(net, []):
        if instance == "PIN":
            if layout.ports.get(pin) == "INPUT":
                found.append((instance, pin))
            continue
        component = layout.components.get(instance)
        master = masters.get(component.master) if component else None
        if master is not None and master.pins.get(pin, [None])[0] == "OUTPUT":
            found.append((instance, pin))
    return found


def clock_trunk(masters, layout, port):
    """The port's net and the nets after it through cells that each net alone feeds, as the spare stage finds
    the cfg clock behind the test clock mux, up to the output of the mux's last gate. Delay buffers that the
    tree stage puts after the mux count as tree buffers."""
    net = layout.pin_net.get(("PIN", port))
    trunk = []
    end = 1
    while net is not None and net not in trunk:
        trunk.append(net)
        loads = []
        for instance, pin in layout.all_nets.get(net, []):
            component = layout.components.get(instance)
            master = masters.get(component.master) if component else None
            if master is not None and master.pins.get(pin, [None])[0] == "INPUT":
                loads.append(instance)
        if len(loads) != 1:
            break
        master = masters[layout.components[loads[0]].master]
        outputs = signal_pins(master, "OUTPUT")
        if any(use == "CLOCK" for _, use in master.pins.values()) or len(outputs) != 1:
            break
        net = layout.pin_net.get((loads[0], outputs[0]))
        if len(signal_pins(master, "INPUT")) > 1:
            end = len(trunk) + 1
    return trunk[:end]


def trace_clock(masters, layout, net, core_net, cfg_trunk):
    """Follows a clock net back through buffers and inverters. Returns the verdict (core, cfg, tie, gated,
    undriven or untraced), the cells passed and what stopped the trace."""
    passed = []
    while len(passed) <= CLOCK_TRACE_STEPS:
        if net == core_net:
            return "core", passed, None
        if net in cfg_trunk:
            return "cfg", passed, None
        sources = net_drivers(masters, layout, net)
        if not sources:
            return "undriven", passed, f"net {net} has no driver"
        if len(sources) > 1:
            return "untraced", passed, f"net {net} has {len(sources)} drivers"
        instance, pin = sources[0]
        if instance == "PIN":
            return "untraced", passed, f"port {pin}, not a clock port"
        component = layout.components[instance]
        master = masters.get(component.master)
        if master is None:
            return "untraced", passed, f"{instance} ({component.master}), in no LEF file"
        if component.master.startswith(TIE_MASTERS):
            return "tie", passed, f"tie cell {instance} ({component.master})"
        if any(direction == "INPUT" and use == "CLOCK" for direction, use in master.pins.values()):
            what = "clock gate" if component.master.startswith("ICG") else "register"
            return "gated", passed, f"{what} {instance}/{pin} ({component.master})"
        inputs = signal_pins(master, "INPUT")
        if len(inputs) != 1:
            return "untraced", passed, f"{instance} ({component.master}) with {len(inputs)} inputs"
        passed.append(instance)
        net = layout.pin_net.get((instance, inputs[0]))
        if net is None:
            return "undriven", passed, f"input {instance}/{inputs[0]} is open"
    return "untraced", passed, f"more than {CLOCK_TRACE_STEPS} buffers"


# SPARE CHECKS

def check(plan, masters, sites, layout, dont_touch, used=frozenset(), dont_touch_nets=None, clusters=None,
          clock_ports=None, before_trees=False):
    faults = []
    lines = []

    def fault(name, text):
        faults.append(f"SPARE FAIL {name}: {text}")

    def pin_text(pin):
        return f"port {pin[1]}" if pin[0] == "PIN" else f"{pin[0]}/{pin[1]}"

    def direction(pin):
        if pin[0] == "PIN":
            return "PORT"
        component = layout.components.get(pin[0])
        master = masters.get(component.master) if component else None
        if master is None or pin[1] not in master.pins:
            return "UNKNOWN"
        return master.pins[pin[1]][0] or "UNKNOWN"

    # NAMING SCHEME
    prefix = plan.prefix
    scheme = re.compile(rf"{re.escape(prefix)}c(\d\d+)_(\w+)_(\d+)$")
    spares = {}                                   # name: (cluster, kind, index)
    prefixed = sorted(name for name in layout.components if name.startswith(prefix))
    outside = []
    for name in prefixed:
        match = scheme.match(name)
        if match and f"{int(match.group(1)):02d}" == match.group(1) and str(int(match.group(3))) == match.group(3) \
                and (match.group(2) in plan.kinds or match.group(2) == "tie"):
            spares[name] = (match.group(1), match.group(2), int(match.group(3)))
        else:
            outside.append(name)
            fault("naming", f"{name} ({layout.components[name].master}) is outside the naming scheme")

    # SPARES IN USE
    # A fix connects the spares that it uses; they leave the checks of ties,
    # open outputs and dont_touch, and must drive a load.
    for name in sorted(used):
        if name not in spares or spares[name][1] == "tie":
            fault("used", f"{name} is listed as used but is not a spare cell of the DEF")

    # COUNT BY KIND
    members = defaultdict(lambda: defaultdict(list))
    for name, (cluster, kind, index) in spares.items():
        members[cluster][kind].append((index, name))
    full_clusters = []
    complete = defaultdict(int)
    for cluster in sorted(members):
        full = True
        for kind, (master, count) in plan.kinds.items():
            found = sorted(members[cluster][kind])
            wrong = [name for _, name in found if layout.components[name].master != master]
            for name in wrong:
                fault("count", f"{name} is {layout.components[name].master}, plan {master}")
            if len(found) != count:
                fault("count", f"cluster {cluster} has {len(found)} {kind} ({master}), plan {count}")
            elif [index for index, _ in found] != list(range(count)):
                fault("naming", f"cluster {cluster} numbers its {kind} cells "
                                f"{', '.join(str(index) for index, _ in found)}, plan 0 to {count - 1}")
            if wrong or len(found) != count:
                full = False
            else:
                complete[kind] += 1
        for _, name in members[cluster]["tie"]:
            if layout.components[name].master != plan.tie_master:
                fault("count", f"{name} is {layout.components[name].master}, plan {plan.tie_master}")
        if full:
            full_clusters.append(cluster)
    if len(full_clusters) != plan.clusters:
        fault("count", f"full clusters: {len(full_clusters)}, plan {plan.clusters}")
    if clusters is not None:
        if len(clusters) != plan.clusters:
            fault("count", f"the cluster list has {len(clusters)} clusters, plan {plan.clusters}")
        for cluster in sorted(set(members) - set(clusters)):
            fault("count", f"cluster {cluster} of the DEF is not in the cluster list")
        for cluster in sorted(set(clusters) - set(members)):
            fault("count", f"cluster {cluster} of the cluster list has no spare in the DEF")

    ties_per_cluster = [len(members[cluster]["tie"]) for cluster in members]
    rows = [("kind", "master", "per cluster", "clusters", "total")]
    for kind, (master, count) in plan.kinds.items():
        total = sum(len(members[cluster][kind]) for cluster in members)
        rows.append((kind, master, str(count), str(complete[kind]), str(total)))
    spread = f"{min(ties_per_cluster)} to {max(ties_per_cluster)}" if ties_per_cluster else "0"
    if ties_per_cluster and min(ties_per_cluster) == max(ties_per_cluster):
        spread = str(ties_per_cluster[0])
    rows.append(("tie", plan.tie_master, spread, str(sum(1 for count in ties_per_cluster if count)),
                 str(sum(ties_per_cluster))))
    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    for row in rows:
        lines.append("  ".join(text.ljust(width) if column < 2 else text.rjust(width)
                               for column, (text, width) in enumerate(zip(row, widths))).rstrip())
    tie_count = sum(ties_per_cluster)
    lines.append(f"spare-prefixed instances: {len(prefixed)} ({len(spares) - tie_count} spare cells, "
                 f"{tie_count} tie cells, {len(outside)} outside the naming scheme), "
                 f"{len(full_clusters)} full clusters of {len(members)}")

    # SLVT MASTERS
    for kind, (master, _) in plan.kinds.items():
        if master.endswith(SLVT_SUFFIX):
            fault("slvt", f"plan names SLVT master {master} for {kind}")
    if plan.tie_master.endswith(SLVT_SUFFIX):
        fault("slvt", f"plan names SLVT tie master {plan.tie_master}")
    for name in prefixed:
        if layout.components[name].master.endswith(SLVT_SUFFIX):
            fault("slvt", f"{name} is SLVT ({layout.components[name].master})")

    # NET CONSISTENCY
    for net, pins in layout.nets.items():
        for pin in pins:
            if pin[0] == "PIN":
                continue
            component = layout.components.get(pin[0])
            if component is None:
                fault("nets", f"net {net} names {pin[0]}, not in COMPONENTS")
            elif component.master in masters and pin[1] not in masters[component.master].pins:
                fault("nets", f"net {net} names {pin_text(pin)}, not a pin of {component.master}")
    for pin, nets in layout.pin_nets.items():
        if len(nets) > 1 and pin[0] != "PIN":
            fault("nets", f"{pin_text(pin)} is on nets {', '.join(nets)}")

    # TIES AND OPEN OUTPUTS
    loads = []
    clock_pins = []                               # (pin, cluster, net) of the clocked kinds
    tie_nets = []
    for name, (cluster, kind, _) in sorted(spares.items()):
        component = layout.components[name]
        master = masters.get(component.master)
        if master is None:
            fault("lef", f"{component.master} of {name} is in no LEF file, its pins are not checked")
            continue
        if name in used:
            outputs = [pin_name for pin_name, (pin_direction, use) in master.pins.items()
                       if pin_direction == "OUTPUT" and use not in ("POWER", "GROUND")]
            driven = [pin_name for pin_name in outputs
                      if len(layout.nets.get((layout.pin_nets.get((name, pin_name)) or [None])[0], [])) > 1]
            if not driven:
                fault("used", f"{name} is listed as used but drives no load")
            continue
        for pin_name, (pin_direction, use) in sorted(master.pins.items()):
            if use in ("POWER", "GROUND"):
                continue
            pin = (name, pin_name)
            nets = layout.pin_nets.get(pin, [])
            net = nets[0] if nets else None
            others = [other for other in layout.nets.get(net, []) if other != pin]

            if kind in plan.clocked and use == "CLOCK" and pin_direction == "INPUT":
                clock_pins.append((pin, cluster, net))
                continue

            if kind == "tie":
                if pin_direction != "OUTPUT":
                    fault("ties", f"{pin_text(pin)} has direction {pin_direction}, not checked")
                    continue
                if net is None:
                    continue
                tie_nets.append(net)
                if net != f"{name}_low":
                    fault("ties", f"{pin_text(pin)} drives net {net}, not a net named {name}_low")
                outsiders = [other for other in others if not other[0].startswith(prefix)]
                for other in outsiders:
                    fault("ties", f"tie net {net} of {name} reaches {pin_text(other)}, not a spare")
                for other in others:
                    if other[0] in spares and spares[other[0]][1] == "tie":
                        fault("ties", f"tie net {net} has a second tie {pin_text(other)}")
                inputs = sum(1 for other in others if direction(other) == "INPUT")
                loads.append(inputs)
                if inputs > plan.tie_loads:
                    fault("ties", f"tie net {net} drives {inputs} inputs, plan at most {plan.tie_loads}")

            elif pin_direction == "INPUT":
                if net is None:
                    fault("ties", f"{pin_text(pin)} is open, not tied")
                    continue
                drivers = [other for other in others if direction(other) != "INPUT"]
                ties = [other for other in drivers if other[0] in spares and spares[other[0]][1] == "tie"
                        and spares[other[0]][0] == cluster and direction(other) == "OUTPUT"]
                if len(drivers) != 1 or len(ties) != 1:
                    shown = ", ".join(pin_text(other) for other in drivers[:SHOWN_PINS]) or "nothing"
                    more = f" and {len(drivers) - SHOWN_PINS} more" if len(drivers) > SHOWN_PINS else ""
                    fault("ties", f"{pin_text(pin)} is on net {net} driven by {shown}{more}, "
                                  f"not by a tie cell of cluster {cluster} alone")

            elif pin_direction == "OUTPUT":
                if others:
                    shown = ", ".join(pin_text(other) for other in others[:SHOWN_PINS])
                    more = f" and {len(others) - SHOWN_PINS} more" if len(others) > SHOWN_PINS else ""
                    fault("outputs", f"{pin_text(pin)} reaches {shown}{more} on net {net}")

            else:
                fault("pins", f"{pin_text(pin)} has direction {pin_direction}, not checked")
    if loads:
        lines.append(f"tie nets: {len(loads)}, {min(loads)} to {max(loads)} inputs each, "
                     f"plan at most {plan.tie_loads}")

    # CLOCKED SPARES
    # Each clock pin of a clocked kind must sit on a leaf of its cluster's
    # clock: traced back through buffers and inverters, it reaches the core
    # clock port's net or the cfg clock behind the test clock mux, and passes
    # no clock gate on the way.
    tree_nets = set()
    extras = []
    if plan.clocked:
        core_port, cfg_port = clock_ports
        core_net = layout.pin_net.get(("PIN", core_port))
        cfg_trunk = clock_trunk(masters, layout, cfg_port)
        for port, net in ((core_port, core_net), (cfg_port, cfg_trunk[-1] if cfg_trunk else None)):
            if net is None:
                fault("clocks", f"clock port {port} is on no net of the DEF")
        for kind in plan.clocked:
            master = masters.get(plan.kinds[kind][0])
            if master is not None and not any(use == "CLOCK" for _, use in master.pins.values()):
                fault("clocks", f"plan clocks {kind}, but {plan.kinds[kind][0]} has no clock pin")
        domains = {"core": core_port, "cfg": cfg_port}
        found = defaultdict(list)
        depths = []
        for pin, cluster, net in clock_pins:
            if net is None:
                fault("clocks", f"{pin_text(pin)} is open, plan clocked")
                continue
            tied = [other for other in layout.nets.get(net, [])
                    if other[0] in spares and spares[other[0]][1] == "tie"]
            verdict, passed, stop = trace_clock(masters, layout, net, core_net, cfg_trunk)
            if tied or verdict == "tie":
                driver = pin_text(tied[0]) if tied else stop
                fault("clocks", f"{pin_text(pin)} is on tie net {net} of {driver}, plan clocked")
                continue
            tree_nets.add(net)
            through = f" through {len(passed)} buffer{'s' if len(passed) > 1 else ''}" if passed else ""
            if verdict == "undriven":
                fault("clocks", f"{pin_text(pin)} is on net {net}, which has no driver" if not passed
                      else f"{pin_text(pin)} is on net {net}, whose clock stops{through}: {stop}")
            elif verdict == "gated":
                fault("clocks", f"{pin_text(pin)} is on net {net} behind {stop}{through}, not an ungated leaf")
            elif verdict == "untraced":
                fault("clocks", f"{pin_text(pin)} is on net {net}, whose clock is not traced past {stop}{through}")
            else:
                depths.append(len(passed))
                found[verdict].append(pin[0])
                origin = clusters.get(cluster) if clusters is not None else None
                if plan.cfg_origins and origin is None:
                    fault("clocks", f"{pin_text(pin)}: cluster {cluster} has no origin in the cluster list, "
                                    "its clock is not judged")
                    continue
                wanted = "cfg" if origin in plan.cfg_origins else "core"
                if verdict != wanted:
                    fault("clocks", f"{pin_text(pin)} of cluster {cluster} ({origin or 'no origin'}) is clocked "
                                    f"by {domains[verdict]}{through}, plan {domains[wanted]}")
        cfg_clusters = sorted({spares[name][0] for name in found["cfg"]})
        lines.append(f"clock pins of {', '.join(plan.clocked)}: {len(clock_pins)}, {len(found['core'])} on "
                     f"{core_port}, {len(found['cfg'])} on {cfg_port}"
                     + (f" (clusters {', '.join('c' + cluster for cluster in cfg_clusters)})" if cfg_clusters else "")
                     + (f", {min(depths)} to {max(depths)} buffers from the root" if depths else "")
                     + f", {len(clock_pins) - len(depths)} not on an ungated leaf of a clock port")
        if len(cfg_trunk) > 1:
            lines.append(f"{cfg_port} behind the test clock mux: net {cfg_trunk[-1]}, "
                         f"{len(cfg_trunk) - 1} cells after the port")
        lines.append("clock pins: the DEF's connections tell each pin's driver, the buffers back to a clock port, "
                     "any clock gate among them and so the domain; they do not tell the clocks that the "
                     "constraints define, nor arrival, skew or slew at these leaves")
        extras.append(f"{len(depths)} clock pins on ungated leaves")

    # WIRING LAYERS
    # A later metal-only fix reroutes the spare nets that it cuts, so they keep
    # to the layers that such a fix may change. The clock nets of the clocked
    # spares belong to the trees.
    if plan.top_layer is not None:
        spare_layers = {net: layers for net, layers in layout.net_layers.items() if net not in tree_nets}
        for net, layers in sorted(spare_layers.items()):
            high = sorted(layer for layer in layers
                          if not re.fullmatch(r"M(\d+)", layer) or int(layer[1:]) > plan.top_layer)
            if high:
                fault("layers", f"spare net {net} has wires on {', '.join(high)}, above M{plan.top_layer}")
        wired = ", ".join(sorted(set().union(*spare_layers.values())))
        if not wired and (plan.clocked or plan.revision):
            wired = "none yet"
        lines.append(f"spare nets: wires on {wired}, plan M{plan.top_layer} at most")
        if tree_nets:
            tree_layers = set().union(*(layout.net_layers.get(net, set()) for net in tree_nets))
            lines.append(f"clock nets of the clocked spares: {len(tree_nets)}, wires on "
                         f"{', '.join(sorted(tree_layers)) or 'none yet'}, not held to M{plan.top_layer}")

    # DONT TOUCH FLAGS
    # Before the clock trees the clocked kinds stay free, since the tree
    # builder refuses a held sink.
    free_kinds = plan.clocked if before_trees else ()
    revision_names = sorted(name for name in layout.components
                            if plan.revision is not None and fnmatch.fnmatchcase(name, plan.revision))
    for name in prefixed:
        values = dont_touch.get(name)
        if values is None:
            fault("dont_touch", f"{name} is not in the dont_touch list")
        elif name in used:
            if values != {"0"}:
                fault("dont_touch", f"{name} is in use and has dont_touch {' and '.join(sorted(values))}")
        elif name in spares and spares[name][1] in free_kinds:
            if values != {"0"}:
                fault("dont_touch", f"{name} has dont_touch {' and '.join(sorted(values))} before the clock trees")
        elif values != {"1"}:
            fault("dont_touch", f"{name} has dont_touch {' and '.join(sorted(values))}")
    for name in sorted(set(dont_touch) - set(prefixed) - set(revision_names)):
        fault("dont_touch", f"the dont_touch list names {name}, not a spare-prefixed instance of the DEF")

    # PLACEMENT IN DIE
    for name in prefixed:
        component = layout.components[name]
        if component.status not in PLACED:
            fault("placement", f"{name} is {component.status}")
        elif not inside_die(cell_box(component, masters.get(component.master), layout.scale), layout.die):
            fault("placement", f"{name} at ({component.x / layout.scale:.3f}, {component.y / layout.scale:.3f}) "
                               "is not inside the die")

    # DISTANCE TO CLUSTERS
    centres = []
    for cluster in full_clusters:
        origins = [(layout.components[name].x, layout.components[name].y)
                   for kind in plan.kinds for _, name in members[cluster][kind]]
        centres.append((sum(x for x, _ in origins) / len(origins) / layout.scale,
                        sum(y for _, y in origins) / len(origins) / layout.scale))
    figures = None
    if not centres:
        fault("distance", "no full cluster, distance not measured")
    else:
        count, (largest, row, x, y), percentile = site_distances(layout, sites, centres)
        figures = (largest, percentile)
        lines.append(f"distance: {count} sites in {len(layout.rows)} rows, {len(centres)} full clusters, "
                     f"largest {largest:.2f} um at ({x:.3f}, {y:.3f}) in {row}, "
                     f"99th percentile {percentile:.2f} um, limit {plan.max_distance:g} um")
        if largest > plan.max_distance:
            fault("distance", f"site ({x:.3f}, {y:.3f}) in {row} is {largest:.2f} um from the nearest full "
                              f"cluster, limit {plan.max_distance:g} um")
    if used:
        lines.append(f"spares in use: {len(used)} of {len(spares) - tie_count}")
        rows = [("kind", "master", "in use", "left")]
        for kind, (master, count) in plan.kinds.items():
            names = [name for cluster in members for _, name in members[cluster][kind]]
            taken = sum(1 for name in names if name in used)
            rows.append((kind, master, str(taken), str(len(names) - taken)))
        widths = [max(len(row[column]) for row in rows) for column in range(4)]
        for row in rows:
            lines.append("  ".join(text.ljust(width) if column < 2 else text.rjust(width)
                                   for column, (text, width) in enumerate(zip(row, widths))).rstrip())
        for cluster in sorted(members):
            taken = sorted(name for kind in plan.kinds for _, name in members[cluster][kind] if name in used)
            if taken:
                total = sum(len(members[cluster][kind]) for kind in plan.kinds)
                kinds = ", ".join(spares[name][1] for name in taken)
                lines.append(f"cluster c{cluster}: {len(taken)} in use ({kinds}), {total - len(taken)} left")

    # REVISION CELLS
    # Each REVISION bit has a tie cell of either value. One drives the bit's
    # read logic and the other is open beside it, so that a metal-only fix
    # can move the bit. Both are held, and so are their nets.
    if plan.revision is not None:
        bits = defaultdict(list)
        for name in revision_names:
            bits[re.sub(r"[./][^./]*$", "", name)].append(name)
        indexes = {}
        for bit in bits:
            match = re.search(r"\[(\d+)\]", bit)
            indexes[bit] = int(match.group(1)) if match else -1
        if len(bits) != REVISION_BITS:
            fault("revision", f"{len(bits)} bits match {plan.revision}, {REVISION_BITS} wanted")
        elif sorted(indexes.values()) != list(range(REVISION_BITS)):
            fault("revision", f"the bits are numbered {', '.join(str(index) for index in sorted(indexes.values()))}, "
                              f"0 to {REVISION_BITS - 1} wanted")
        value = 0
        gaps = []
        revision_nets = []
        for bit in sorted(bits, key=lambda bit: (indexes[bit], bit)):
            cells = sorted(bits[bit])
            if len(cells) != 2:
                fault("revision", f"bit {bit} has {len(cells)} tie cells ({', '.join(cells)}), 2 wanted")
                continue
            kinds = sorted(layout.components[name].master for name in cells)
            if not (kinds[0].startswith(REVISION_MASTERS[0]) and kinds[1].startswith(REVISION_MASTERS[1])):
                high, low = (master.rstrip("_") for master in REVISION_MASTERS)
                fault("revision", f"bit {bit} has {' and '.join(kinds)}, not one {high} and one {low}")
            driving = []
            for name in cells:
                master = masters.get(layout.components[name].master)
                if master is None:
                    fault("lef", f"{layout.components[name].master} of {name} is in no LEF file, "
                                 "its pins are not checked")
                    continue
                for output in signal_pins(master, "OUTPUT"):
                    net = layout.pin_net.get((name, output))
                    if net is not None:
                        revision_nets.append(net)
                        if any(other != (name, output) for other in layout.all_nets[net]):
                            driving.append(name)
            if len(driving) != 1:
                fault("revision", f"bit {bit}: {len(driving)} of its tie cells drive a load, 1 wanted")
                continue
            used_cell = driving[0]
            open_cell = cells[1] if used_cell == cells[0] else cells[0]
            if layout.components[used_cell].master.startswith(REVISION_MASTERS[0]) and indexes[bit] >= 0:
                value |= 1 << indexes[bit]
            boxes = [cell_box(layout.components[name], masters.get(layout.components[name].master), layout.scale)
                     for name in (used_cell, open_cell)]
            centres = [((x1 + x2) / 2, (y1 + y2) / 2) for x1, y1, x2, y2 in boxes]
            gap = (abs(centres[0][0] - centres[1][0]) + abs(centres[0][1] - centres[1][1])) / layout.scale
            gaps.append(gap)
            if gap > plan.revision_distance:
                fault("revision", f"bit {bit}: open cell {open_cell} is {gap:.2f} um from {used_cell}, "
                                  f"limit {plan.revision_distance:g} um")
        for name in revision_names:
            component = layout.components[name]
            if component.status not in PLACED:
                fault("revision", f"{name} is {component.status}")
            elif row_of(layout, component, masters.get(component.master)) is None:
                fault("revision", f"{name} at ({component.x / layout.scale:.3f}, {component.y / layout.scale:.3f}) "
                                  f"{component.orient} is not on the sites of a row")
            values = dont_touch.get(name)
            if values != {"1"}:
                state = f"has dont_touch {' and '.join(sorted(values))}" if values else "is not in the dont_touch list"
                fault("dont_touch", f"revision cell {name} {state}")

        # Tie nets and revision nets
        listed_nets = dont_touch_nets or {}
        held_nets = sorted(set(tie_nets)) + sorted(set(revision_nets))
        for net in held_nets:
            values = listed_nets.get(net)
            if values != {"1"}:
                state = f"has dont_touch {' and '.join(sorted(values))}" if values else "is not in the dont_touch list"
                fault("dont_touch", f"net {net} {state}")
        for net in sorted(set(listed_nets) - set(held_nets)):
            fault("dont_touch", f"the dont_touch list names net {net}, not a tie net or a revision net")
        spread = f"{min(gaps):.2f} to {max(gaps):.2f} um" if gaps else "not measured"
        held_cells = sum(1 for name in revision_names if dont_touch.get(name) == {"1"})
        held = sum(1 for net in held_nets if listed_nets.get(net) == {"1"})
        lines.append(f"revision: {len(bits)} bits, value 0x{value:04x}, {len(revision_names)} tie cells, "
                     f"open cells {spread} from their twins, limit {plan.revision_distance:g} um; "
                     f"dont_touch on {held_cells} of {len(revision_names)} cells and {held} of {len(held_nets)} "
                     "tie and revision nets")
        extras.append(f"{len(bits)} revision bits (0x{value:04x})")
    return lines, faults, (len(full_clusters), len(prefixed), figures), extras


def main():
    parser = argparse.ArgumentParser(description="Checks the spare cells of a layout against the spare plan.")
    parser.add_argument("def_file")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--dont-touch", required=True, help="lines 'INSTANCE 1|0' from the database")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, repeatable")
    parser.add_argument("--figures", help="text file for the run record")
    parser.add_argument("--used", help="lines 'used INSTANCE ...' naming the spares that a fix connects")
    parser.add_argument("--clusters", help="cluster list of the cluster stage, for each cluster's origin")
    parser.add_argument("--clock-ports", nargs=2, metavar=("CORE", "CFG"),
                        help="clock ports of the core and cfg domains, for the plan's clocked kinds")
    parser.add_argument("--before-clock-trees", action="store_true",
                        help="a placed layout, whose clocked kinds are not dont_touch yet")
    arguments = parser.parse_args()

    try:
        plan = read_plan(arguments.plan)
        if plan.clocked and not arguments.clock_ports:
            raise InputError(f"{plan.path} has a clocked line, which needs --clock-ports")
        if plan.cfg_origins and not arguments.clusters:
            raise InputError(f"{plan.path} has a cfg_clusters line, which needs --clusters")
        if arguments.before_clock_trees and not plan.clocked:
            raise InputError(f"--before-clock-trees needs a clocked line in {plan.path}")
        masters, sites = read_lef(arguments.lef)
        dont_touch, dont_touch_nets = read_dont_touch(arguments.dont_touch)
        if dont_touch_nets and plan.revision is None:
            raise InputError(f"{arguments.dont_touch} lists nets, which {plan.path} does not hold")
        clusters = read_clusters(arguments.clusters) if arguments.clusters else None
        layout = read_def(arguments.def_file, plan.prefix, whole=bool(plan.clocked or plan.revision))
        used = read_used(arguments.used) if arguments.used else frozenset()
        lines, faults, (full, total, figures), extras = check(
            plan, masters, sites, layout, dont_touch, used, dont_touch_nets, clusters, arguments.clock_ports,
            arguments.before_clock_trees)
    except InputError as error:
        print(f"SPARE FAIL input: {error}")
        print("SPARE CHECK FAIL: 1 fault, check not run")
        return 2

    lines.insert(0, f"spare check of {arguments.def_file}: plan {plan.path}, prefix {plan.prefix}, "
                    f"{plan.clusters} clusters, limit {plan.max_distance:g} um, "
                    f"tie loads at most {plan.tie_loads}")
    if plan.clocked:
        core_port, cfg_port = arguments.clock_ports
        lines.insert(1, f"clocked kinds {', '.join(plan.clocked)} on {core_port} and {cfg_port}"
                        + (f", {cfg_port} for {', '.join(plan.cfg_origins)}" if plan.cfg_origins else "")
                        + (", layout before the clock trees" if arguments.before_clock_trees else ""))
    for line in lines + faults:
        print(line)
    if arguments.figures:
        try:
            with open(arguments.figures, "w") as record:
                record.write("\n".join(lines) + "\n")
        except OSError as error:
            print(f"SPARE FAIL input: cannot write {arguments.figures}: {error}")
            print("SPARE CHECK FAIL: 1 fault, figures not written")
            return 2
    if faults:
        print(f"SPARE CHECK FAIL: {len(faults)} fault{'s' if len(faults) != 1 else ''}")
        return 1
    largest, percentile = figures
    print(f"SPARE CHECK PASS: {full} full clusters, {total} spare-prefixed instances, "
          f"largest distance {largest:.2f} um (limit {plan.max_distance:g} um), 99th percentile {percentile:.2f} um"
          + "".join(f", {extra}" for extra in extras))
    return 0


if __name__ == "__main__":
    sys.exit(main())
