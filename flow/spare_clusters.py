import argparse
import fnmatch
import re
import sys

import numpy


# PLAN
def read_plan(path):
    grid = {}
    regions = []
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "grid":
            grid[words[1]] = [float(value) for value in words[2:]]
        elif words[0] == "region":
            regions.append((words[1], words[2:]))
    return grid, regions


# START LAYOUT
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [(int(x) / units, int(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"^DIEAREA(.*?);", text, re.M).group(1))]
    rows = [(int(x) / units, int(y) / units, int(count), int(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    cells = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
        cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    pins_section = text[text.index("\nPINS"):text.index("\nEND PINS")]
    pins = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\+ PLACED \( (-?\d+) (-?\d+) \)", pins_section)]
    return die, rows, cells, pins


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def segment_distance(px, py, segment):
    (x0, y0), (x1, y1) = segment
    cx = numpy.clip(px, min(x0, x1), max(x0, x1))
    cy = numpy.clip(py, min(y0, y1), max(y0, y1))
    return numpy.hypot(px - cx, py - cy)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    grid, regions = read_plan(args.plan)
    die, rows, cells, pins = read_def(args.start_def)
    sizes = macro_sizes(args.macro_lef)
    site_height = min(b[1] - a[1] for a, b in zip(sorted(rows, key=lambda r: r[1]), sorted(rows, key=lambda r: r[1])[1:])
                      if b[1] > a[1])

    # SITES
    site_x = []
    site_y = []
    for x, y, count, step in rows:
        site_x.append(x + step / 2 + step * numpy.arange(count))
        site_y.append(numpy.full(count, y + site_height / 2))
    site_x = numpy.concatenate(site_x)
    site_y = numpy.concatenate(site_y)

    # Raster of the rows, one step a site, for the free-box test.
    step = rows[0][3]
    columns = int(round(max(x for x, _ in die) / step)) + 2
    lines = int(round(max(y for _, y in die) / site_height)) + 2
    on_rows = numpy.zeros((lines, columns), dtype=numpy.int32)
    for x, y, count, _ in rows:
        first = int(round(x / step))
        on_rows[int(round(y / site_height)), first:first + count] = 1
    summed = numpy.pad(on_rows.cumsum(0).cumsum(1), ((1, 0), (1, 0)))

    def box_on_rows(x, y, half):
        i0, i1 = int(round((x - half) / step)), int(round((x + half) / step))
        j0, j1 = int(round((y - half) / site_height)), int(round((y + half) / site_height))
        if i0 < 0 or j0 < 0 or i1 >= columns or j1 >= lines:
            return False
        total = summed[j1, i1] - summed[j0, i1] - summed[j1, i0] + summed[j0, i0]
        return total == (i1 - i0) * (j1 - j0)

    # PIN EDGES
    # An edge of the outline carries pins if any pin lies on it.
    edges = list(zip(die, die[1:] + die[:1]))
    pin_edges = set()
    for px, py in pins:
        distances = [float(segment_distance(px, py, edge)) for edge in edges]
        pin_edges.add(int(numpy.argmin(distances)))
    pin_edges = [edges[index] for index in sorted(pin_edges)]

    # MACRO PIN CHANNELS
    # Two macros of one row that face each other across a gap below the
    # channel limit share a pin channel. It runs the macros' height, and on to
    # the core's edge where the macros stand within a few microns of it.
    macros = []
    for name, (master, x, y) in cells.items():
        if master in sizes:
            width, height = sizes[master]
            macros.append((x, y, x + width, y + height))
    core = (min(x for x, _, _, _ in rows), min(y for _, y, _, _ in rows),
            max(x + count * s for x, _, count, s in rows), max(y for _, y, _, _ in rows) + site_height)
    channel_gap = grid["channel_gap_um"][0]
    channels = []
    for left in macros:
        for right in macros:
            gap = right[0] - left[2]
            if abs(left[1] - right[1]) < 0.01 and 1.0 < gap <= channel_gap:
                bottom = core[1] if left[1] - core[1] < 3.0 else left[1]
                top = core[3] if core[3] - left[3] < 3.0 else left[3]
                channels.append((left[2], bottom, right[0], top))

    def in_channel(x, y, margin):
        inside = numpy.zeros(numpy.shape(x), dtype=bool)
        for x0, y0, x1, y1 in channels:
            inside |= (x >= x0 - margin) & (x <= x1 + margin) & (y >= y0 - margin) & (y <= y1 + margin)
        return inside

    # CANDIDATE CENTRES
    clearance = grid["pin_edge_clearance_um"][0]
    half = grid["free_box_um"][0] / 2
    lattice = grid["lattice_um"][0]
    candidates = []
    for x in numpy.arange(core[0], core[2], lattice):
        for y in numpy.arange(core[1], core[3], lattice):
            if in_channel(x, y, grid["channel_margin_um"][0]):
                continue
            if any(segment_distance(x, y, edge) < clearance for edge in pin_edges):
                continue
            if box_on_rows(x, y, half):
                candidates.append((round(x, 3), round(y, 3)))
    candidates = numpy.array(candidates)

    def nearest_candidate(x, y):
        distance = numpy.abs(candidates[:, 0] - x) + numpy.abs(candidates[:, 1] - y)
        index = int(numpy.argmin(distance))
        return tuple(candidates[index]), float(distance[index])

    clusters = []

    def add(point, source):
        if point not in [c[0] for c in clusters]:
            clusters.append((point, source))

    # STAGGERED GRID
    # Rows of centres half a pitch apart, every other row shifted by half a
    # pitch: each centre then serves a diamond, the shape of a Manhattan
    # distance, and the grid needs half the centres of a square one.
    pitch = grid["pitch_um"][0]
    origin_x, origin_y = grid["origin_um"]
    snap = grid["snap_um"][0]
    for line, y in enumerate(numpy.arange(core[1] + origin_y, core[3], pitch / 2)):
        for x in numpy.arange(core[0] + origin_x + (line % 2) * pitch / 2, core[2], pitch):
            point, distance = nearest_candidate(x, y)
            if distance <= snap:
                add(point, "grid")

    # DENSE REGIONS
    # One more cluster at the middle of the registers of each region where a
    # fix is most likely.
    for region, patterns in regions:
        points = [(x, y) for name, (master, x, y) in cells.items()
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not points:
            sys.exit(f"spare clusters: region {region} matches no cell")
        point, _ = nearest_candidate(float(numpy.median([p[0] for p in points])),
                                     float(numpy.median([p[1] for p in points])))
        add(point, region)
        print(f"region {region}: {len(points)} registers, cluster at {point[0]:.2f} {point[1]:.2f}")

    # FILL
    # Outside the channels no site may lie farther than the target from a
    # centre; a cluster goes to the candidate nearest the worst site.
    target = grid["outside_channel_distance_um"][0]
    outside = ~in_channel(site_x, site_y, 0.0)

    def distances():
        best = numpy.full(site_x.shape, numpy.inf)
        for (x, y), _ in clusters:
            numpy.minimum(best, numpy.abs(site_x - x) + numpy.abs(site_y - y), out=best)
        return best

    while True:
        best = distances()
        worst = int(numpy.argmax(numpy.where(outside, best, 0)))
        if best[worst] <= target:
            break
        point, _ = nearest_candidate(site_x[worst], site_y[worst])
        if point in [c[0] for c in clusters]:
            sys.exit(f"spare clusters: the site at {site_x[worst]:.2f} {site_y[worst]:.2f} is "
                     f"{best[worst]:.1f} um from every allowed centre")
        add(point, "fill")

    best = distances()
    worst_all = int(numpy.argmax(best))
    worst_outside = int(numpy.argmax(numpy.where(outside, best, 0)))
    with open(args.output, "w") as output:
        for index, ((x, y), source) in enumerate(clusters):
            output.write(f"c{index:02d} {x:.3f} {y:.3f} {source}\n")
    print(f"{len(clusters)} clusters: " + ", ".join(f"{sum(1 for c in clusters if c[1] == s)} {s}"
                                                    for s in dict.fromkeys(c[1] for c in clusters)))
    print(f"{len(channels)} pin channels, {len(pin_edges)} pin edges, {len(candidates)} candidate centres")
    print(f"largest distance {best[worst_all]:.2f} um at {site_x[worst_all]:.2f} {site_y[worst_all]:.2f}, "
          f"outside the channels {best[worst_outside]:.2f} um at {site_x[worst_outside]:.2f} {site_y[worst_outside]:.2f}")


if __name__ == "__main__":
    main()
