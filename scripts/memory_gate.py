#!/usr/bin/env python3
# ==============================================================
# memory_gate.py : run a stage within the machine's memory budget
# ==============================================================
"""Usage: memory_gate.py --gb N --name STAGE [--pool FILE] -- COMMAND...

The stage waits until N GB of the pool are free, holds them while
COMMAND runs, and samples the resident memory of COMMAND's process
tree, every two seconds after the first few. Its start (UTC), length
and peak are appended to the pool's record, peaks.txt, and the largest
sample of each minute to samples/STAGE.txt beside it, so that a run's
timeline and each stage's memory over time can be read afterwards.
"""

import argparse
import fcntl
import os
import signal
import subprocess
import sys
import time

PAGE = os.sysconf("SC_PAGE_SIZE")


# A claim holds its process's start time beside the PID, so that a
# claim left by a killed gate is dropped even once the PID is reused.
def started(pid):
    try:
        with open(f"/proc/{pid}/stat") as handle:
            return int(handle.read().rsplit(")", 1)[1].split()[19])
    except (OSError, IndexError, ValueError):
        return None


def load(handle):
    handle.seek(0)
    claims = []
    for line in handle.read().splitlines():
        try:
            pid, start, gigabytes, name = line.split(maxsplit=3)
            claims.append((int(pid), int(start), float(gigabytes), name))
        except ValueError:
            print(f"memory gate: dropped an unreadable claim '{line}'", file=sys.stderr, flush=True)
    return claims


def alive(entry):
    return started(entry[0]) == entry[1]


def store(handle, claims):
    handle.seek(0)
    handle.truncate()
    handle.write("".join(f"{pid} {start} {gigabytes} {name}\n" for pid, start, gigabytes, name in claims))
    handle.flush()


def claim(pool, budget, gigabytes, name):
    announced = False
    while True:
        with open(pool, "a+") as handle:
            fcntl.flock(handle, fcntl.LOCK_EX)
            claims = [entry for entry in load(handle) if alive(entry)]
            held = sum(entry[2] for entry in claims)
            if held + gigabytes <= budget or not claims:
                claims.append((os.getpid(), started(os.getpid()), gigabytes, name))
                store(handle, claims)
                return held
            store(handle, claims)
        if not announced:
            holders = ", ".join(f"{entry[3]} {entry[2]:g} GB" for entry in claims)
            print(f"memory gate: {name} waits for {gigabytes:g} GB; held: {holders}", flush=True)
            announced = True
        time.sleep(10)


def release(pool):
    with open(pool, "a+") as handle:
        fcntl.flock(handle, fcntl.LOCK_EX)
        claims = [entry for entry in load(handle) if entry[0] != os.getpid() and alive(entry)]
        store(handle, claims)


def tree_rss(root):
    children = {}
    rss = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        pid = int(entry)
        children.setdefault(int(fields[1]), []).append(pid)
        rss[pid] = int(fields[21]) * PAGE
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        total += rss.get(pid, 0)
        stack.extend(children.get(pid, []))
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gb", type=float, required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--pool", default="build/.memory/pool")
    parser.add_argument("--budget", type=float, default=float(os.environ.get("MEMORY_BUDGET_GB", 40)))
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")

    pool_dir = os.path.dirname(args.pool) or "."
    os.makedirs(pool_dir, exist_ok=True)
    # A signal to the gate goes on to the stage, and the claim is given
    # back once the stage has ended.
    child = {}

    def forward(number, frame):
        if "process" in child:
            child["process"].send_signal(number)
        else:
            sys.exit(128 + number)

    for number in (signal.SIGTERM, signal.SIGINT, signal.SIGHUP):
        signal.signal(number, forward)

    asked = time.time()
    others = claim(args.pool, args.budget, args.gb, args.name)
    start = time.time()
    samples_dir = os.path.join(pool_dir, "samples")
    os.makedirs(samples_dir, exist_ok=True)
    samples = open(os.path.join(samples_dir, args.name.replace("/", "_") + ".txt"), "w")
    samples.write(f"# {args.name}: started {time.strftime('%Y-%m-%d %H:%M:%S', time.gmtime(start))} UTC; "
                  "minute, largest resident sample of the process tree in GB\n")
    peak = 0
    try:
        process = subprocess.Popen(command)
        child["process"] = process
        interval = 0.1
        minute = 0
        minute_peak = 0
        while process.poll() is None:
            rss = tree_rss(process.pid)
            peak = max(peak, rss)
            now = int((time.time() - start) // 60)
            if now != minute:
                samples.write(f"{minute} {minute_peak / 2**30:.2f}\n")
                samples.flush()
                minute, minute_peak = now, 0
            minute_peak = max(minute_peak, rss)
            time.sleep(interval)
            interval = min(2.0, interval * 2)
        samples.write(f"{minute} {minute_peak / 2**30:.2f}\n")
        status = process.returncode
    finally:
        samples.close()
        release(args.pool)

    # Peaks are in GB of resident memory, with what else was held at the start.
    minutes = (time.time() - start) / 60
    waited = (start - asked) / 60
    line = (f"{args.name:<28} start {time.strftime('%H:%M:%S', time.gmtime(start))}  "
            f"waited {waited:5.1f} min  claimed {args.gb:5.1f} GB  peak {peak / 2**30:5.1f} GB  "
            f"beside {others:5.1f} GB  {minutes:6.1f} min  exit {status}")
    with open(os.path.join(pool_dir, "peaks.txt"), "a") as handle:
        handle.write(line + "\n")
    print(f"memory gate: {line}", flush=True)
    if peak > args.gb * 2**30:
        print(f"memory gate: WARNING {args.name} peaked above its claim of {args.gb:g} GB", flush=True)
    sys.exit(status)


if __name__ == "__main__":
    main()
