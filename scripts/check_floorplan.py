#!/usr/bin/env python3
import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import component_box, read_def, read_lef, read_settings, tech_via_shapes

# INTERFACE SIDES
# Each port pattern with the die edge its pins must touch.
PIN_SIDES = [
    ("s_axis_", "west"),
    ("m_axis_", "east of the southern leg"),
    ("rpt_axis_", "north of the western leg"),
    ("s_axil_", "north of the western leg"),
    ("core_clk", "north of the western leg"),
    ("cfg_clk", "north of the western leg"),
    ("core_rst_n", "north of the western leg"),
    ("cfg_rst_n", "north of the western leg"),
    ("test_mode", "north of the western leg"),
    ("scan_", "north of the western leg"),
]
CLOCK_PINS = ("core_clk", "cfg_clk")
CLOCK_PIN_SPREAD = 2.0          # um between the two clock pins, at most
SIGNAL_TOP_LAYER = "M7"
MACRO_COUNTS = {"fakeregfile_64x64": 8, "fakeram_256x64": 4, "fakeram7_64x256": 2}
PIN_FACING = {"N": "west", "FN": "east"}    # the macros' pins lie on their west edge
SNAP = 0.06                     # macros go on the nearest track, so edges move a little
SETTINGS = ["platform_dir", "tech_lef", "cell_lefs", "macro_names",
            "utilization_band", "notch_width_share", "notch_height_share", "core_margin",
            "west_strip_width", "east_strip_width", "pin_channel_width", "signal_layers",
            "clock_layers", "pin_layers_horizontal", "pin_layers_vertical", "scan_chain_count",
            "scan_in_port", "scan_out_port", "scan_async_ports"]

failures = []


def report(check, ok, text):
    print(f"{'PASS' if ok else 'FAIL'} {check}: {text}")
    if not ok:
        failures.append(check)


def inside_notch(box, outline):
    x1, y1, x2, y2 = box
    return x2 > outline["inner_x"] + 1e-3 and y2 > outline["inner_y"] + 1e-3 and \
        x1 < outline["width"] - 1e-3 and y1 < outline["height"] - 1e-3


def check_outline(design, settings, outline):
    points = design.outline
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    shape_ok = len(points) == 6 and len(xs) == 3 and len(ys) == 3 and \
        (xs[2], ys[2]) not in points and (xs[1], ys[1]) in points
    report("outline", shape_ok, f"{len(points)} corners, notch at the northeast corner")
    if not shape_ok:
        return False
    width_share = (outline["width"] - outline["inner_x"]) / outline["width"]
    height_share = (outline["height"] - outline["inner_y"]) / outline["height"]
    report("outline", abs(width_share - float(settings["notch_width_share"])) < 0.01,
           f"notch {100 * width_share:.1f}% of the width")
    report("outline", abs(height_share - float(settings["notch_height_share"])) < 0.01,
           f"notch {100 * height_share:.1f}% of the height")
    return True


def check_utilization(design, masters, settings, outline):
    margin = float(settings["core_margin"])
    core = (outline["width"] - 2 * margin) * (outline["inner_y"] - 2 * margin) + \
        (outline["inner_x"] - 2 * margin) * (outline["height"] - outline["inner_y"])
    cells = macros = 0.0
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            report("utilization", False, f"no LEF for {component.master}")
            return
        if master.kind.startswith("BLOCK"):
            macros += master.width * master.height
        elif master.kind.startswith("CORE") and master.kind != "CORE SPACER":
            cells += master.width * master.height
    low, high = (float(value) for value in settings["utilization_band"].split())
    share = (cells + macros) / core
    report("utilization", low <= share <= high,
           f"{100 * share:.1f}% of the L core ({core:.0f} um2): cells and taps {cells:.0f} um2, "
           f"macros {macros:.0f} um2, band {100 * low:.0f} to {100 * high:.0f}%")


