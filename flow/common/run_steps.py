#!/usr/bin/env python3
# ============================================================================
# run_steps.py
# Run make steps in stages, branches side by side
# ============================================================================
"""Each argument is a stage. Stages run one after another. Within a stage,
branches are separated by ' | ' and run side by side; within a branch,
steps are separated by ' ; ' and run one after another, each as one make
call with one job. Every step runs even when an earlier one failed, and the
exit status is 1 if any step failed. The resident memory of every process
below this one is sampled, and its peak is printed for each stage and for
the whole sequence."""

import argparse
import datetime
import os
import subprocess
import sys
import threading
import time

from peak_memory import tree_rss_kib


def now():
    return datetime.datetime.now(datetime.timezone.utc).strftime("%H:%M:%S")


def run_branch(make, branch_index, steps, failures, lock):
    for step in steps:
        with lock:
            print(f"== make {step}: {now()}", flush=True)
        process = subprocess.Popen(make + step.split(), stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            with lock:
                sys.stdout.write(f"[{branch_index}] {line}" if branch_index else line)
                sys.stdout.flush()
        if process.wait() != 0:
            with lock:
                failures.append(step)
                print(f"== failed: make {step}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--make", default="make")
    parser.add_argument("--interval", type=float, default=5.0)
    parser.add_argument("stages", nargs="+")
    args = parser.parse_args()

    make = [args.make, "--no-print-directory", "-j1"]
    failures = []
    lock = threading.Lock()
    part_peak = 0
    for stage in args.stages:
        branches = [[step.strip() for step in branch.split(" ; ") if step.strip()]
                    for branch in stage.split(" | ")]
        branches = [branch for branch in branches if branch]
        if not branches:
            sys.exit(f"run_steps: empty stage '{stage}'")
        numbered = len(branches) > 1
        threads = [threading.Thread(target=run_branch,
                                    args=(make, index + 1 if numbered else 0, branch, failures, lock))
                   for index, branch in enumerate(branches)]
        for thread in threads:
            thread.start()
        peak = 0
        while any(thread.is_alive() for thread in threads):
            peak = max(peak, tree_rss_kib(os.getpid()))
            time.sleep(args.interval)
        for thread in threads:
            thread.join()
        part_peak = max(part_peak, peak)
        with lock:
            print(f"== peak memory of stage '{stage}': {peak / 1048576:.1f} GiB", flush=True)

    print(f"== peak memory of {args.label}: {part_peak / 1048576:.1f} GiB", flush=True)
    print(f"== done: {now()}", flush=True)
    if failures:
        print(f"== {len(failures)} steps failed: " + ", ".join(failures), flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
