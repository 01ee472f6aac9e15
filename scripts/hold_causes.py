#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

SCENES = ("func_slow", "func_fast", "shift_slow", "shift_fast")
START_KINDS = {"register", "macro", "gate", "port", "other"}
END_KINDS = {"scan", "data", "macro", "gate", "port", "logic"}
SCENE_FIELDS = ("slack", "chain", "own", "without")
BUFFER_COLUMNS = ["buffer", "cell", "chain", "depth", "chain_buffers", "start", "start_kind", "exits", "endpoint",
                  "endpoint_kind", "path_start", "path_start_kind", "binding"] + \
    [f"{field}_{scene}" for scene in SCENES for field in SCENE_FIELDS] + \
    ["launch_leaf", "capture_leaf", "skew", "hold_skew", "skew_scene"]
HOP_COLUMNS = ["capture", "launch", "launch_kind", "hold_buffers", "launch_leaf", "capture_leaf", "skew", "hold_skew"]
CHECK_COLUMNS = ["exit", "scene", "slack", "chain", "estimate", "removed"]
CAUSES = ("scan hop, same leaf", "scan hop, different leaf", "macro clock arrival", "functional register to register",
          "port paths", "clock gate enables", "other")
SCAN_CAUSES = CAUSES[:2]
# Scenes within this of the least slack bind as well, as in the stage.
TIE_PS = 0.05
HOLD_MARGIN_PS = 10.0
HOLD_UNCERTAINTY_PS = 8.0

parser = argparse.ArgumentParser(description="Sums the hold buffers of a routed layout by cause, binding scene and delay.")
parser.add_argument("raw", help="the buffer table of the hold-cause stage")
parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF, whose hold buffers the table must hold")
parser.add_argument("--hops", help="the stage's table of every scan hop")
parser.add_argument("--check", help="the stage's check of the estimate by removal")
parser.add_argument("--name", default="", help="the layout's name in the run records")
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL hold_causes: {message}")
    sys.exit(1)


def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def count(text, where, least):
    if not re.fullmatch(r"\d+", text) or int(text) < least:
        fail(f"{where}: '{text}' is not a count of at least {least}")
    return int(text)


def read_table(path, header_pattern, columns):
    """The header's groups and one dict a line, each line with its place for messages."""
    path = Path(path)
    if not path.is_file():
        fail(f"no table {path}")
    lines = path.read_text().splitlines()
    if len(lines) < 3:
        fail(f"{path} holds no lines")
    header = re.fullmatch(header_pattern, lines[0])
    if not header:
        fail(f"{path}:1: not a header of the hold-cause stage")
    if lines[1].split("\t") != columns:
        fail(f"{path}:2: the columns are not {' '.join(columns)}")
    rows = []
    for index, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}:{index}: {len(fields)} fields, not {len(columns)}")
        row = dict(zip(columns, fields))
        row["where"] = f"{path}:{index}"
        rows.append(row)
    return header.groups(), rows


# BUFFER TABLE
(layout, parasitics, stated), rows = read_table(
    arguments.raw, r"# layout (\S+), parasitics (\S+), hold buffers (\d+)", BUFFER_COLUMNS)
