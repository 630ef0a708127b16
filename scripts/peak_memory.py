#!/usr/bin/env python3
# Peak memory of a command's process tree
import os
import subprocess
import sys
import time


def tree_rss_kb(root):
    children = {}
    rss = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry}/statm") as handle:
                pages = int(handle.read().split()[1])
        except (OSError, IndexError, ValueError):
            continue
        pid = int(entry)
        children.setdefault(int(fields[1]), []).append(pid)
        rss[pid] = pages * os.sysconf("SC_PAGE_SIZE") // 1024
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        total += rss.get(pid, 0)
        stack.extend(children.get(pid, []))
    return total


def main():
    if len(sys.argv) < 4 or sys.argv[2] != "--":
        sys.exit("usage: peak_memory.py REPORT -- COMMAND ...")
    report = sys.argv[1]
    command = sys.argv[3:]

    # Sample the tree every five seconds until the command ends
    start = time.time()
    process = subprocess.Popen(command)
    peak_kb = 0
    peak_at = 0.0
    while process.poll() is None:
        now_kb = tree_rss_kb(process.pid)
        if now_kb > peak_kb:
            peak_kb = now_kb
            peak_at = time.time() - start
        time.sleep(5)
    elapsed = time.time() - start

    # Write the figures beside the exit status
    lines = [
        f"command: {' '.join(command)}",
        f"exit status: {process.returncode}",
        f"elapsed: {elapsed:.0f} s",
        f"peak resident memory of the process tree: {peak_kb / 1048576:.1f} GiB at {peak_at:.0f} s",
    ]
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))
    sys.exit(process.returncode)


if __name__ == "__main__":
    main()
