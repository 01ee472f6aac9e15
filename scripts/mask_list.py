#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as kdb

THREADS = 4
TILE_SIZE_UM = 20.0
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}


class InputError(Exception):
    pass


# KIT LAYER NAMES

def mask_of(name):
    """The mask a kit layer name belongs to: 'M2 pin' and 'M2.PIN' are both on M2."""
    words = name.split()
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        return " ".join(words[:-1])
    base, dot, suffix = name.rpartition(".")
    if dot and suffix.lower() in PURPOSES:
        return base
    return name


def kit_layer_names(technology_file):
    """Names by (layer, datatype), from the layer properties first and the LEF/DEF reader's map second."""
    if not os.path.isfile(technology_file):
        raise InputError(f"cannot read the technology file {technology_file}")
    technology = kdb.Technology()
    try:
        technology.load(technology_file)
    except RuntimeError as error:
        raise InputError(f"cannot read the technology file {technology_file}: {str(error).splitlines()[0]}")
    properties_file = os.path.join(os.path.dirname(os.path.abspath(technology_file)),
                                   technology.layer_properties_file)
    try:
        root = ElementTree.parse(properties_file).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"cannot read the layer properties {properties_file}: {error}")

    names = {}
    for entry in root.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", entry.findtext("name") or "").strip()
        if source and label:
            names.setdefault((int(source.group(1)), int(source.group(2))), label)
    if not names:
        raise InputError(f"no layer names in {properties_file}")

    # The reader configuration object goes away with its parent, so each step is kept.
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    for line in lefdef.layer_map.to_string().splitlines():
        if not line.strip():
            continue
        entry = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", line)
        if not entry:
            raise InputError(f"cannot parse the LEF/DEF layer map line '{line}' of {technology_file}")
        names.setdefault((int(entry.group(2)), int(entry.group(3))), entry.group(1))
    return names


# GDS

def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise InputError(f"cannot read {path}: no such file")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {str(error).splitlines()[0]}")
    top = layout.cell(top_name)
    if top is None:
        tops = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        raise InputError(f"{path} has no cell {top_name} (top cells: {tops})")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype, info.name)] = index
    return layout, top, layers


def texts_of(layout, top, index):
    """Texts of the flattened top cell as (string, x, y); the walk is skipped where no cell holds any."""
    if not any(next(iter(cell.shapes(index).each(kdb.Shapes.STexts)), None) for cell in layout.each_cell()):
        return Counter()
    return Counter((text.string, text.x, text.y) for text in kdb.Texts(top.begin_shapes_rec(index)).each())


# XOR

def xor_layers(before, after, keys):
    """Flat XOR of each layer over the top cells, in tiles on several threads; returns merged regions."""
    processor = kdb.TilingProcessor()
    processor.dbu = before["layout"].dbu
    processor.threads = THREADS
    processor.tile_size(TILE_SIZE_UM, TILE_SIZE_UM)
    results = {}
    script = []
    for number, key in enumerate(keys):
        for side, design in (("before", before), ("after", after)):
            layout = design["layout"]
            if key not in design["layers"]:
                design["layers"][key] = layout.layer(kdb.LayerInfo(key[0], key[1]))
            processor.input(f"{side}_{number}", layout, design["top"].cell_index(), design["layers"][key])
        results[key] = kdb.Region()
        processor.output(f"xor_{number}", results[key])
        script.append(f"_output(xor_{number}, before_{number} ^ after_{number})")
    processor.queue(";\n".join(script))
    processor.execute("layer XOR")

    # Tiles cut the XOR's polygons at their edges, so they are joined again before counting.
    for region in results.values():
        region.merge()
    return results


# MASK LIST