names = set()
for row in rows:
    where = row["where"]
    if row["buffer"] in names:
        fail(f"{where}: {row['buffer']} comes twice")
    names.add(row["buffer"])
    row["depth"] = count(row["depth"], where, 1)
    row["chain_buffers"] = count(row["chain_buffers"], where, row["depth"])
    row["exits"] = count(row["exits"], where, 0)
    if row["start_kind"] not in START_KINDS:
        fail(f"{where}: unknown start kind '{row['start_kind']}'")
    timed = row["binding"] != "-"
    if timed:
        if row["endpoint_kind"] not in END_KINDS or row["path_start_kind"] not in START_KINDS:
            fail(f"{where}: unknown endpoint or path start kind")
        if any(scene not in SCENES for scene in row["binding"].split("+")):
            fail(f"{where}: unknown binding '{row['binding']}'")
    elif any(row[key] != "-" for key in ("endpoint", "endpoint_kind", "path_start", "path_start_kind")):
        fail(f"{where}: an endpoint without a binding scene")
    values = {}
    for scene in SCENES:
        values[scene] = {field: number(row[f"{field}_{scene}"], where) for field in SCENE_FIELDS}
        if len({values[scene][key] is None for key in ("slack", "chain", "without")}) > 1:
            fail(f"{where}: {scene} is partly empty")
    row["scenes"] = values
    row["skew"] = number(row["skew"], where)
    row["hold_skew"] = number(row["hold_skew"], where)
    if row["skew_scene"] != "-" and row["skew_scene"] not in SCENES:
        fail(f"{where}: unknown skew scene '{row['skew_scene']}'")

    # The binding scenes must be those at the least slack without the chain
    timed_scenes = {scene: value["without"] for scene, value in values.items() if value["without"] is not None}
    if timed != bool(timed_scenes):
        fail(f"{where}: binding '{row['binding']}' against {len(timed_scenes)} timed scenes")
    if timed:
        least = min(timed_scenes.values())
        expected = [scene for scene in SCENES if scene in timed_scenes and timed_scenes[scene] < least + TIE_PS]
        if expected != row["binding"].split("+"):
            fail(f"{where}: binding '{row['binding']}', but the least slack without the chain is in {'+'.join(expected)}")
        row["least"] = least
    else:
        row["least"] = None

if len(rows) != int(stated):
    fail(f"{arguments.raw} states {stated} buffers and holds {len(rows)}")

# HOLD BUFFERS IN THE DEF
# Counted as the power breakdown counts them: delay cells and the instances
# that hold repair named, without the spares.
def_path = Path(arguments.def_path)
if not def_path.is_file():
    fail(f"no DEF {def_path}")
in_def = set()
inside = False
with open(def_path) as stream:
    for line in stream:
        if line.startswith("COMPONENTS "):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line) if inside else None
        if match:
            name = match.group(1).replace("\\", "")
            if (name.startswith("hold") or match.group(2).startswith("HB")) and not name.startswith("spare_"):
                in_def.add(name)
if not in_def:
    fail(f"no hold buffers in {def_path}")
in_table = {name.replace("\\", "") for name in names}
if in_table != in_def:
    missing = sorted(in_def - in_table)
    extra = sorted(in_table - in_def)
    fail(f"{len(rows)} buffers in the table against {len(in_def)} in {def_path}: "
         f"{len(missing)} missing{' such as ' + missing[0] if missing else ''}, "
         f"{len(extra)} not in the DEF{' such as ' + extra[0] if extra else ''}")

# SCAN HOPS AND CHECK
hops = []
if arguments.hops:
    (hop_layout, hop_scene), hops = read_table(arguments.hops, r"# layout (\S+), scene (\S+)", HOP_COLUMNS)
    if hop_layout != layout or hop_scene not in SCENES:
        fail(f"{arguments.hops} is of {hop_layout} in {hop_scene}, not of {layout}")
    for hop in hops:
        if hop["launch_kind"] not in START_KINDS:
            fail(f"{hop['where']}: unknown launch kind '{hop['launch_kind']}'")
        hop["hold_buffers"] = count(hop["hold_buffers"], hop["where"], 0)
        hop["skew"] = number(hop["skew"], hop["where"])
        hop["hold_skew"] = number(hop["hold_skew"], hop["where"])

