#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from layout_files import read_settings

SETTINGS = ["platform_dir", "tech_lef", "cell_lefs", "macro_names", "gds_files", "klayout_tech",
            "gds_allow_empty"]


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            names.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings, SETTINGS)
    macro_lefs = [f"{settings['platform_dir']}/lef/{name}.lef" for name in settings["macro_names"].split()]
    lefs = [settings["tech_lef"]] + settings["cell_lefs"].split() + macro_lefs
    allow_empty = re.compile(settings["gds_allow_empty"])

    # DEF WITH THE PLATFORM'S LAYER MAP
    # The LEF files are named by absolute path, since the technology file
    # would look for them beside the DEF and drop the vias with a warning.
    technology = kdb.Technology()
    technology.load(settings["klayout_tech"])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # The LEF views of the cells are emptied and filled from the cells' GDS.
    masters = lef_macros(lefs)
    used = {layout.cell(index).name for index in top.called_cells()}
    for name in used & masters:
        layout.cell(name).clear()
    for path in settings["gds_files"].split():
        layout.read(path)

    empty = sorted(name for name in used & masters
                   if layout.cell(name).bbox().empty() and not allow_empty.fullmatch(name))
    if empty:
        sys.exit(f"no layout for {len(empty)} cells, first {empty[0]}")
    blank = sorted(name for name in used & masters if layout.cell(name).bbox().empty())
    if blank:
        print(f"left as black boxes: {', '.join(blank)}")

    # TOP CELL ALONE
    result = kdb.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)
    result.write(args.output)
    print(f"wrote {args.output}: {len(used)} cells under {top.name}")


if __name__ == "__main__":
    main()
