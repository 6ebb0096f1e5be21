#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_seeds.py
# Runs the RTL bench that a sign-off run built from more simulator seeds
# ----------------------------------------------------------------------------
"""Rerun every test of an RTL bench build over a range of simulator seeds.

The sign-off command builds the RTL bench once and runs each test from one
seed; beside each log it leaves the command line (``run.*.log.cmd``). This
script reads those command lines, replaces the seed by each seed asked for,
runs them side by side and prints one row a test with the seeds that failed.
With --random-start every register and memory of the model starts at a value
drawn from the seed, as in sign-off's gate-level runs; without it they start
at 0 and the seed draws only the bench's own random values.

A run passes when it ends with exit 0 and its log holds ``BENCH PASS``. A
missing bench, a command line without a seed, a crash or a time-out fails.

    python3 scripts/bench_seeds.py build/signoff/grk/bench --seeds 1-32 --jobs 8 --random-start
"""

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

SEED = re.compile(r"\+verilator\+seed\+\d+")
RANDOM_START = "+verilator+rand+reset+2"


def parse_seeds(text):
    """Seeds from a list such as 1-32 or 3,9,24."""
    seeds = []
    for part in text.split(","):
        if "-" in part:
            first, last = part.split("-", 1)
            seeds.extend(range(int(first), int(last) + 1))
        else:
            seeds.append(int(part))
    return seeds


def run_one(command, log, timeout):
    """Run one test from one seed; return (passed, last error line)."""
    try:
        with open(log, "w") as out:
            result = subprocess.run(["bash", "-c", command], stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout, check=False)
    except subprocess.TimeoutExpired:
        return False, f"time-out after {timeout} s"
    text = log.read_text(errors="replace")
    if result.returncode == 0 and "BENCH PASS" in text:
        return True, ""
    errors = [line for line in text.splitlines() if "ERROR" in line or "BENCH FAIL" in line]
    return False, errors[0] if errors else f"exit {result.returncode}, no BENCH PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("bench", type=pathlib.Path, help="the bench folder of a sign-off run")
    parser.add_argument("--seeds", default="1-32", help="seeds, as 1-32 or 3,9,24")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--random-start", action="store_true",
                        help="start registers and memories at values drawn from the seed")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    parser.add_argument("--out", type=pathlib.Path, help="folder for the logs (default BENCH/seeds)")
    args = parser.parse_args()

    commands = sorted(args.bench.glob("run.*.log.cmd"))
    if not commands:
        print(f"bench_seeds: no run.*.log.cmd in {args.bench}")
        return 1
    out = args.out or args.bench / "seeds"
    out.mkdir(parents=True, exist_ok=True)
    seeds = parse_seeds(args.seeds)

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for cmd_file in commands:
            test = cmd_file.name[len("run."):-len(".log.cmd")]
            command = cmd_file.read_text().strip()
            if not SEED.search(command):
                print(f"bench_seeds: {cmd_file} names no simulator seed")
                return 1
            for seed in seeds:
                line = SEED.sub(f"+verilator+seed+{seed}", command)
                if args.random_start and RANDOM_START not in line:
                    line += " " + RANDOM_START
                log = out / f"run.{test}.seed{seed}.log"
                jobs[(test, seed)] = pool.submit(run_one, line, log, args.timeout)

    failed = 0
    tests = sorted({test for test, _ in jobs})
    for test in tests:
        misses = []
        for seed in seeds:
            passed, error = jobs[(test, seed)].result()
            if not passed:
                misses.append((seed, error))
        failed += len(misses)
        verdict = "pass" if not misses else "FAIL"
        print(f"{verdict} {test}: {len(seeds) - len(misses)} of {len(seeds)} seeds pass")
        for seed, error in misses:
            print(f"  seed {seed}: {error.strip()}")
    print(f"bench_seeds: {len(jobs) - failed} of {len(jobs)} runs pass, logs in {out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