checks = []
if arguments.check:
    (check_layout, removed_count, held_count, held_chains), checks = read_table(
        arguments.check, r"# layout (\S+), placement-estimated wires, (\d+) hold buffers removed, (\d+) stayed in, "
        r"(\d+) chains left out", CHECK_COLUMNS)
    if check_layout != layout or int(removed_count) != len(rows):
        fail(f"{arguments.check} removed {removed_count} buffers of {check_layout}, not the table's {len(rows)} of {layout}")
    for check in checks:
        if check["scene"] not in SCENES:
            fail(f"{check['where']}: unknown scene '{check['scene']}'")
        for key in ("slack", "chain", "estimate", "removed"):
            check[key] = number(check[key], check["where"])
        if None in (check["slack"], check["chain"], check["estimate"]):
            fail(f"{check['where']}: no slack with the buffers")


# CAUSES
def cause_of(row):
    start = row["path_start_kind"] if row["binding"] != "-" else row["start_kind"]
    end = row["endpoint_kind"]
    if end == "scan" and start == "register":
        return SCAN_CAUSES[0] if row["launch_leaf"] == row["capture_leaf"] else SCAN_CAUSES[1]
    if "macro" in (start, end):
        return "macro clock arrival"
    if end == "gate":
        return "clock gate enables"
    if "port" in (start, end):
        return "port paths"
    if start == "register" and end == "data":
        return "functional register to register"
    return "other"


BANDS = (f"below -{HOLD_UNCERTAINTY_PS:g}", f"-{HOLD_UNCERTAINTY_PS:g} to 0", f"0 to {HOLD_MARGIN_PS:g}",
         f"{HOLD_MARGIN_PS:g} and over", "untimed")


def band_of(least):
    if least is None:
        return BANDS[4]
    if least < -HOLD_UNCERTAINTY_PS:
        return BANDS[0]
    if least < 0:
        return BANDS[1]
    if least < HOLD_MARGIN_PS:
        return BANDS[2]
    return BANDS[3]


def binding_of(row):
    if row["binding"] == "-":
        return "none", "none"
    scenes = row["binding"].split("+")
    modes = sorted({scene.split("_")[0] for scene in scenes})
    corners = sorted({scene.split("_")[1] for scene in scenes}, reverse=True)
    return " and ".join(modes), " and ".join(corners)


for row in rows:
    row["cause"] = cause_of(row)
    row["band"] = band_of(row["least"])
    row["mode"], row["corner"] = binding_of(row)
    row["short_in"] = [scene for scene in SCENES
                       if row["scenes"][scene]["without"] is not None and row["scenes"][scene]["without"] < 0]

# REPORT
out = []


def table(title, head, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(head, *body)]
    out.append(title)
    for cells in [head] + body:
        out.append("  ".join(str(cell).ljust(width) if position == 0 else str(cell).rjust(width)
                             for position, (cell, width) in enumerate(zip(cells, widths))).rstrip())
    out.append("")


def delay_sum(group, scene):
    return f"{sum(row['scenes'][scene]['own'] or 0.0 for row in group):.0f}"


def median(values):
    values = [value for value in values if value is not None]
    if not values:
        return "-"
    text = f"{statistics.median(values):.1f}"
    return "0.0" if text == "-0.0" else text


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


total = len(rows)
chains = Counter(row["chain"] for row in rows)
out.append(f"# Written by scripts/hold_causes.py from the hold-cause stage's tables of {layout} "
           f"({parasitics}).")
out.append(f"layout: {arguments.name or layout}, {total} hold buffers (delay cells and hold repair's own instances, "
           f"as in {def_path}) in {len(chains)} chains")
out.append("Slack without a chain: the slack of the worst hold path through the chain's exit less the chain's delay "
           "on it, from the input of its first buffer to the pin after its last. The wire that would join driver and "
           "load directly, and the driver's load and the capture pin's slew without the chain, are not modelled.")
out.append("")

by_cause = defaultdict(list)
for row in rows:
    by_cause[row["cause"]].append(row)
body = []
for cause in CAUSES:
    group = by_cause.get(cause, [])
    body.append([cause, len(group), percent(len(group), total), len({row["chain"] for row in group}),
                 delay_sum(group, "func_fast"), delay_sum(group, "func_slow"),
                 sum(1 for row in group if row["short_in"])])