def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def write_list(path, args, rows, changed_masks, text_layers, outside):
    header = ["Layer", "GDS", "Mask", "Changed", "XOR area (um2)", "Polygons", "Texts"]
    table_rows = [[row["name"], f"{row['layer']}/{row['datatype']}", row["mask"],
                   "yes" if row["polygons"] else "texts" if row["texts"] else "no",
                   f"{row['area']:.6f}", row["polygons"], row["texts"]]
                  for row in rows]
    lines = [f"Masks changed: {', '.join(changed_masks) or 'none'}"]
    if text_layers:
        lines.append(f"Texts changed alone: {', '.join(text_layers)}")
    if outside:
        lines.append(f"Outside the allowed set: {', '.join(outside)}")
    lines += [
        "",
        f"Before {args.before}, after {args.after}, top cell {args.top}, "
        f"allowed to change: {', '.join(args.allow) or 'none'}.",
        "",
        rst_table(header, table_rows),
    ]
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def compare(args):
    names = kit_layer_names(args.tech)
    masks = {mask_of(name).lower() for name in names.values()}
    unknown = [name for name in args.allow if name.lower() not in masks]
    if unknown:
        raise InputError(f"allowed layers not in the kit's map: {', '.join(unknown)}")

    before_layout, before_top, before_layers = read_gds(args.before, args.top)
    after_layout, after_top, after_layers = read_gds(args.after, args.top)
    if abs(before_layout.dbu - after_layout.dbu) > 1e-12:
        raise InputError(f"different database units: {before_layout.dbu:g} um in {args.before}, "
                         f"{after_layout.dbu:g} um in {args.after}")

    unmapped = []
    for path, layers in ((args.before, before_layers), (args.after, after_layers)):
        for layer, datatype, name in sorted(layers):
            if layer < 0 or datatype < 0 or (layer, datatype) not in names:
                label = f"{layer}/{datatype}" if layer >= 0 else f"'{name}'"
                unmapped.append(f"{label} in {path}")
    if unmapped:
        raise InputError(f"layers without a name in the kit's map: {'; '.join(unmapped)}")

    keys = sorted(set(before_layers) | set(after_layers))
    before = {"layout": before_layout, "top": before_top, "layers": before_layers}
    after = {"layout": after_layout, "top": after_top, "layers": after_layers}
    regions = xor_layers(before, after, keys)

    area_unit = before_layout.dbu ** 2
    rows = []
    for key in keys:
        before_texts = texts_of(before_layout, before_top, before["layers"][key])
        after_texts = texts_of(after_layout, after_top, after["layers"][key])
        text_changes = (before_texts - after_texts) + (after_texts - before_texts)
        region = regions[key]
        extent = region.bbox()
        for _, x, y in text_changes:
            extent += kdb.Point(x, y)
        name = names[key[:2]]
        rows.append({
            "layer": key[0], "datatype": key[1], "name": name, "mask": mask_of(name),
            "area": region.area() * area_unit, "polygons": region.count(), "texts": sum(text_changes.values()),
            "changed": region.count() > 0 or bool(text_changes),
            "extent": extent.to_dtype(before_layout.dbu),
        })
    return rows


def main():
    parser = argparse.ArgumentParser(
        description="XORs two GDS files layer by layer over the flattened top cell and lists the changed masks.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--tech", required=True,
                        help="the kit's KLayout technology file; its layer properties file lies beside it")
    parser.add_argument("--allow", default="",
                        help="comma-separated masks that may change, e.g. M1,M2,M3,M4,V1,V2,V3; "
                             "a mask covers every purpose of its layer (drawing, pin, label)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    args.allow = [name.strip() for name in args.allow.split(",") if name.strip()]

    start = time.time()
    if os.path.exists(args.output):
        os.remove(args.output)
    try:
        rows = compare(args)
    except InputError as error:
        print(f"MASK LIST ERROR: {error}", file=sys.stderr)
        return 2

    changed = [row for row in rows if row["changed"]]
    # Texts make no mask, so a layer whose texts alone differ is listed apart. It
    # still fails outside the allowed set, since texts move only with cells.
    changed_masks = list(dict.fromkeys(row["mask"] for row in changed if row["polygons"]))
    text_layers = [f"{row['name']} {row['layer']}/{row['datatype']}" for row in changed if not row["polygons"]]
    allowed = {name.lower() for name in args.allow}
    outside = [f"{row['name']} {row['layer']}/{row['datatype']}" for row in changed
               if row["mask"].lower() not in allowed]
    write_list(args.output, args, rows, changed_masks, text_layers, outside)

    print(f"mask list: {len(rows)} layers compared in {time.time() - start:.0f} s, {len(changed)} changed, "
          f"written to {args.output}")
    for row in changed:
        extent = row["extent"]
        print(f"  changed {row['name']} {row['layer']}/{row['datatype']}: XOR {row['area']:.6f} um2 "
              f"in {row['polygons']} polygons, {row['texts']} texts, within ({extent.left:g}, {extent.bottom:g}) "
              f"to ({extent.right:g}, {extent.top:g}) um")
    if outside:
        print(f"MASK LIST FAIL: layers outside the allowed set ({', '.join(args.allow) or 'none'}) changed: "
              f"{', '.join(outside)}")
        return 1
    print(f"MASK LIST PASS: masks changed: {', '.join(changed_masks) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
