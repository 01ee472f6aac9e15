import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
FLOP = re.compile(r"^DFFHQNx(\d+)_ASAP7_75t_([A-Z]+)$")
SCAN_FLOP = re.compile(r"^SDFHx(\d+)_ASAP7_75t_([A-Z]+)$")
TIE = re.compile(r"^TIE(LO|HI)x\d+_ASAP7_75t_[A-Z]+$")


def fail(message):
    print(f"FAIL eco1_scan_netlist: {message}")
    sys.exit(1)


def plain_name(name):
    """Instance name without Verilog escapes, as the chain file gives it once unescaped."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_layout_masters(path):
    masters = {}
    with open(path) as source:
        text = source.read()
    for match in INSTANCE.finditer(text):
        cell, name = match.group(2), plain_name(match.group(3))
        if SCAN_FLOP.match(cell):
            masters[name] = cell
    return masters


def read_chains(path):
    chains = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if len(fields) != 4:
                fail(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            chain, clock, position, name = int(fields[0]), fields[1], int(fields[2]), fields[3]
            name = name.replace("\\[", "[").replace("\\]", "]")
            chains.setdefault(chain, {"clock": clock, "flops": []})
            if position != len(chains[chain]["flops"]):
                fail(f"{path}:{number}: chain {chain} position {position} out of order")
            chains[chain]["flops"].append(name)
    return chains


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="synthesized netlist of the patched RTL")
parser.add_argument("--layout-netlist", required=True, help="netlist of the routed layout")
parser.add_argument("--chains", required=True, help="scan chains of the routed layout")
parser.add_argument("--scan-enable", default="scan_en")
parser.add_argument("--scan-in", default="scan_in")
parser.add_argument("--scan-out", default="scan_out")
parser.add_argument("-o", "--output", required=True)
parser.add_argument("--new-flops", required=True, help="list of the flops that the layout lacks")
arguments = parser.parse_args()

layout_masters = read_layout_masters(arguments.layout_netlist)
chains = read_chains(arguments.chains)
with open(arguments.netlist) as source:
    text = source.read()

# FLOPS OF THE NEW NETLIST
# The router's netlist update pairs registers by name and knows no scan, so
# every flop that the layout holds takes the layout's scan cell and its place
# in the chain, and a new flop takes the scan twin of its cell with its scan
# input looped back until the ECO stage stitches it.
flops = {}
for match in INSTANCE.finditer(text):
    cell, name, body = match.group(2), plain_name(match.group(3)), match.group(4)
    if FLOP.match(cell):
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(body))
        if "QN" not in pins:
            fail(f"flop {name} has no QN connection")
        flops[name] = pins

chained = {name for chain in chains.values() for name in chain["flops"]}
missing = sorted(chained - set(flops))
if missing:
    fail(f"{len(missing)} chained flops of the layout are not in the new netlist, first {missing[0]}")
unmatched = sorted(name for name in chained if name not in layout_masters)
if unmatched:
    fail(f"{len(unmatched)} chained flops have no scan flop in the layout netlist, first {unmatched[0]}")

# SCAN INPUT OF EACH FLOP
scan_input = {}
for index, chain in chains.items():
    previous = f"{arguments.scan_in}[{index}]"
    for name in chain["flops"]:
        scan_input[name] = previous
        previous = flops[name]["QN"]
    chain["end"] = previous
new_flops = sorted(set(flops) - chained)
for name in new_flops:
    scan_input[name] = flops[name]["QN"]

# REWRITE
tied_outputs = 0


# The synthesized netlist ties each scan output low through a cell of its
# own, which goes, and the tie cells that fed them go once nothing reads them.
scan_output = re.compile(r"\.(?:Y|H|L)\(\s*%s\[\d+\]\s*\)" % re.escape(arguments.scan_out))
freed_nets = set()
for match in INSTANCE.finditer(text):
    if scan_output.search(match.group(4)):
        freed_nets.update(net.strip() for pin, net in PIN.findall(match.group(4)) if pin == "A")


def rewrite(match):
    global tied_outputs
    indent, cell, raw_name, body = match.groups()
    name = plain_name(raw_name)
    if scan_output.search(body):
        tied_outputs += 1
        return ""
    found = FLOP.match(cell)
    if not found:
        return match.group(0)
    pins = flops[name]
    scan_cell = layout_masters.get(name, f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}")
    connections = [f".{pin}({net})" for pin, net in pins.items()]
    connections += [f".SE({arguments.scan_enable})", f".SI({scan_input[name]})"]
    separator = ",\n" + indent + "    "
    return f"{indent}{scan_cell} {raw_name} (\n{indent}    " + separator.join(connections) + f"\n{indent});"


text = INSTANCE.sub(rewrite, text)


def drop_unread_ties(match):
    indent, cell, raw_name, body = match.groups()
    if not TIE.match(cell):
        return match.group(0)
    nets = [net.strip() for pin, net in PIN.findall(body)]
    if nets and all(net in freed_nets and len(re.findall(r"\(%s\)" % re.escape(net), text)) == 1 for net in nets):
        return ""
    return match.group(0)


text = INSTANCE.sub(drop_unread_ties, text)
if tied_outputs != len(chains):
    fail(f"{tied_outputs} cells drove {arguments.scan_out}, the layout has {len(chains)} chains")

# Each scan output port follows the last flop of its chain.
assigns = "".join(f"  assign {arguments.scan_out}[{index}] = {chain['end']};\n"
                  for index, chain in sorted(chains.items()))
end = text.rindex("endmodule")
text = text[:end] + assigns + text[end:]

with open(arguments.output, "w") as target:
    target.write(text)
with open(arguments.new_flops, "w") as target:
    for name in new_flops:
        target.write(name + "\n")
print(f"eco1_scan_netlist: {len(flops)} flops, {len(chained)} in the layout's {len(chains)} chains, "
      f"{len(new_flops)} new")
