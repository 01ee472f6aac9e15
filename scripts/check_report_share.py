#!/usr/bin/env python3
"""Reports sent for reporting packets offered back to back, from a report generator bench log.

    check_report_share.py LOG --at-least SENT/OFFERED

Reads reports= from the RATE line and drops= from the REPORT CYCLES line and
fails when the reports sent fall below the given share of the packets.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--at-least", required=True)
    args = parser.parse_args()
    sent_part, offered_part = args.at_least.split("/")
    want_sent, want_offered = int(sent_part), int(offered_part)
    sent = dropped = None
    with open(args.log) as f:
        for line in f:
            if line.startswith("RATE "):
                match = re.search(r"\breports=(\d+)", line)
                sent = int(match.group(1)) if match else None
            elif line.startswith("REPORT CYCLES"):
                match = re.search(r"\bdrops=(\d+)", line)
                dropped = int(match.group(1)) if match else None
    if sent is None or dropped is None or sent + dropped == 0:
        print(f"FAIL report share: no reports= or drops= in {args.log}")
        return 1
    offered = sent + dropped
    share = f"{sent} reports for {offered} reporting packets, {want_offered * sent / offered:.2f} in {want_offered}"
    if sent * want_offered < want_sent * offered:
        print(f"FAIL report share: {share}, fewer than {want_sent} in {want_offered} ({args.log})")
        return 1
    print(f"PASS report share: {share} ({args.log})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