body.append(["total", total, "100.0%", len(chains), delay_sum(rows, "func_fast"), delay_sum(rows, "func_slow"),
             sum(1 for row in rows if row["short_in"])])
table("Hold buffers by cause (delay in ps: each buffer's share of its worst path, summed; short: fails hold in "
      "some scene without its chain)",
      ["cause", "buffers", "share", "chains", "delay_func_fast", "delay_func_slow", "short"], body)

modes = ["func", "shift", "func and shift", "none"]
corners = ["fast", "slow", "slow and fast", "none"]
body = []
for mode in modes:
    cells = [sum(1 for row in rows if row["mode"] == mode and row["corner"] == corner) for corner in corners]
    if sum(cells):
        body.append([mode] + cells + [sum(cells)])
table(f"Buffers by binding mode and corner (least slack without the chain, ties within {TIE_PS} ps)",
      ["mode"] + corners + ["total"], body)

body = [[cause] + [sum(1 for row in by_cause.get(cause, []) if row["band"] == band) for band in BANDS]
        for cause in CAUSES]
body.append(["total"] + [sum(1 for row in rows if row["band"] == band) for band in BANDS])
table(f"Buffers by least slack without the chain (ps; hold uncertainty {HOLD_UNCERTAINTY_PS:g}, "
      f"repair margin {HOLD_MARGIN_PS:g})", ["cause"] + list(BANDS), body)

short_sets = Counter(" ".join(row["short_in"]) or "none" for row in rows)
table("Scenes in which the buffer's path fails hold without its chain",
      ["scenes", "buffers"], [[key, value] for key, value in short_sets.most_common()])

table("Delay inserted by scene (ps)", ["scene", "delay", "buffers_off_path"],
      [[scene, delay_sum(rows, scene), sum(1 for row in rows if row["scenes"][scene]["own"] is None)]
       for scene in SCENES])

# SCAN HOPS
BINS = ((None, -5), (-5, 0), (0, 5), (5, 10), (10, 15), (15, 20), (20, 25), (25, None))


def bin_name(low, high):
    if low is None:
        return f"<{high}"
    if high is None:
        return f">={low}"
    return f"{low}..{high}"


def histogram(values):
    values = [value for value in values if value is not None]
    return [sum(1 for value in values if (low is None or value >= low) and (high is None or value < high))
            for low, high in BINS]


scan_rows = [row for cause in SCAN_CAUSES for row in by_cause.get(cause, [])]
if scan_rows:
    body = []
    for cause in SCAN_CAUSES:
        group = by_cause.get(cause, [])
        for key in ("skew", "hold_skew"):
            body.append([f"{cause}, {key.replace('_', ' ')}"] + histogram(row[key] for row in group) +
                        [median(row[key] for row in group)])
    table("Buffered scan hops by clock skew at the fast corner (ps; skew: capture less launch arrival, midway "
          "between early and late; hold skew: late capture less early launch less the shared path's pessimism)",
          ["buffers"] + [bin_name(low, high) for low, high in BINS] + ["median"], body)

if hops:
    register_hops = [hop for hop in hops if hop["launch_kind"] == "register"]
    body = []
    for label, same in (("same leaf", True), ("different leaf", False)):
        group = [hop for hop in register_hops if (hop["launch_leaf"] == hop["capture_leaf"]) == same]
        buffered = [hop for hop in group if hop["hold_buffers"]]
        body.append([label, len(group), len(buffered), percent(len(buffered), len(group)),
                     sum(hop["hold_buffers"] for hop in group), median(hop["skew"] for hop in group),
                     median(hop["hold_skew"] for hop in group)])
    others = Counter(hop["launch_kind"] for hop in hops if hop["launch_kind"] != "register")
    table(f"Every scan hop between registers, at {hop_scene} (fed by other than a register: "
          f"{', '.join(f'{value} {key}' for key, value in sorted(others.items())) or 'none'})",
          ["leaves", "hops", "buffered", "share", "hold_buffers", "median_skew", "median_hold_skew"], body)


