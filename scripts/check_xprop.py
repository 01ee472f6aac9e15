#!/usr/bin/env python3
import sys
from pathlib import Path

if len(sys.argv) != 2:
    sys.exit("usage: check_xprop.py SIMULATION_LOG")
log = Path(sys.argv[1])
if not log.is_file():
    print(f"FAIL xprop: no simulation log {log}")
    sys.exit(1)

lines = [line for line in log.read_text().splitlines() if line.startswith("XPROP ")]
for line in lines:
    print(line)
if not lines or not lines[-1].startswith(("XPROP PASS", "XPROP FAIL")):
    print(f"FAIL xprop: {log} ends without a verdict")
    sys.exit(1)
sys.exit(1 if any(line.startswith("XPROP FAIL") for line in lines) else 0)
