#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import sys
from pathlib import Path

RAILS = {"VDD": 0.7, "VSS": 0.0}    # volts at the feed points
POWER_SCALE = 1.25                  # the specification's margin on the workload's power
LIMIT_PCT = 3.0                     # of the supply, per rail
ACTIVITY = "Activity from the testbench's workload run on the final netlist, SRAM power from the specification's estimates"

parser = argparse.ArgumentParser()
parser.add_argument("ir_dir", help="folder with NET.voltage.csv for each rail")
parser.add_argument("--def", dest="def_file", required=True, help="layout for the outline")
parser.add_argument("-o", "--output", required=True)
parser.add_argument("--report", help="text report of each rail's worst drop and the power behind it")
parser.add_argument("--signoff-report", help="report.json of the sign-off run, for --report")
parser.add_argument("--activity", help="the activity file that goes with the map, for --report")
arguments = parser.parse_args()
if arguments.report and not (arguments.signoff_report and arguments.activity):
    parser.error("--report needs --signoff-report and --activity")


def fail(message):
    print(f"FAIL ir_map: {message}")
    sys.exit(1)


# OUTLINE
def read_outline(path):
    if not Path(path).is_file():
        fail(f"no layout {path}")
    units = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None or len(points) < 2:
                    break
                if len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
                return [(x / units, y / units) for x, y in points]
    fail(f"no UNITS and DIEAREA in {path}")


