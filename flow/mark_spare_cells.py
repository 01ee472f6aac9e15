import argparse
import fnmatch
import re
import sys

import matplotlib
matplotlib.use("Agg")
import matplotlib.image as image
import matplotlib.pyplot as plt
import numpy

parser = argparse.ArgumentParser()
parser.add_argument("picture", help="layout picture of the final DEF")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--plan", required=True, help="spare cell plan, for the name prefix")
parser.add_argument("--used", help="lines 'used INSTANCE ...' of the spares that a fix connects")
parser.add_argument("--revision", help="name pattern of the revision bits' tie cells, marked in cyan")
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL mark_spare_cells: {message}")
    sys.exit(1)


prefix = None
with open(arguments.plan) as source:
    for line in source:
        fields = line.split("#", 1)[0].split()
        if fields[:1] == ["prefix"]:
            prefix = fields[1]
if prefix is None:
    fail(f"{arguments.plan} gives no prefix")

# PLACES OF THE SPARES
units = None
die = None
places = {}
revision_places = {}
in_components = False
with open(arguments.def_file) as source:
    for line in source:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components and line.lstrip().startswith("-"):
            name = line.split()[1].replace("\\", "")
            found = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if name.startswith(prefix) and found:
                places[name] = (float(found.group(1)), float(found.group(2)))
            elif arguments.revision and found and fnmatch.fnmatchcase(name, arguments.revision):
                revision_places[name] = (float(found.group(1)), float(found.group(2)))
if units is None or die is None:
    fail(f"{arguments.def_file} gives no units or die area")
if not places:
    fail(f"no placed cell of {arguments.def_file} starts with {prefix}")
if arguments.revision and not revision_places:
    fail(f"no placed cell of {arguments.def_file} matches {arguments.revision}")

used = []
if arguments.used:
    with open(arguments.used) as source:
        for line in source:
            fields = line.split("#", 1)[0].split()
            if fields[:1] == ["used"] and len(fields) >= 2:
                used.append(fields[1])
    missing = [name for name in used if name not in places]
    if not used or missing:
        fail(f"{arguments.used} names no spare, or spares not in the DEF: {', '.join(missing[:3])}")

# CLUSTER CENTRES
clusters = {}
for name, place in places.items():
    clusters.setdefault(name[len(prefix):].split("_")[0], []).append(place)
centres = {cluster: (sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
           for cluster, members in clusters.items()}

# DIE IN THE PICTURE
# The die outline is drawn in a grey of its own; its extent maps the die.
pixels = image.imread(arguments.picture)
outline = numpy.all(numpy.abs(pixels[:, :, :3] - numpy.array([0.314, 0.314, 0.322])) < 0.01, axis=2)
rows = numpy.where(outline.any(axis=1))[0]
columns = numpy.where(outline.any(axis=0))[0]
if len(rows) < 2 or len(columns) < 2:
    fail(f"no die outline found in {arguments.picture}")
left, right, top, bottom = columns.min(), columns.max(), rows.min(), rows.max()

def pixel(x, y):
    return (left + (x - die[0]) / (die[2] - die[0]) * (right - left),
            bottom - (y - die[1]) / (die[3] - die[1]) * (bottom - top))


print(f"mark_spare_cells: die at pixels {left} to {right} across, {top} to {bottom} down")
figure = plt.figure(figsize=(pixels.shape[1] / 100, pixels.shape[0] / 100), dpi=100)
axes = figure.add_axes([0, 0, 1, 1])
axes.imshow(pixels)
for cluster, (x, y) in sorted(centres.items()):
    px, py = pixel(x, y)
    axes.scatter([px], [py], s=60, facecolors="none", edgecolors="yellow", linewidths=1.2)
    axes.annotate(cluster, (px, py), xytext=(5, 5), textcoords="offset points", color="yellow", fontsize=6)
for name in used:
    px, py = pixel(*places[name])
    axes.scatter([px], [py], s=30, color="red", edgecolors="white", linewidths=0.5, zorder=3)
if used:
    axes.annotate(f"red: {len(used)} spares in use", (8, pixels.shape[0] - 8), color="white", fontsize=7)
if revision_places:
    points = [pixel(*place) for place in revision_places.values()]
    axes.scatter([x for x, _ in points], [y for _, y in points], s=12, color="cyan", edgecolors="black",
                 linewidths=0.3, zorder=3)
    axes.annotate(f"yellow: spare clusters, cyan: {len(revision_places)} revision cells",
                  (8, pixels.shape[0] - 20), color="white", fontsize=7)
axes.set_axis_off()
figure.savefig(arguments.output, dpi=100)
print(f"mark_spare_cells: {len(centres)} clusters of {len(places)} cells marked, {len(used)} in use, "
      f"{len(revision_places)} revision cells")
