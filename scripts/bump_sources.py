#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import read_def, read_lef, read_settings

SETTINGS = ["tech_lef", "cell_lefs", "bump_pitch", "bump_size", "vdd_bump_offset",
            "bump_layer", "bump_points_per_strap"]


def inside_outline(box, outline):
    """The box lies wholly within the die, the notch left out."""
    x1, y1, x2, y2 = box
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    if x1 < min(xs) or y1 < min(ys) or x2 > max(xs) or y2 > max(ys):
        return False
    inner = [(x, y) for x, y in outline if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    return not any(x2 > inner_x and y2 > inner_y for inner_x, inner_y in inner)


def main():
    parser = argparse.ArgumentParser(description="Writes the bumps over the outline as sign-off power sources.")
    parser.add_argument("def_file", help="a DEF with the outline and the supply grid")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings, SETTINGS)
    _, sites, _ = read_lef([settings["tech_lef"]] + settings["cell_lefs"].split())
    design = read_def(args.def_file, sites)
    pitch = float(settings["bump_pitch"])
    size = float(settings["bump_size"])
    layer = settings["bump_layer"]
    points = int(settings["bump_points_per_strap"])
    width = max(x for x, _ in design.outline)
    height = max(y for _, y in design.outline)

    # BUMPS
    # The array is staggered: VSS bumps sit half a pitch up and to the right
    # of the VDD bumps. Only bumps wholly over the die feed the block.
    first = {"VDD": float(settings["vdd_bump_offset"])}
    first["VSS"] = first["VDD"] + pitch / 2
    sources = {"VDD": [], "VSS": []}
    counts = {"VDD": 0, "VSS": 0}
    for net, offset in first.items():
        x = offset
        while x + size / 2 <= width:
            y = offset
            while y + size / 2 <= height:
                pad = (x - size / 2, y - size / 2, x + size / 2, y + size / 2)
                if inside_outline(pad, design.outline):
                    counts[net] += 1

                    # Feed points on every strap under the pad, spread along it.
                    straps = [shape for shape in design.special.get(net, [])
                              if shape[0] == layer and shape[1] < pad[2] and pad[0] < shape[3]
                              and shape[2] < pad[3] and pad[1] < shape[4]]
                    if not straps:
                        sys.exit(f"no {layer} strap of {net} under the bump at ({x:.1f}, {y:.1f})")
                    for strap in straps:
                        centre = (strap[1] + strap[3]) / 2
                        low = max(pad[1], strap[2])
                        high = min(pad[3], strap[4])
                        for step in range(points):
                            along = low + (high - low) * (step + 0.5) / points
                            sources[net].append((centre, along))
                y += pitch
            x += pitch

    with open(args.output, "w") as output:
        output.write("# Written by scripts/bump_sources.py from the layout's outline and grid.\n")
        output.write(f"# Bumps over the outline: {counts['VDD']} VDD, {counts['VSS']} VSS.\n")
        output.write("[power]\n")
        for net, feeds in sources.items():
            output.write(f"sources.{net} = [\n")
            for x, y in feeds:
                output.write(f'  ["{layer}", {x:.3f}, {y:.3f}],\n')
            output.write("]\n")
    print(f"{counts['VDD']} VDD and {counts['VSS']} VSS bumps, "
          f"{len(sources['VDD'])} and {len(sources['VSS'])} feed points, in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
