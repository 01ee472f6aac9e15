#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT_PCT = 25.0           # the specification's share of instances
CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL cells: {message}")
    sys.exit(1)


# COMPONENTS
path = Path(arguments.def_file)
if not path.is_file():
    fail(f"no DEF {path}")
text = path.read_text()
section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
if section is None:
    fail(f"{path} has no COMPONENTS section")
statements = [statement.split() for statement in section.group(2).split(";") if statement.strip()]
if len(statements) != int(section.group(1)):
    fail(f"{path} declares {section.group(1)} components and lists {len(statements)}")

# CLASSES
kinds = Counter()
vt = Counter()
macros = Counter()
for tokens in statements:
    if len(tokens) < 3 or tokens[0] != "-":
        fail(f"cannot parse component '{' '.join(tokens)}'")
    master = tokens[2]
    placed = "PLACED" in tokens or "FIXED" in tokens
    cell = CELL.match(master)
    if cell is None:
        macros[master] += 1
        kinds["macro" if placed else "unplaced macro"] += 1
    elif master.startswith(PHYSICAL_ONLY):
        kinds["physical"] += 1
    elif not placed:
        kinds["unplaced"] += 1
    else:
        kinds["instance"] += 1
        vt[cell.group(1)] += 1

# FIGURES
instances = kinds["instance"]
if instances == 0:
    fail(f"no placed standard cell in {path}")
print(f"cells: {instances} placed instances, without {kinds['physical']} tap, fill and decap cells "
      f"and {kinds['macro']} macros ({', '.join(f'{count} {name}' for name, count in sorted(macros.items()))})")
print(f"cells: RVT {vt['R']}, LVT {vt['L']}, SLVT {vt['SL']}")
if kinds["unplaced"] or kinds["unplaced macro"]:
    print(f"cells: note that {kinds['unplaced']} cells and {kinds['unplaced macro']} macros are not placed "
          "and are not counted")

share = 100.0 * vt["SL"] / instances
verdict = "PASS" if share <= SLVT_LIMIT_PCT else "FAIL"
print(f"{verdict} slvt: {vt['SL']} of {instances} instances are SLVT ({share:.1f}%), limit {SLVT_LIMIT_PCT:.0f}%")
sys.exit(0 if verdict == "PASS" else 1)
