#!/usr/bin/env python3
import argparse
import csv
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
arguments = parser.parse_args()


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
    xs, ys, drops = [], [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [name.strip().lower() for name in next(reader, [])]
        try:
            columns = [header.index(name) for name in ("x location", "y location", "voltage")]
        except ValueError:
            fail(f"{path} has no X location, Y location and Voltage columns")
        for number, row in enumerate(reader, 2):
            try:
                x, y, voltage = (float(row[column]) for column in columns)
            except (IndexError, ValueError):
                fail(f"{path}:{number}: cannot parse {','.join(row)}")
            xs.append(x)
            ys.append(y)
            drops.append(POWER_SCALE * abs(supply - voltage))
    if not drops:
        fail(f"{path} holds no pin")
    return xs, ys, drops


outline = read_outline(arguments.def_file)
rails = {net: read_drops(Path(arguments.ir_dir) / f"{net}.voltage.csv", supply) for net, supply in RAILS.items()}

# FIGURES
nominal = RAILS["VDD"]
worst = {}
for net, (xs, ys, drops) in rails.items():
    index = max(range(len(drops)), key=drops.__getitem__)
    worst[net] = (drops[index], xs[index], ys[index])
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
for axis, (net, (xs, ys, drops)) in zip(axes, rails.items()):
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