# DROP PER PIN
# Drop is scaled linearly with power, because static drop is proportional to current.
def read_drops(path, supply):
    if not path.is_file():
        fail(f"no voltage file {path}")
    xs, ys, drops, places = [], [], [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [name.strip().lower() for name in next(reader, [])]
        try:
            columns = [header.index(name) for name in ("x location", "y location", "voltage")]
            labels = [header.index(name) for name in ("instance", "layer")]
        except ValueError:
            fail(f"{path} has no Instance, Layer, X location, Y location and Voltage columns")
        for number, row in enumerate(reader, 2):
            try:
                x, y, voltage = (float(row[column]) for column in columns)
                instance, layer = (row[column] for column in labels)
            except (IndexError, ValueError):
                fail(f"{path}:{number}: cannot parse {','.join(row)}")
            xs.append(x)
            ys.append(y)
            drops.append(POWER_SCALE * abs(supply - voltage))
            places.append((instance.replace("\\", ""), layer))
    if not drops:
        fail(f"{path} holds no pin")
    return xs, ys, drops, places


outline = read_outline(arguments.def_file)
rails = {net: read_drops(Path(arguments.ir_dir) / f"{net}.voltage.csv", supply) for net, supply in RAILS.items()}

# FIGURES
nominal = RAILS["VDD"]
worst = {}
worst_place = {}
for net, (xs, ys, drops, places) in rails.items():
    index = max(range(len(drops)), key=drops.__getitem__)
    worst[net] = (drops[index], xs[index], ys[index])
    worst_place[net] = places[index]
    print(f"ir_map: {net} worst drop {1000 * drops[index]:.2f} mV ({100 * drops[index] / nominal:.2f}% of "
          f"{nominal} V) at ({xs[index]:.1f}, {ys[index]:.1f}) um, {len(drops)} pins, "
          f"at {POWER_SCALE} times the workload's power")
print(f"ir_map: {ACTIVITY}")

# PICTURE
try:
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
except ImportError:
    fail("matplotlib is not installed (pip install matplotlib)")

top = 1000 * max(drop for drop, _, _ in worst.values())
figure, axes = plt.subplots(1, 2, figsize=(12, 6.2), constrained_layout=True)
for axis, (net, (xs, ys, drops, _)) in zip(axes, rails.items()):
    drop, x, y = worst[net]
    points = axis.scatter(xs, ys, c=[1000 * value for value in drops], s=1, cmap="inferno_r",
                          vmin=0, vmax=top, rasterized=True)
    axis.add_patch(plt.Polygon(outline, fill=False, edgecolor="black", linewidth=1))
    axis.plot(x, y, marker="x", color="cyan", markersize=10, markeredgewidth=2)
    axis.set_title(f"{net}: worst {1000 * drop:.2f} mV ({100 * drop / nominal:.2f}% of {nominal} V)")
    axis.set_xlabel("x (um)")
    axis.set_ylabel("y (um)")
    axis.set_aspect("equal")
figure.colorbar(points, ax=axes, label="static drop (mV)", shrink=0.8)
figure.suptitle(f"Static IR drop at {POWER_SCALE} times the workload's power, limit {LIMIT_PCT:.0f}% of "
                f"{nominal} V per rail\n{ACTIVITY}")

output = Path(arguments.output)
output.parent.mkdir(parents=True, exist_ok=True)
figure.savefig(output, dpi=110)
print(f"ir_map: wrote {output}")
if not arguments.report:
    sys.exit(0)


# POWER BEHIND THE DROP
# The solver was given one power for each instance, the same for both
# rails. Their sum must be the sign-off run's power, and the run must have
# read the layout that the map is drawn on.
def read_watts(path):
    if not path.is_file():
        fail(f"no solver script {path}")
    match = re.search(r"^set ::so::watts \[list (.*)\]$", path.read_text(), re.M)
    if not match:
        fail(f"{path} gives the solver no instance power")
    values = re.findall(r'"([^"]*)" "([^"]*)"', match.group(1))
    return {name: float(watts) for name, watts in values}


watts = read_watts(Path(arguments.ir_dir) / "VDD.tcl")
if watts != read_watts(Path(arguments.ir_dir) / "VSS.tcl"):
    fail("the two rails were solved with different instance power")
solved_mw = 1000 * sum(watts.values())

try:
    signoff = json.loads(Path(arguments.signoff_report).read_text())
    figures = signoff["figures"]
    power_mw, macro_mw, workload_ns = figures["power_mw"], figures["macro_power_mw"], figures["workload_ns"]
    power_items = {item["name"]: item["text"] for item in signoff["checks"]["power"]["items"]}
    signed_inputs = signoff["inputs"]
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read the power of {arguments.signoff_report}: {error}")
if abs(solved_mw - power_mw) > 1e-3 * power_mw:
    fail(f"the solver was given {solved_mw:.2f} mW, the sign-off run reports {power_mw:.2f} mW")
# The run's inputs hold every layout that it read, the start of an ECO too,
# so the DEF is looked up under its own path.
layout_hash = hashlib.sha256(Path(arguments.def_file).read_bytes()).hexdigest()
if layout_hash != signed_inputs.get(os.path.normpath(arguments.def_file)):
    fail(f"{arguments.def_file} is not the layout that the sign-off run read")

# TEXT REPORT
rows = []
for net, (drop, x, y) in worst.items():
    instance, layer = worst_place[net]
    place = f"({x:.2f}, {y:.2f})"
    rows.append(f"{net:<5} {1000 * drop:6.2f} mV {100 * drop / nominal:5.2f}%   {1000 * drop / POWER_SCALE:6.2f} mV"
                f"   {place:<17} {layer:<6} {instance}")
limit_mv = 10 * LIMIT_PCT * nominal
lines = [
    f"Static IR drop of rems_frag at {POWER_SCALE} times the workload's power, limit {LIMIT_PCT:.0f}% of "
    f"{nominal} V ({limit_mv:.1f} mV) per rail.",
    "",
    f"Rail  At {POWER_SCALE} times       As solved   Place (um)        Layer  Instance",
    *rows,
    "",
    f"The sign-off run solved each rail at the workload's power, {solved_mw:.2f} mW over {len(watts)} instances,",
    f"of which {macro_mw:.2f} mW is in the SRAM macros. Its power check reads: {power_items.get('total', '')}.",
    f"The drops above are those solutions scaled by {POWER_SCALE}, to {POWER_SCALE * solved_mw:.2f} mW, since "
    "static drop is",
    "proportional to current. The SRAM power is what their Liberty views state plus the specification's",
    "figures for one access per port per cycle, so every figure here is an estimate.",
    "",
    f"Activity: {Path(arguments.activity).name} holds the activity that this power rests on. It is the sign-off",
    f"run's own activity of the workload on the final netlist ({workload_ns:.3f} ns), written pin by pin as SAIF",
    "from the activity file that the run gave its power analysis. No new simulation was run for it.",
    "",
    f"Drop files from {arguments.ir_dir}, sign-off {signoff.get('version', '')} with verdict "
    f"{signoff.get('verdict', '')},",
    f"on the layout {arguments.def_file} (sha256 {layout_hash[:12]}), which that run read.",
]
report = Path(arguments.report)
report.parent.mkdir(parents=True, exist_ok=True)
report.write_text("\n".join(lines) + "\n")
print(f"ir_map: wrote {report}")
