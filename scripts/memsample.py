#!/usr/bin/env python3
"""Sample the memory of a command's process tree once a minute.

Usage: memsample.py LOG [--every S] [--limit-gb G] [--watch DIR] -- COMMAND...

Runs COMMAND, and every S seconds (default 60) appends to LOG one line per
process of its tree: elapsed minutes, PID, resident set in MB, and the first
200 characters of the command line, then the newest file under DIR (when
given) and the tree's total.  With --limit-gb the tree is stopped once its
total resident set passes G GB, and the script exits 3.  Otherwise it exits
with COMMAND's status.
"""
import os, signal, subprocess, sys, time


def tree(root):
    kids = {}
    for pid in os.listdir("/proc"):
        if not pid.isdigit():
            continue
        try:
            with open(f"/proc/{pid}/stat") as f:
                ppid = int(f.read().rsplit(")", 1)[1].split()[1])
        except (OSError, IndexError, ValueError):
            continue
        kids.setdefault(ppid, []).append(int(pid))
    out, todo = [], [root]
    while todo:
        p = todo.pop()
        out.append(p)
        todo.extend(kids.get(p, []))
    return out


def rss_mb(pid):
    try:
        with open(f"/proc/{pid}/status") as f:
            for line in f:
                if line.startswith("VmRSS:"):
                    return int(line.split()[1]) / 1024
    except OSError:
        pass
    return 0.0


def cmdline(pid):
    try:
        with open(f"/proc/{pid}/cmdline", "rb") as f:
            return f.read().replace(b"\0", b" ").decode(errors="replace")[:200]
    except OSError:
        return "?"


def newest(d):
    best = None
    for base, _, files in os.walk(d):
        for n in files:
            p = os.path.join(base, n)
            try:
                m = os.path.getmtime(p)
            except OSError:
                continue
            if best is None or m > best[0]:
                best = (m, p, os.path.getsize(p))
    return best


def main():
    args = sys.argv[1:]
    if "--" not in args:
        sys.exit(__doc__)
    cut = args.index("--")
    opts, cmd = args[:cut], args[cut + 1:]
    log, every, limit, watch = opts[0], 60.0, None, None
    i = 1
    while i < len(opts):
        if opts[i] == "--every":
            every = float(opts[i + 1]); i += 2
        elif opts[i] == "--limit-gb":
            limit = float(opts[i + 1]); i += 2
        elif opts[i] == "--watch":
            watch = opts[i + 1]; i += 2
        else:
            sys.exit(f"unknown option {opts[i]}")
    start = time.time()
    proc = subprocess.Popen(cmd, start_new_session=True)
    with open(log, "a") as out:
        out.write(f"# {time.strftime('%Y-%m-%d %H:%M:%S')} start: {' '.join(cmd)}\n")
        while True:
            try:
                rc = proc.wait(timeout=every)
                out.write(f"# {(time.time() - start) / 60:.1f} min: exit {rc}\n")
                return rc
            except subprocess.TimeoutExpired:
                pass
            t = (time.time() - start) / 60
            pids = tree(proc.pid)
            total = 0.0
            for p in pids:
                r = rss_mb(p)
                total += r
                if r >= 50:
                    out.write(f"{t:6.1f} {p:7d} {r:9.0f} MB  {cmdline(p)}\n")
            if watch:
                n = newest(watch)
                if n:
                    out.write(f"{t:6.1f} newest {n[1]} {n[2]} bytes, "
                              f"{(time.time() - n[0]) / 60:.1f} min old\n")
            out.write(f"{t:6.1f} total {total:.0f} MB in {len(pids)} processes\n")
            out.flush()
            if limit and total > limit * 1024:
                out.write(f"# {t:.1f} min: over {limit} GB, stopped\n")
                os.killpg(proc.pid, signal.SIGTERM)
                time.sleep(10)
                os.killpg(proc.pid, signal.SIGKILL)
                proc.wait()
                return 3


if __name__ == "__main__":
    sys.exit(main())
