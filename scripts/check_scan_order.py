#!/usr/bin/env python3
"""Trace each scan chain of a netlist through buffers and inverters and compare it with a chain file.

    check_scan_order.py NETLIST CHAINS [--spares PREFIX]

Every scan input must come from the flop or scan input port before it in
the file, every scan output port from the chain's last flop, and every
scan flop of the netlist but the spares must be in the file. Exits 1 on
any difference.
"""
import re
import sys


def main():
    arguments = sys.argv[1:]
    spares = None
    if len(arguments) == 4 and arguments[2] == "--spares":
        spares = arguments[3]
        arguments = arguments[:2]
    if len(arguments) != 2:
        raise SystemExit(__doc__)
    netlist_path, chains_path = arguments
    text = open(netlist_path).read()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    driver = {}
    inputs = {}
    for cell, name, body in instance.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\").strip()
        pins = {p: n.strip().lstrip("\\") for p, n in pin.findall(body)}
        if cell.startswith("SDF"):
            if "QN" in pins:
                driver[pins["QN"]] = ("flop", name)
            inputs[name] = pins
        elif re.match(r"(BUF|HB)\w+", cell) and "Y" in pins and "A" in pins:
            driver[pins["Y"]] = ("buffer", pins["A"])
        elif re.match(r"(CK)?INV\w*", cell) and "Y" in pins and "A" in pins:
            driver[pins["Y"]] = ("inverter", pins["A"])
    if not inputs:
        print(f"FAIL scan order: no scan flop in {netlist_path}")
        return 1

    def source(net):
        inverted = False
        while True:
            kind, value = driver.get(net, ("port", net))
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = value
                continue
            return (kind + " inverted", value) if inverted else (kind, value)

    chains = {}
    with open(chains_path) as f:
        for number, line in enumerate(f, 1):
            words = line.split()
            if len(words) != 4 or not words[0].isdigit():
                print(f"FAIL scan order: {chains_path}:{number}: cannot parse '{line.rstrip()}'")
                return 1
            chains.setdefault(int(words[0]), []).append(words[3].replace("\\", ""))

    faults = []
    listed = set()
    for index, members in sorted(chains.items()):
        expected = ("port", f"scan_in[{index}]")
        for name in members:
            listed.add(name)
            if name not in inputs or "SI" not in inputs[name]:
                faults.append(f"chain {index}: {name} is no scan flop of the netlist")
                expected = ("flop", name)
                continue
            got = source(inputs[name]["SI"])
            if got != expected:
                faults.append(f"chain {index}: SI of {name} comes from {got[0]} {got[1]}, "
                              f"the file says {expected[0]} {expected[1]}")
            expected = ("flop", name)
        got = source(f"scan_out[{index}]")
        if got != expected:
            faults.append(f"chain {index}: scan_out[{index}] comes from {got[0]} {got[1]}, "
                          f"the file says {expected[0]} {expected[1]}")
    for name in sorted(set(inputs) - listed):
        if spares and name.startswith(spares):
            continue
        faults.append(f"{name} is in no chain of the file")

    flops = sum(len(members) for members in chains.values())
    for fault in faults[:10]:
        print(f"FAIL scan order: {fault}")
    if faults:
        print(f"FAIL scan order: {len(faults)} differences in {flops} flops of {len(chains)} chains")
        return 1
    print(f"PASS scan order: {flops} flops in {len(chains)} chains, every hop as in {chains_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
