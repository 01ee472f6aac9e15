#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

TIMESCALE_PS = 1

parser = argparse.ArgumentParser(description="Writes the sign-off run's pin activity as a backward SAIF.")
parser.add_argument("activity", help="the sign-off run's activity/activity.tcl")
parser.add_argument("--signoff-report", required=True, help="the run's report.json, for the workload's length")
parser.add_argument("--design", default="rems_frag")
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL activity_saif: {message}")
    sys.exit(1)


# RUN LENGTH
try:
    duration_ns = float(json.loads(Path(arguments.signoff_report).read_text())["figures"]["workload_ns"])
except (OSError, ValueError, KeyError) as error:
    fail(f"no workload length in {arguments.signoff_report}: {error}")

# ACTIVITY PER PIN
# Each row gives a pin's transitions per second and the share of time it is
# high, the pair that the power analysis was given. A name is an instance
# and a pin joined by a dot, or a port alone.
ROW = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
path = Path(arguments.activity)
if not path.is_file():
    fail(f"no activity file {path}")
ports = {}
pins = defaultdict(dict)
with open(path) as lines:
    for number, line in enumerate(lines, 1):
        if not line.startswith("set "):
            continue
        match = ROW.match(line.rstrip("\n"))
        if not match:
            fail(f"{path}:{number}: cannot parse {line.strip()}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        rate, high = float(match.group(2)), float(match.group(3))
        if not 0.0 <= high <= 1.0 or rate < 0.0:
            fail(f"{path}:{number}: {name} has rate {rate} and high share {high}")
        instance, dot, pin = name.rpartition(".")
        if dot:
            pins[instance][pin] = (rate, high)
        else:
            ports[name] = (rate, high)
if not pins:
    fail(f"{path} holds no pin activity")

# SAIF
# Durations are in ps. The toggle count is rounded to whole transitions, so
# a pin's rate comes back within half a transition over the run.
duration = round(duration_ns * 1000 / TIMESCALE_PS)


# Only brackets are escaped. OpenSTA's reader takes a name with an escaped
# dot or dollar sign for another instance, and finds none.
def identifier(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def entry(name, rate, high):
    ones = round(high * duration)
    toggles = round(rate * duration * TIMESCALE_PS * 1e-12)
    return f"({identifier(name)} (T0 {duration - ones}) (T1 {ones}) (TX 0) (TC {toggles}))"


output = Path(arguments.output)
output.parent.mkdir(parents=True, exist_ok=True)
with open(output, "w") as saif:
    saif.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n')
    saif.write(f'(DESIGN "{arguments.design}")\n(PROGRAM_NAME "activity_saif.py")\n')
    saif.write(f"(DIVIDER / )\n(TIMESCALE {TIMESCALE_PS} ps)\n(DURATION {duration})\n")
    saif.write(f"(INSTANCE {identifier(arguments.design)}\n  (NET\n")
    for name in sorted(ports):
        saif.write(f"    {entry(name, *ports[name])}\n")
    saif.write("  )\n")
    for instance in sorted(pins):
        saif.write(f"  (INSTANCE {identifier(instance)}\n    (NET\n")
        for pin in sorted(pins[instance]):
            saif.write(f"      {entry(pin, *pins[instance][pin])}\n")
        saif.write("    )\n  )\n")
    saif.write(")\n)\n")

count = sum(len(instance_pins) for instance_pins in pins.values())
print(f"activity_saif: {count} pins of {len(pins)} instances and {len(ports)} ports over "
      f"{duration_ns} ns, written to {output}")
