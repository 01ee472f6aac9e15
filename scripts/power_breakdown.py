#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}
CLOCK_PORTS = ("core_clk", "cfg_clk")
MACROS = ("fakeregfile_64x64", "fakeram_256x64", "fakeram7_64x256")
MACRO_CLOCK_PINS = {"clk", "rclk", "wclk"}
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

parser = argparse.ArgumentParser(description="Splits a sign-off run's power at the workload by class and by unit.")
parser.add_argument("run", help="the sign-off run's folder (power/instances.tsv, activity/activity.tcl, report.json)")
parser.add_argument("--netlist", required=True, help="the routed netlist that the run read")
parser.add_argument("--tsv", help="writes every instance's class and unit here")
parser.add_argument("--name", default="", help="the run's name in the run records")
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL power_breakdown: {message}")
    sys.exit(1)


run = Path(arguments.run)
try:
    report = json.loads((run / "report.json").read_text())
    figures = report["figures"]
    total_mw = float(figures["power_mw"])
except (OSError, ValueError, KeyError) as error:
    fail(f"no power in {run / 'report.json'}: {error}")

# NETLIST
# Flat, one instance a statement: CELL NAME ( .PIN(NET), ... );
text = Path(arguments.netlist).read_text()
body = text[text.index(");", text.index("module ")) + 2:]
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")
cells = {}
pins_of = {}
drivers = {}
loads = defaultdict(list)
for match in INSTANCE.finditer(body):
    cell, name, connections = match.groups()
    if cell in ("input", "output", "wire", "inout", "assign"):
        continue
    name = name.lstrip("\\").strip()
    cells[name] = cell
    pins_of[name] = {}
    for pin, net in PIN.findall(connections):
        net = net.lstrip("\\").strip()
        pins_of[name][pin] = net
        if pin in OUTPUT_PINS:
            drivers[net] = (name, pin)
        else:
            loads[net].append((name, pin))
if len(cells) < 1000:
    fail(f"{arguments.netlist} holds only {len(cells)} instances")

# POWER PER INSTANCE
rows = {}
with open(run / "power" / "instances.tsv") as stream:
    for row in csv.DictReader(stream, delimiter="\t"):
        rows[row["instance"]] = row
missing = [name for name in cells if name not in rows and not cells[name].startswith(("TAPCELL", "FILLER", "DECAP"))]
if missing:
    fail(f"{len(missing)} instances of the netlist have no power in the run, such as {missing[0]}")

# ACTIVITY
activity = {}
ROW = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
with open(run / "activity" / "activity.tcl") as stream:
    for line in stream:
        match = ROW.match(line.rstrip("\n"))
        if match:
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
if not activity:
    fail("no activity rows")


def is_register(cell):
    return cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC"))


def is_gate(cell):
    return cell.startswith("ICG")


# CLOCK NETWORK
# From each clock port through buffers, inverters, the clock mux and clock
# gates to the clock pins of registers and macros.
clock_cells = set()
behind_gate = {}
queue = deque((port, None) for port in CLOCK_PORTS)
seen = set()
while queue:
    net, gate = queue.popleft()
    if (net, gate) in seen:
        continue
    seen.add((net, gate))
    for name, pin in loads.get(net, []):
        cell = cells[name]
        if is_register(cell) or cell in MACROS:
            if pin in ("CLK",) or pin in MACRO_CLOCK_PINS:
                behind_gate.setdefault(name, gate)
            continue
        if is_gate(cell):
            if pin != "CLK":
                continue
            clock_cells.add(name)
            if "GCLK" in pins_of[name]:
                queue.append((pins_of[name]["GCLK"], name))
            continue
        if cell.startswith(("BUF", "INV", "CKINV", "NAND2", "HB")):
            clock_cells.add(name)
            output = pins_of[name].get("Y")
            if output:
                queue.append((output, gate))

# UNITS
# Registers, macros and kept cells carry their unit in their name. A cell
# that synthesis or the layout named takes the unit that most of its loads
# belong to, and failing that the unit of its drivers.
def unit_of_name(name):
    if name.startswith("u_"):
        return name.split(".")[0]
    return None


unit = {name: unit_of_name(name) for name in cells}
for sweep in range(40):
    changed = 0
    for name in cells:
        if unit[name]:
            continue
        votes = Counter()
        for pin, net in pins_of[name].items():
            if pin in OUTPUT_PINS:
                for load, _ in loads.get(net, []):
                    if unit[load]:
                        votes[unit[load]] += 1
        if votes:
            unit[name] = votes.most_common(1)[0][0]
            changed += 1
    if not changed:
        break