def check_notch(design, masters, outline):
    rows = [name for name, *box in design.rows if inside_notch(box, outline)]
    report("notch", not rows, f"{len(rows)} rows in the notch" + (f", first {rows[0]}" if rows else ""))
    cells = [c.name for c in design.components.values()
             if c.master in masters and inside_notch(component_box(c, masters[c.master]), outline)]
    report("notch", not cells, f"{len(cells)} instances in the notch" + (f", first {cells[0]}" if cells else ""))
    pins = [pin.name for pin in design.pins.values()
            if any(inside_notch(shape[1:], outline) for shape in pin.shapes)]
    report("notch", not pins, f"{len(pins)} pins in the notch" + (f", first {pins[0]}" if pins else ""))
    supply = [(net, shape[0]) for shapes_of in (design.special, design.special_vias)
              for net, shapes in shapes_of.items() for shape in shapes if inside_notch(shape[1:], outline)]
    report("notch", not supply, f"{len(supply)} grid shapes in the notch"
           + (f", first on {supply[0][1]} of {supply[0][0]}" if supply else ""))
    wires = [(net, shape[0]) for shapes_of in (design.wires, design.wire_vias)
             for net, shapes in shapes_of.items() for shape in shapes if inside_notch(shape[1:], outline)]
    report("notch", not wires, f"{len(wires)} wires or vias in the notch"
           + (f", first on {wires[0][1]} of {wires[0][0]}" if wires else ""))


def pin_edges(pin, outline):
    edges = set()
    for _, x1, y1, x2, y2 in pin.shapes:
        if abs(x1) < 1e-3:
            edges.add("west")
        if abs(x2 - outline["width"]) < 1e-3 and y2 <= outline["inner_y"] + 1e-3:
            edges.add("east of the southern leg")
        if abs(y2 - outline["height"]) < 1e-3 and x2 <= outline["inner_x"] + 1e-3:
            edges.add("north of the western leg")
    return edges


def check_pins(design, layers, settings, outline):
    allowed = layers[:layers.index(SIGNAL_TOP_LAYER) + 1]
    wrong_side = []
    unplaced = []
    wrong_layer = []
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        if not pin.shapes:
            unplaced.append(pin.name)
            continue
        side = next((side for prefix, side in PIN_SIDES if pin.name.startswith(prefix)), None)
        if side is None or side not in pin_edges(pin, outline):
            wrong_side.append(f"{pin.name} ({', '.join(sorted(pin_edges(pin, outline))) or 'no edge'})")
        wrong_layer += [pin.name for shape in pin.shapes if shape[0] not in allowed]
    report("pins", not unplaced, f"{len(unplaced)} signal pins unplaced" + (f", first {unplaced[0]}" if unplaced else ""))
    report("pins", not wrong_side, f"{len(wrong_side)} signal pins off their interface's edge"
           + (f", first {wrong_side[0]}" if wrong_side else ""))
    report("pins", not wrong_layer, f"{len(wrong_layer)} signal pins above {SIGNAL_TOP_LAYER}"
           + (f", first {wrong_layer[0]}" if wrong_layer else ""))

    clocks = [design.pins.get(name) for name in CLOCK_PINS]
    if None in clocks or not all(pin.shapes for pin in clocks):
        report("pins", False, "clock pins missing")
        return
    centres = [((s[1] + s[3]) / 2, (s[2] + s[4]) / 2) for s in (pin.shapes[0] for pin in clocks)]
    spread = abs(centres[0][0] - centres[1][0]) + abs(centres[0][1] - centres[1][1])
    between = [pin.name for pin in design.pins.values() if pin.name not in CLOCK_PINS and pin.shapes
               and abs(pin.shapes[0][4] - outline["height"]) < 1e-3
               and min(c[0] for c in centres) < (pin.shapes[0][1] + pin.shapes[0][3]) / 2 < max(c[0] for c in centres)]
    report("pins", spread <= CLOCK_PIN_SPREAD and not between,
           f"clock pins {spread:.2f} um apart, {len(between)} pins between them")


