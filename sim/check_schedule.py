#!/usr/bin/env python3

import argparse
import re
import sys

FIT_BUDGET = 8192
LATENCY = 10240


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    args = parser.parse_args()

    figures = {}
    verdict = None
    with open(args.log) as log:
        for line in log:
            match = re.match(r"FIGURE (\w+) (-?\d+)\s*$", line)
            if match:
                figures[match.group(1)] = int(match.group(2))
            if line.strip() in ("BENCH PASS", "BENCH FAIL"):
                verdict = line.strip()

    # Each fit runs ceil(32 / LANES) passes of 64 taps and one idle cycle.
    passes = -(-32 // args.lanes)
    schedule = 24 * passes * 65
    fit_cycles = figures.get("fit_cycles")
    latency = figures.get("report_latency_cycles")

    rows = [
        ("bench verdict", verdict, "BENCH PASS", verdict == "BENCH PASS"),
        ("fit_cycles", fit_cycles, schedule, fit_cycles == schedule),
        ("fit budget", fit_cycles, f"<= {FIT_BUDGET}", fit_cycles is not None and fit_cycles <= FIT_BUDGET),
        ("report_latency_cycles", latency, LATENCY, latency == LATENCY),
    ]
    print(f"LANES = {args.lanes}")
    failed = 0
    for name, seen, wanted, good in rows:
        print(f"  {name:22} {str(seen):12} {str(wanted):12} {'pass' if good else 'FAIL'}")
        failed += not good
    print("SCHEDULE PASS" if failed == 0 else "SCHEDULE FAIL")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
