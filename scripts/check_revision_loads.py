#!/usr/bin/env python3
"""Every load of a REVISION bit in the synthesized netlist must hang on that bit's own tie cell in the layout.

    check_revision_loads.py SYNTH_NETLIST FINAL_NETLIST

A metal spin changes a bit by moving its loads from one tie cell of the
bit's pair to the other. A load that the layout put on a tie cell of its
own would keep the old value, so the spin would change that bit only in
part. Each load pin of the bit's net in the synthesized netlist is traced in
the final netlist back through buffers to its driver, which must be one of
the bit's two tie cells. Exits 1 on any other driver or a missing pin.
"""
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
BIT = re.compile(r"u_regs\.g_revision_bit\[(\d+)\]\.u_bit")
OUTPUTS = ("Y", "H", "L", "QN", "Q", "GCLK")


def instances(text):
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        yield cell, name.lstrip("\\").strip(), {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body)}


def top_module(text):
    modules = re.split(r"^module\s+", text, flags=re.M)
    for module in modules:
        if module.startswith("rems_frag(") or module.startswith("rems_frag ("):
            return module
    raise SystemExit("FAIL revision loads: no module rems_frag in the synthesized netlist")


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    synth_path, final_path = sys.argv[1:]

    # LOADS IN THE SYNTHESIZED NETLIST
    top = top_module(open(synth_path).read())
    bit_net = {}
    loads_of = {}
    for cell, name, pins in instances(top):
        match = BIT.fullmatch(name)
        if match and "value" in pins:
            bit_net[int(match.group(1))] = pins["value"]
            continue
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads_of.setdefault(net, []).append((name, pin))
    if len(bit_net) != 16:
        print(f"FAIL revision loads: {len(bit_net)} REVISION bits in {synth_path}, not 16")
        return 1

    # DRIVERS IN THE FINAL NETLIST
    driver = {}
    pins_of = {}
    for cell, name, pins in instances(open(final_path).read()):
        pins_of[name] = pins
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (cell, name)

    def source(net):
        seen = 0
        while net in driver and seen < 64:
            cell, name = driver[net]
            if re.match(r"(BUF|HB)\w+", cell):
                net = pins_of[name].get("A", "")
                seen += 1
                continue
            return cell, name
        return None, net

    faults = []
    checked = 0
    for bit, net in sorted(bit_net.items()):
        loads = loads_of.get(net, [])
        if not loads:
            faults.append(f"bit {bit}: its net {net} has no load in the synthesized netlist")
        for name, pin in loads:
            pins = pins_of.get(name)
            if pins is None or pin not in pins:
                faults.append(f"bit {bit}: {name}/{pin} is not in the final netlist")
                continue
            cell, origin = source(pins[pin])
            checked += 1
            owner = BIT.match(origin) if origin else None
            if not (cell and cell.startswith("TIE") and owner and int(owner.group(1)) == bit):
                faults.append(f"bit {bit}: {name}/{pin} is driven by {origin} ({cell}), not by the bit's own tie cell")
    for fault in faults[:20]:
        print(f"FAIL revision loads: {fault}")
    if faults:
        print(f"FAIL revision loads: {len(faults)} of {checked} load pins of the 16 REVISION bits off their tie cells")
        return 1
    print(f"PASS revision loads: {checked} load pins of the 16 REVISION bits, each on its bit's own tie cell")
    return 0


if __name__ == "__main__":
    sys.exit(main())
