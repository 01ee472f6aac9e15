#!/usr/bin/env python3
"""Run the releases' make targets side by side, as their dependencies allow.

    release_chains.py TABLE --out DIR [--cores N] [--signoffs N] [--chains A,B] [--makefile FILE]

TABLE lists one make target per line: its name, its chain, the threads it
takes (a number, or 'signoff' for a whole sign-off run) and the targets that
must pass before it starts. A target starts once those have passed and its
threads fit within --cores beside the running ones; at most --signoffs
sign-off runs go at once, each counted as the table's SIGNOFF_THREADS. A
ready sign-off run starts before other ready targets, which start in the
table's order. Each
target runs as its own make, with its output in DIR/logs/TARGET.log. A target
that fails stops its dependents; the rest go on, and the exit status is 1,
with the failed chains and targets named. DIR/summary.txt gives each target's
start, time, mean cores (processor time of its processes over its time), largest
process and result, and DIR/resources.csv the machine's memory and busy cores.
"""
import argparse
import os
import subprocess
import sys
import time


def read_table(path):
    segments = []
    settings = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            if "=" in text and len(text.split()) == 1:
                key, value = text.split("=", 1)
                settings[key] = value
                continue
            words = text.split()
            if len(words) < 3:
                raise SystemExit(f"release_chains: {path}:{number}: cannot parse '{line.rstrip()}'")
            name, chain, threads = words[:3]
            after = [] if words[3:] == ["-"] else words[3:]
            if threads != "signoff" and not threads.isdigit():
                raise SystemExit(f"release_chains: {path}:{number}: threads '{threads}' is neither a number nor signoff")
            segments.append({"name": name, "chain": chain, "threads": threads, "after": after, "line": number})
    names = {segment["name"] for segment in segments}
    if len(names) != len(segments):
        raise SystemExit(f"release_chains: {path}: a target is listed twice")
    for segment in segments:
        for other in segment["after"]:
            if other not in names:
                raise SystemExit(f"release_chains: {path}:{segment['line']}: '{other}' is not listed")
    if "SIGNOFF_THREADS" not in settings:
        raise SystemExit(f"release_chains: {path}: SIGNOFF_THREADS is not set")
    return segments, settings


def meminfo_gib():
    fields = {}
    with open("/proc/meminfo") as f:
        for line in f:
            key, rest = line.split(":", 1)
            fields[key] = int(rest.split()[0])
    return (fields["MemTotal"] - fields["MemAvailable"]) / 1024 / 1024