def check_macros(design, masters, settings, outline):
    margin = float(settings["core_margin"])
    core_left = core_bottom = margin
    core_right = outline["width"] - margin
    core_top = outline["height"] - margin
    core_inner_x = outline["inner_x"] - margin
    core_inner_y = outline["inner_y"] - margin
    channels = settings["pin_channel_width"].split()
    channels = {name: float(width) for name, width in zip(channels[::2], channels[1::2])}
    west_strip = float(settings["west_strip_width"])
    east_strip = float(settings["east_strip_width"])

    placed = defaultdict(list)
    for component in design.components.values():
        master = masters.get(component.master)
        if master and master.kind.startswith("BLOCK"):
            placed[component.master].append((component, component_box(component, master)))
    for name, count in MACRO_COUNTS.items():
        report("macros", len(placed[name]) == count, f"{len(placed[name])} of {count} {name}")
    every = [entry for entries in placed.values() for entry in entries]

    loose = [c.name for c, _ in every if c.status not in ("FIXED", "COVER")]
    report("macros", not loose, f"{len(loose)} macros not fixed" + (f", first {loose[0]}" if loose else ""))
    turned = [f"{c.name} {c.orient}" for c, _ in every if c.orient not in PIN_FACING]
    report("macros", not turned, f"{len(turned)} macros turned off their rows (R0 or MY only)"
           + (f", first {turned[0]}" if turned else ""))
    overlaps = [(a.name, b.name) for i, (a, box_a) in enumerate(every) for b, box_b in every[i + 1:]
                if box_a[0] < box_b[2] and box_b[0] < box_a[2] and box_a[1] < box_b[3] and box_b[1] < box_a[3]]
    report("macros", not overlaps, f"{len(overlaps)} overlapping pairs" + (f", first {overlaps[0]}" if overlaps else ""))

    # Pin channels: the pin edge faces its mirrored partner, or the core's edge, a channel away.
    blocked = []
    for component, box in every:
        facing = PIN_FACING.get(component.orient)
        if facing is None:
            continue
        band = [(c, b) for c, b in every if c is not component and b[1] < box[3] and box[1] < b[3]]
        if facing == "west":
            neighbours = [(box[0] - b[2], c) for c, b in band if b[2] <= box[0] + SNAP]
            room = box[0] - core_left
        else:
            neighbours = [(b[0] - box[2], c) for c, b in band if b[0] >= box[2] - SNAP]
            room = core_right - box[2]
        if neighbours:
            room, partner = min(neighbours, key=lambda entry: entry[0])
            mirrored = partner.orient == ("FN" if facing == "west" else "N")
        else:
            mirrored = True
        if room < channels[component.master] - SNAP or not mirrored:
            blocked.append(f"{component.name} ({room:.2f} um)")
    report("macros", not blocked, f"{len(blocked)} macros without their pin channel facing a mirrored partner"
           + (f", first {blocked[0]}" if blocked else ""))

    fifo = [box for _, box in placed["fakeregfile_64x64"]]
    table = [box for _, box in placed["fakeram_256x64"]]
    quote = [box for _, box in placed["fakeram7_64x256"]]
    if fifo:
        rows = sorted({round(box[1], 1) for box in fifo})
        ok = len(rows) == 2 and all(sum(1 for box in fifo if round(box[1], 1) == row) == 4 for row in rows) \
            and abs(rows[0] - core_bottom) < SNAP and all(box[3] <= core_inner_y for box in fifo) \
            and all(box[0] >= core_left + west_strip - SNAP for box in fifo)
        report("macros", ok, "FIFO in two rows of four on the south edge, beside the west strip")
    if table and fifo:
        ok = all(abs(box[1] - core_bottom) < SNAP for box in table) \
            and all(box[0] >= max(f[2] for f in fifo) - SNAP for box in table) \
            and all(box[2] <= core_right - east_strip + SNAP for box in table)
        report("macros", ok, "tunnel table in one row on the south edge, east of the FIFO")
    if quote:
        ok = all(abs(box[3] - core_top) < 0.5 for box in quote) \
            and all(box[2] <= core_inner_x for box in quote) \
            and all(box[1] >= core_inner_y for box in quote)
        report("macros", ok, "report macros along the north edge of the western leg")


