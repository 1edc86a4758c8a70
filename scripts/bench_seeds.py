#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from collections import Counter
from concurrent.futures import ThreadPoolExecutor

RESET_SEEDS = range(1, 501)
OTHER_SEEDS = range(1, 201)
SECONDS = 300
CHOSEN_SEEDS = None
EXPECT = None
WAYS_LINE = re.compile(r"^FIGURE directory_ways (\d+)$")


def seed_range(plusargs):
    if CHOSEN_SEEDS:
        return CHOSEN_SEEDS
    return RESET_SEEDS if re.search(r"\+test=reset_", plusargs) else OTHER_SEEDS


# A run's fixed seed list is left out, since each of its seeds lies in the range.
def with_seed(plusargs, seed):
    words = [word for word in plusargs.split() if not word.startswith("+seeds=")]
    words = [f"+seed={seed}" if word.startswith("+seed=") else word for word in words]
    return words


# A seed passes on BENCH PASS with no failure, error or assertion, within the time limit, and
# with the way count that the bench was built for printed exactly once.
def run_one(bench, words, period_ns, ways):
    command = [bench, "+verilator+seed+1", *words, f"+period_ns={period_ns}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=SECONDS)
    except subprocess.TimeoutExpired as stopped:
        return False, None, f"time-out after {SECONDS} s\n{stopped.stdout or ''}"
    log = result.stdout + result.stderr
    lines = log.splitlines()
    failed = (result.returncode != 0 or "BENCH PASS" not in lines or "BENCH FAIL" in log
              or "%Error" in log or "Assertion failed" in log)
    if EXPECT and sum(1 for line in lines if re.search(EXPECT[0], line)) != EXPECT[1]:
        failed = True
        log += f"\nbench-seeds: expected {EXPECT[1]} lines matching '{EXPECT[0]}'\n"
    found = [int(match.group(1)) for match in map(WAYS_LINE.match, lines) if match]
    if len(found) != 1 or found[0] != ways:
        failed = True
        log += f"\nbench-seeds: expected one line 'FIGURE directory_ways {ways}', found {len(found)}: {found}\n"
    return not failed, (found[0] if len(found) == 1 else None), log


def main():
    global CHOSEN_SEEDS, EXPECT
    parser = argparse.ArgumentParser()
    for name in ("design_file", "bench", "label", "out_dir"):
        parser.add_argument(name)
    parser.add_argument("jobs", type=int)
    parser.add_argument("--seeds", help="FIRST[-LAST] for every run")
    parser.add_argument("--expect", nargs=2, metavar=("PATTERN", "COUNT"),
                        help="every run must print COUNT lines matching PATTERN")
    args = parser.parse_args()
    design_file, bench, label, out_dir, jobs = args.design_file, args.bench, args.label, args.out_dir, args.jobs
    if args.seeds:
        first, _, last = args.seeds.partition("-")
        CHOSEN_SEEDS = range(int(first), int(last or first) + 1)
    if args.expect:
        EXPECT = (args.expect[0], int(args.expect[1]))
    with open(design_file) as text:
        design = json.load(text)
    runs = design["bench"]["plusargs"]
    period_ns = design["clocks"][0]["period_ns"]
    ways = int(design["bench"].get("defines", {}).get("HSR_DIR_WAYS", 4))
    bench = os.path.abspath(bench)
    if not os.access(bench, os.X_OK):
        sys.exit(f"bench-seeds: no bench at {bench}")
    os.makedirs(out_dir, exist_ok=True)

    tasks = [(plusargs, seed) for plusargs in runs for seed in seed_range(plusargs)]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda task: run_one(bench, with_seed(*task), period_ns, ways), tasks))

    printed = Counter("none" if result[1] is None else result[1] for result in results)
    lines = [f"{label}: FIGURE directory_ways " + ", ".join(f"{value} in {count} runs" for value, count in
                                                              sorted(printed.items(), key=str))
             + f"; {os.path.basename(design_file)} gives {ways}"]
    misses = 0
    for plusargs in runs:
        seeds = list(seed_range(plusargs))
        name = ",".join(word.lstrip("+") for word in with_seed(plusargs, "N"))
        failed = []
        for (task, (passed, _, log)) in zip(tasks, results):
            if task[0] != plusargs:
                continue
            if not passed:
                failed.append(task[1])
                log_name = ",".join(word.lstrip("+") for word in with_seed(plusargs, task[1]))
                with open(os.path.join(out_dir, f"{log_name}.log"), "w") as text:
                    text.write(log)
        misses += len(failed)
        lines.append(f"{label}: {name}: seeds {seeds[0]} to {seeds[-1]}: {len(seeds) - len(failed)} passed, "
                     f"{len(failed)} failed" + (f" ({', '.join(map(str, failed))})" if failed else ""))
    lines.append(f"bench-seeds: {label} at {ways} directory ways: {len(tasks) - misses} of {len(tasks)} runs passed: "
                 + ("PASS" if misses == 0 else "FAIL"))
    with open(os.path.join(out_dir, "summary.txt"), "w") as text:
        text.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