def cpu_times():
    with open("/proc/stat") as f:
        values = [int(v) for v in f.readline().split()[1:]]
    return sum(values), values[3] + values[4]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cores", type=int, default=15)
    parser.add_argument("--signoffs", type=int, default=1)
    parser.add_argument("--chains", default="", help="comma-separated chains to run; default all")
    parser.add_argument("--every", type=float, default=15.0)
    parser.add_argument("--makefile", default="", help="a makefile other than the project's")
    args = parser.parse_args()

    segments, settings = read_table(args.table)
    signoff_threads = int(settings["SIGNOFF_THREADS"])
    if args.chains:
        wanted = set(args.chains.split(","))
        known = {segment["chain"] for segment in segments}
        unknown = wanted - known
        if unknown:
            raise SystemExit(f"release_chains: no chain named {', '.join(sorted(unknown))}")
        segments = [segment for segment in segments if segment["chain"] in wanted]
        kept = {segment["name"] for segment in segments}
        for segment in segments:
            missing = [other for other in segment["after"] if other not in kept]
            if missing:
                raise SystemExit(f"release_chains: {segment['name']} needs {', '.join(missing)} of another chain")

    def weight(segment):
        return signoff_threads if segment["threads"] == "signoff" else int(segment["threads"])

    for segment in segments:
        if weight(segment) > args.cores:
            raise SystemExit(f"release_chains: {segment['name']} takes {weight(segment)} threads, over --cores {args.cores}")

    make_file = ["-f", args.makefile] if args.makefile else []
    os.makedirs(os.path.join(args.out, "logs"), exist_ok=True)
    state = {segment["name"]: "waiting" for segment in segments}
    running = {}
    times = {}
    cores = os.cpu_count() or 1
    start = time.time()
    resources = open(os.path.join(args.out, "resources.csv"), "w")
    resources.write("elapsed_s,memory_gib,busy_cores,threads_taken,running\n")
    peak_memory = 0.0
    busy_sum = 0.0
    samples = 0
    total0, idle0 = cpu_times()
    last_sample = start

    def say(text):
        print(f"[{time.time() - start:7.0f} s] {text}", flush=True)

    while True:
        # SKIP THE DEPENDENTS OF A FAILURE
        changed = True
        while changed:
            changed = False
            for segment in segments:
                if state[segment["name"]] == "waiting" and any(
                        state[other] in ("failed", "skipped") for other in segment["after"]):
                    state[segment["name"]] = "skipped"
                    say(f"{segment['chain']}: {segment['name']} skipped, since a target before it failed")
                    changed = True

        # START WHAT IS READY
        taken = sum(weight(segment) for segment in running.values())
        signoffs = sum(1 for segment in running.values() if segment["threads"] == "signoff")
        # Sign-off runs are the longest targets and run one after another, so a
        # ready one goes first; the rest keep the table's order.
        ready = sorted(segments, key=lambda segment: segment["threads"] != "signoff")
        for segment in ready:
            name = segment["name"]
            if state[name] != "waiting" or any(state[other] != "passed" for other in segment["after"]):
                continue
            if taken + weight(segment) > args.cores:
                continue
            if segment["threads"] == "signoff" and signoffs >= args.signoffs:
                continue
            log = open(os.path.join(args.out, "logs", name + ".log"), "w")
            process = subprocess.Popen(["make", "--no-print-directory"] + make_file + [name], stdout=log, stderr=subprocess.STDOUT)
            log.close()
            segment["process"] = process
            running[name] = segment
            state[name] = "running"
            times[name] = [time.time() - start, None]
            taken += weight(segment)
            signoffs += segment["threads"] == "signoff"
            say(f"{segment['chain']}: {name} started ({weight(segment)} threads, {taken} taken)")

        if not running:
            break

        # WAIT FOR ONE TO END
        time.sleep(2)
        for name, segment in list(running.items()):
            # wait4 gives the processor time of the target's whole tree of processes
            pid, status, usage = os.wait4(segment["process"].pid, os.WNOHANG)
            if pid == 0:
                continue
            code = os.waitstatus_to_exitcode(status)
            segment["process"].returncode = code
            del running[name]
            times[name][1] = time.time() - start
            state[name] = "passed" if code == 0 else "failed"
            took = times[name][1] - times[name][0]
            segment["cores"] = (usage.ru_utime + usage.ru_stime) / max(took, 1e-3)
            segment["rss"] = usage.ru_maxrss / 1024 / 1024
            say(f"{segment['chain']}: {name} {state[name]} after {took:.0f} s, "
                f"{segment['cores']:.1f} cores on average, largest process {segment['rss']:.1f} GiB"
                + ("" if code == 0 else f" (exit {code}, log {args.out}/logs/{name}.log)"))

        if time.time() - last_sample >= args.every:
            last_sample = time.time()
            total1, idle1 = cpu_times()
            span = total1 - total0
            busy = cores * (1 - (idle1 - idle0) / span) if span > 0 else 0.0
            total0, idle0 = total1, idle1
            memory = meminfo_gib()
            peak_memory = max(peak_memory, memory)
            busy_sum += busy
            samples += 1
            taken = sum(weight(segment) for segment in running.values())
            resources.write(f"{last_sample - start:.0f},{memory:.2f},{busy:.2f},{taken},{' '.join(running)}\n")
            resources.flush()

    elapsed = time.time() - start
    resources.write(f"# elapsed {elapsed:.0f} s, peak memory {peak_memory:.1f} GiB, mean busy cores "
                    f"{busy_sum / max(samples, 1):.1f} of {cores}\n")
    resources.close()

    # SUMMARY
    lines = [f"{'target':<26} {'chain':<6} {'threads':>7} {'start s':>8} {'time s':>7} {'cores':>6} "
             f"{'GiB':>5}  result"]
    for segment in segments:
        name = segment["name"]
        begun, ended = times.get(name, [None, None])
        mean = f"{segment['cores']:.1f}" if "cores" in segment else ""
        rss = f"{segment['rss']:.1f}" if "rss" in segment else ""
        lines.append(f"{name:<26} {segment['chain']:<6} {segment['threads']:>7} "
                     f"{'' if begun is None else f'{begun:.0f}':>8} "
                     f"{'' if ended is None else f'{ended - begun:.0f}':>7} {mean:>6} {rss:>5}  {state[name]}")
    failed = [segment for segment in segments if state[segment["name"]] == "failed"]
    skipped = [segment for segment in segments if state[segment["name"]] == "skipped"]
    lines.append(f"elapsed {elapsed:.0f} s ({elapsed / 60:.0f} min), peak memory {peak_memory:.1f} GiB, "
                 f"mean busy cores {busy_sum / max(samples, 1):.1f} of {cores}, at most {args.cores} threads "
                 f"and {args.signoffs} sign-off at once")
    if failed:
        chains = sorted({segment["chain"] for segment in failed})
        lines.append(f"FAIL chains {', '.join(chains)}: " + ", ".join(segment["name"] for segment in failed)
                     + (f"; skipped: {', '.join(segment['name'] for segment in skipped)}" if skipped else ""))
    else:
        lines.append(f"PASS {len(segments)} targets in chains "
                     + ", ".join(sorted({segment['chain'] for segment in segments})))
    with open(os.path.join(args.out, "summary.txt"), "w") as f:
        f.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for segment in failed:
        print(f"--- last lines of {args.out}/logs/{segment['name']}.log", file=sys.stderr)
        with open(os.path.join(args.out, "logs", segment["name"] + ".log"), errors="replace") as f:
            sys.stderr.write("".join(f.readlines()[-15:]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