# MACROS AND PORTS
def macro_of(row):
    if row["path_start_kind"] == "macro":
        return f"out of {row['path_start'].rsplit('/', 1)[0]}"
    return f"into {row['endpoint'].rsplit('/', 1)[0]}"


group = by_cause.get("macro clock arrival", [])
if group:
    macros = defaultdict(list)
    for row in group:
        macros[macro_of(row)].append(row)
    body = [[macro, len(members), sum(1 for row in members if row["short_in"]), median(row["skew"] for row in members),
             median(row["hold_skew"] for row in members), median(row["least"] for row in members),
             delay_sum(members, "func_fast")]
            for macro, members in sorted(macros.items(), key=lambda item: -len(item[1]))]
    table("Macro paths by macro (ps; skew and hold skew: the macro's clock pin against the launching register's, "
          "at the fast corner)",
          ["macro", "buffers", "short", "median_skew", "median_hold_skew", "median_without", "delay_func_fast"], body)


def port_of(row):
    if row["path_start_kind"] == "port":
        name, side = row["path_start"], "in"
    elif row["endpoint_kind"] == "port":
        name, side = row["endpoint"], "out"
    else:
        name, side = row["start"], "in"
    bus = re.sub(r"\[\d+\]$", "", name)
    return f"{bus} ({side})", name


group = by_cause.get("port paths", [])
if group:
    ports = defaultdict(list)
    for row in group:
        ports[port_of(row)[0]].append(row)
    body = [[port, len(members), len({port_of(row)[1] for row in members}), sum(1 for row in members if row["short_in"]),
             median(row["least"] for row in members), delay_sum(members, "func_fast"),
             " ".join(sorted({row["binding"] for row in members}))]
            for port, members in sorted(ports.items(), key=lambda item: -len(item[1]))]
    table("Port paths by port (ps)", ["port", "buffers", "bits", "short", "median_without", "delay_func_fast",
                                      "binding"], body)

# CHECK OF THE ESTIMATE
if checks:
    body = []
    for scene in SCENES:
        group = [check for check in checks if check["scene"] == scene and check["removed"] is not None]
        if not group:
            continue
        errors = sorted(check["removed"] - check["estimate"] for check in group)
        rank = lambda share: errors[int(share * (len(errors) - 1))]
        body.append([scene, len(group), f"{statistics.median(errors):.1f}", f"{rank(0.05):.1f}", f"{rank(0.95):.1f}",
                     sum(1 for check in group if check["estimate"] < 0), sum(1 for check in group if check["removed"] < 0),
                     sum(1 for check in group if check["estimate"] < HOLD_MARGIN_PS),
                     sum(1 for check in group if check["removed"] < HOLD_MARGIN_PS)])
    table("Check of the estimate: chain exits on placement-estimated wires, every hold buffer removed at once "
          f"(ps; error: removed less estimate; {held_count} buffers that the repair may not remove stayed in, "
          f"and their {held_chains} chains are left out)",
          ["scene", "exits", "median_error", "5%", "95%", "short_estimated", "short_removed",
           f"under_{HOLD_MARGIN_PS:g}_estimated", f"under_{HOLD_MARGIN_PS:g}_removed"], body)

# STRUCTURE
table("Chains by size", ["buffers", "chains"],
      [[size, sum(1 for length in chains.values() if length == size)] for size in sorted(set(chains.values()))])
kinds = Counter((row["path_start_kind"], row["endpoint_kind"]) for row in rows)
table("Start and end of each buffer's binding path", ["start", "end", "buffers"],
      [[start, end, value] for (start, end), value in kinds.most_common()])
cells = Counter(row["cell"] for row in rows)
table("Cells", ["cell", "buffers"], [[cell, value] for cell, value in cells.most_common()])

Path(arguments.output).write_text("\n".join(out))
print("\n".join(out))