for sweep in range(40):
    changed = 0
    for name in cells:
        if unit[name]:
            continue
        votes = Counter()
        for pin, net in pins_of[name].items():
            if pin not in OUTPUT_PINS and net in drivers and unit[drivers[net][0]]:
                votes[unit[drivers[net][0]]] += 1
        if votes:
            unit[name] = votes.most_common(1)[0][0]
            changed += 1
    if not changed:
        break

# CLASSES
def class_of(name, cell):
    if cell in MACROS:
        return "SRAM macros (their Liberty power)"
    if name.startswith("spare_"):
        return "spare cells"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    if is_gate(cell):
        return "clock gates"
    if name in clock_cells:
        return "clock tree buffers"
    if is_register(cell):
        return "registers"
    if name.startswith("hold") or cell.startswith("HB"):
        return "hold buffers"
    if name.startswith(("input", "output")):
        return "port buffers"
    if cell.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    return "combinational logic"


by_class = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
leakage_by_vt = defaultdict(lambda: [0, 0.0])
table = []
for name, cell in cells.items():
    row = rows.get(name)
    if row is None:
        continue
    values = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
    kind = class_of(name, cell)
    owner = unit[name] or "(none)"
    for target, key in ((by_class, kind), (by_unit, owner)):
        target[key][0] += 1
        for index in range(4):
            target[key][index + 1] += values[index]
    suffix = cell.rsplit("_", 1)[-1] if "_ASAP7_" in cell else None
    if suffix in THRESHOLDS:
        leakage_by_vt[THRESHOLDS[suffix]][0] += 1
        leakage_by_vt[THRESHOLDS[suffix]][1] += values[2]
    table.append((name, cell, kind, owner, *values))

instances_mw = sum(values[4] for values in by_class.values())
estimate_mw = total_mw - instances_mw

# CLOCK GATES
registers = [name for name, cell in cells.items() if is_register(cell) and not name.startswith("spare_")]
gated = [name for name in registers if behind_gate.get(name)]
gates = defaultdict(list)
for name in gated:
    gates[behind_gate[name]].append(name)
gate_rows = []
for gate, members in sorted(gates.items()):
    enable = activity.get(f"{gate}.ENA")
    gate_rows.append((gate, len(members), enable[1] if enable else None))

# REPORT
lines = ["# Written by scripts/power_breakdown.py from the sign-off run's instance power, activity and report."]
lines.append(f"run: {arguments.name or run}, power {total_mw:.2f} mW at the workload, {len(cells)} instances")
lines.append(f"SRAM estimate added by the sign-off: {estimate_mw:.2f} mW")
lines.append("")
lines.append("class\tinstances\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw")
for key, values in sorted(by_class.items(), key=lambda item: -item[1][4]):
    lines.append("\t".join([key, str(values[0])] + [f"{value:.3f}" for value in values[1:]]))
lines.append("")
lines.append("unit\tinstances\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw")
for key, values in sorted(by_unit.items(), key=lambda item: -item[1][4]):
    lines.append("\t".join([key, str(values[0])] + [f"{value:.3f}" for value in values[1:]]))
lines.append("")
lines.append("threshold\tcells\tleakage_mw")
for key in ("RVT", "LVT", "SLVT"):
    count, leakage = leakage_by_vt.get(key, [0, 0.0])
    lines.append(f"{key}\t{count}\t{leakage:.4f}")
lines.append("")
lines.append(f"registers: {len(registers)}, behind a clock gate: {len(gated)} ({100.0 * len(gated) / len(registers):.1f}%)")
lines.append("gate\tregisters\tenable_high")
for gate, count, high in gate_rows:
    lines.append(f"{gate}\t{count}\t{'none' if high is None else f'{high:.4f}'}")
lines.append("")
lines.append("macro\tcell\tclock_pin\tclock_transitions_per_s\tenable_pin\tenable_high\ttotal_mw")
for name, cell in sorted(cells.items()):
    if cell not in MACROS:
        continue
    for pin in sorted(MACRO_CLOCK_PINS & set(pins_of[name])):
        enable_pin = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}[pin]
        clock = activity.get(f"{name}.{pin}", (None, None))[0]
        enable = activity.get(f"{name}.{enable_pin}", (None, None))[1]
        lines.append(f"{name}\t{cell}\t{pin}\t{clock}\t{enable_pin}\t{enable}\t{float(rows[name]['total_w']) * 1e3:.3f}")
Path(arguments.output).write_text("\n".join(lines) + "\n")
print("\n".join(lines[:40]))
if arguments.tsv:
    with open(arguments.tsv, "w") as stream:
        stream.write("instance\tcell\tclass\tunit\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for entry in table:
            stream.write("\t".join(list(entry[:4]) + [f"{value:.6f}" for value in entry[4:]]) + "\n")