def check_layers(design, layers, settings):
    top = layers.index(SIGNAL_TOP_LAYER)
    high = defaultdict(int)
    for net, shapes in list(design.wires.items()) + list(design.wire_vias.items()):
        for shape in shapes:
            if shape[0] in layers and layers.index(shape[0]) > top:
                high[net] += 1
    report("layers", not high, f"{len(high)} signal nets above {SIGNAL_TOP_LAYER}"
           + (f", first {next(iter(high))}" if high else ""))
    grid_nets = [net for net, shapes in design.special.items() if shapes and net not in ("VDD", "VSS")]
    report("layers", not grid_nets, f"{len(grid_nets)} special nets besides the supplies")

    flow_layers = []
    for name in ("signal_layers", "clock_layers"):
        flow_layers += settings[name].split("-")
    for name in ("pin_layers_horizontal", "pin_layers_vertical"):
        flow_layers += settings[name].split()
    over = sorted({layer for layer in flow_layers if layers.index(layer) > top})
    report("layers", not over, f"flow settings route signals on {', '.join(over) or 'nothing'} above {SIGNAL_TOP_LAYER}")


def check_scan(design, masters, settings, chain_path, spare_prefix=None):
    if not os.path.exists(chain_path):
        report("scan", False, f"no chain file {chain_path}")
        return
    chains = defaultdict(list)
    with open(chain_path) as handle:
        for line in handle:
            index, _, _, name = line.split()
            chains[int(index)].append(name)
    count = int(settings["scan_chain_count"])
    report("scan", sorted(chains) == list(range(count)), f"{len(chains)} chains, {count} wanted")

    pin_net = {}
    net_pins = defaultdict(list)
    for net, pins in design.connections.items():
        for component, pin in pins:
            pin_net[(component, pin)] = net
            net_pins[net].append((component, pin))

    def direction(component, pin):
        if component == "PIN":
            return "OUTPUT" if design.pins[pin].direction == "INPUT" else "INPUT"
        return masters[design.components[component].master].pins[pin][0]

    def single_input(component):
        master = masters[design.components[component].master]
        inputs = [p for p, (d, use) in master.pins.items() if d == "INPUT" and use == "SIGNAL"]
        return inputs[0] if len(inputs) == 1 else None

    def driver(net):
        return next((entry for entry in net_pins[net] if direction(*entry) == "OUTPUT"), None)

    def clock_root(component):
        seen = set()
        pin = "CLK"
        while component not in seen:
            seen.add(component)
            source = driver(pin_net.get((component, pin), ""))
            if source is None:
                return "undriven"
            if source[0] == "PIN":
                return source[1]
            component = source[0]
            master = design.components[component].master
            pin = "CLK" if master.startswith("ICG") else single_input(component)
            if pin is None:
                return component
        return "loop"

    def behind_buffers(net, depth=0):
        """Pins on the net, and on the nets behind buffers and inverters that it feeds."""
        found = []
        for component, pin in net_pins.get(net, []):
            found.append((component, pin))
            if depth < 8 and component != "PIN" and single_input(component) == pin:
                master = masters[design.components[component].master]
                for output, (way, _) in master.pins.items():
                    if way == "OUTPUT" and (component, output) in pin_net:
                        found += behind_buffers(pin_net[(component, output)], depth + 1)
        return found

    flops = {c.name for c in design.components.values() if "SI" in masters[c.master].pins}
    # Spare flops stay out of the chains until a fix uses them.
    if spare_prefix:
        spares = {name for name in flops if name.startswith(spare_prefix)}
        flops -= spares
        print(f"note scan: {len(spares)} spare flops out of the chains")
    listed = [name for members in chains.values() for name in members]
    report("scan", set(listed) == flops and len(listed) == len(flops),
           f"{len(set(listed))} of {len(flops)} scan flops in chains, {len(listed) - len(set(listed))} twice")

    first_stages = set()
    for port in settings["scan_async_ports"].split():
        port_net = pin_net.get(("PIN", port), port)
        first_stages.update(c for c, pin in behind_buffers(port_net) if pin == "D" and c in flops)

    mixed, broken, ends = [], [], []
    lengths = []
    for index, members in sorted(chains.items()):
        present = [name for name in members if name in design.components]
        roots = {clock_root(name) for name in present}
        if len(roots) != 1:
            mixed.append(f"{index} ({', '.join(sorted(roots))})")
        scan_in = f"{settings['scan_in_port']}[{index}]"
        scan_out = f"{settings['scan_out_port']}[{index}]"
        links = [(pin_net.get(("PIN", scan_in), scan_in), (members[0], "SI"))]
        links += [(pin_net.get((a, "QN"), ""), (b, "SI")) for a, b in zip(members, members[1:])]
        links += [(pin_net.get((members[-1], "QN"), ""), ("PIN", scan_out))]
        for net, target in links:
            if target not in behind_buffers(net):
                broken.append(f"{index} at {target[0]}")
                break
        if members[-1] in first_stages:
            ends.append(str(index))
        for first, second in zip(members, members[1:]):
            if first in first_stages and (second, "D") not in behind_buffers(pin_net.get((first, "QN"), "")):
                ends.append(f"{index} ({first} feeds the chain ahead of its second stage)")
        lengths.append(len(members))
    report("scan", not mixed, f"{len(mixed)} chains mix clock domains" + (f", first {mixed[0]}" if mixed else ""))
    report("scan", not broken, f"{len(broken)} chains not wired through" + (f", first {broken[0]}" if broken else ""))
    report("scan", not ends, f"{len(ends)} chains end on a synchronizer's first stage or split it"
           + (f" ({', '.join(ends)})" if ends else "") + f", {len(first_stages)} first stages")
    if lengths:
        print(f"note scan: chains of {min(lengths)} to {max(lengths)} flops")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed or routed DEF to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--chains", help="scan chain list written by the placement stage")
    parser.add_argument("--only", help="comma-separated checks: outline, utilization, notch, pins, macros, layers, scan")
    parser.add_argument("--spares", help="name prefix of the spare cells, whose flops join no chain")
    args = parser.parse_args()

    checks = ["outline", "utilization", "notch", "pins", "macros", "layers", "scan"]
    if args.only:
        checks = args.only.split(",")
    if "scan" in checks and not args.chains:
        parser.error("the scan check needs --chains")

    settings = read_settings(args.settings, SETTINGS)
    macro_lefs = [f"{settings['platform_dir']}/lef/{name}.lef" for name in settings["macro_names"].split()]
    layers, sites, masters = read_lef([settings["tech_lef"]] + settings["cell_lefs"].split() + macro_lefs)
    layers = [layer for layer in layers if layer.startswith("M")]
    design = read_def(args.def_file, sites, tech_via_shapes(settings["tech_lef"]))

    xs = [x for x, _ in design.outline]
    ys = [y for _, y in design.outline]
    outline = {"width": max(xs), "height": max(ys),
               "inner_x": max(xs), "inner_y": max(ys)}
    inner = [(x, y) for x, y in design.outline if 0 < x < max(xs) and 0 < y < max(ys)]
    if inner:
        outline["inner_x"], outline["inner_y"] = inner[0]

    if "outline" in checks and not check_outline(design, settings, outline):
        return 1
    if "utilization" in checks:
        check_utilization(design, masters, settings, outline)
    if "notch" in checks:
        check_notch(design, masters, outline)
    if "pins" in checks:
        check_pins(design, layers, settings, outline)
    if "macros" in checks:
        check_macros(design, masters, settings, outline)
    if "layers" in checks:
        check_layers(design, layers, settings)
    if "scan" in checks:
        check_scan(design, masters, settings, args.chains, args.spares)

    print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} failed in {', '.join(checks)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
