import argparse

parser = argparse.ArgumentParser()
parser.add_argument("cells", help="cell record of the ECO stage")
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()

# START CELLS THAT GO OR MOVE
# Removed cells go with the logic that the new netlist builds anew. Cells of
# another kind take another footprint, so the legalizer may move them.
names = []
with open(arguments.cells) as source:
    for number, line in enumerate(source, 1):
        fields = line.split()
        if len(fields) not in (3, 4) or fields[0] not in ("added", "removed", "kind"):
            raise SystemExit(f"FAIL eco1_frozen: {arguments.cells}:{number}: cannot parse '{line.rstrip()}'")
        if fields[0] in ("removed", "kind"):
            names.append(fields[-1])

with open(arguments.output, "w") as target:
    target.write("# Written by flow/eco1_frozen.py from the ECO stage's cell record (make eco1-frozen).\n")
    target.write("[frozen]\n")
    target.write("reason = \"the netlist update removes start cells whose logic the patched netlist builds anew, "
                 "and gives some another kind, which the legalizer may move; the ECO stage records each\"\n")
    target.write("except = [\n")
    for name in sorted(names):
        target.write(f"  \"{name}\",\n")
    target.write("]\n")
print(f"eco1_frozen: {len(names)} start cells removed or of another kind")
