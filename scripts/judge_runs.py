"""Judge bench run logs: a run passes only with a BENCH PASS line and exit status 0."""
import argparse
import re
import sys


def judge(path):
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        return "MISSING", str(error)
    status = None
    if lines:
        match = re.fullmatch(r"exit status (\d+)", lines[-1].strip())
        if match:
            status = int(match.group(1))
    if status is None:
        return "FAIL", "no exit status at the end of the log"
    bench = [line for line in lines if line.startswith("BENCH")]
    if status == 0 and any(line.startswith("BENCH PASS") for line in bench) \
            and not any(line.startswith("BENCH FAIL") for line in bench):
        return "PASS", bench[-1]
    if bench:
        return "FAIL", next((line for line in bench if line.startswith("BENCH FAIL")), bench[-1])
    errors = [line for line in lines if "rror" in line or "ssert" in line]
    if status == 124:
        return "FAIL", "ran out of time"
    return "FAIL", (errors[0] if errors else f"exit status {status}, no BENCH line")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("title")
    parser.add_argument("runs", nargs="+", help="NAME=LOG pairs")
    parser.add_argument("-o", "--output", help="table of the runs")
    args = parser.parse_args()

    rows = []
    for run in args.runs:
        name, _, path = run.partition("=")
        verdict, line = judge(path)
        rows.append((name, verdict, line))
    failed = sum(verdict != "PASS" for _, verdict, _ in rows)
    width = max(len(name) for name, _, _ in rows)
    text = [f"{args.title}: {len(rows) - failed} of {len(rows)} runs pass"]
    text += [f"  {name:<{width}}  {verdict:<7}  {line[:160]}" for name, verdict, line in rows]
    print("\n".join(text))
    if args.output:
        with open(args.output, "w") as table:
            table.write("\n".join(text) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
