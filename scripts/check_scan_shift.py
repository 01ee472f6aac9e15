#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHAINS = 16
VT_SUFFIX = re.compile(r"\b(\w+_ASAP7_75t_)(?:SL|L)\b")


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def read_chains(path):
    members = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"{path}:{number}: cannot parse '{line}'")
        chain, _, position, name = fields
        flops = members.setdefault(int(chain), [])
        if int(position) != len(flops):
            fail(f"{path}:{number}: chain {chain} skips to position {position}")
        flops.append(name.replace("\\", ""))
    if sorted(members) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(members)}, not 0 to {CHAINS - 1}")
    return members


def cut_chain(netlist, flop):
    # Tie the scan input of one flop low, so that nothing shifted in ahead of it comes through.
    pattern = re.compile(r"(\s(?:\\" + re.escape(flop) + r"|" + re.escape(flop) + r")\s+\([^;]*?\.SI\()[^)]*(\))")
    netlist, count = pattern.subn(r"\g<1>1'b0\2", netlist)
    if count != 1:
        fail(f"found {count} instances named {flop} with a scan input")
    return netlist


def prepare(arguments):
    for path in (arguments.netlist, arguments.chains):
        if not Path(path).is_file():
            fail(f"no file {path}")
    members = read_chains(arguments.chains)
    netlist = Path(arguments.netlist).read_text()

    # The kit models only the RVT cells, and every threshold flavour has the same function.
    netlist = VT_SUFFIX.sub(r"\1R", netlist)

    if arguments.cut is not None:
        flops = members[arguments.cut]
        netlist = cut_chain(netlist, flops[len(flops) // 2])

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "netlist.v").write_text(netlist)
    lengths = " ".join(f"+chain_length_{chain}={len(members[chain])}" for chain in range(CHAINS))
    (out / "plusargs").write_text(lengths + "\n")
    print(f"scan_shift: {sum(len(flops) for flops in members.values())} flops in {CHAINS} chains, "
          f"{min(len(flops) for flops in members.values())} to {max(len(flops) for flops in members.values())} long"
          + (f", chain {arguments.cut} cut" if arguments.cut is not None else ""))


def judge(arguments):
    path = Path(arguments.log)
    if not path.is_file():
        fail(f"no simulation log {path}")
    lines = [line for line in path.read_text().splitlines() if line.startswith("SCAN ")]
    for line in lines:
        print(line)
    passed = [line for line in lines if re.match(r"SCAN PASS: chain \d+,", line)]
    if any(line.startswith("SCAN FAIL") for line in lines):
        sys.exit(1)
    if len(passed) != CHAINS or not lines or not lines[-1].startswith("SCAN PASS: all"):
        fail(f"{path} ends without a verdict for every chain")
    print(f"PASS scan_shift: {CHAINS} chains")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
prepare_command = commands.add_parser("prepare")
prepare_command.add_argument("netlist")
prepare_command.add_argument("--chains", required=True)
prepare_command.add_argument("--out", required=True)
prepare_command.add_argument("--cut", type=int, choices=range(CHAINS))
prepare_command.set_defaults(run=prepare)
judge_command = commands.add_parser("judge")
judge_command.add_argument("log")
judge_command.set_defaults(run=judge)
arguments = parser.parse_args()
arguments.run(arguments)
