#!/usr/bin/env python3
"""Holds a sign-off report of the testbench to the runs and messages that must fail."""

import argparse
import json
import re
import sys

failures = []


def fail(text):
    failures.append(text)


# EXPECTED FAILURES
# One line per message: the run's name as the report gives it, a tab, and a
# pattern that some line of that run's log must match.
def read_expected(path):
    expected = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2:
            sys.exit(f"BENCH FAILURES ERROR: {path}:{number} is not a run and a pattern")
        expected.setdefault(fields[0], []).append(re.compile(fields[1]))
    return expected


# Items are named run/RUN for the RTL and NETLIST/RUN for a netlist.
def run_of(item):
    return item["name"].split("/", 1)[1] if "/" in item["name"] else None


# The report names the log of the first start that failed, and the others
# differ in that part of the name alone.
def logs_of(item):
    text = item.get("text", "")
    found = re.search(r"see (\S+\.log)", text)
    if not found:
        return []
    path = found.group(1)
    starts = re.search(r"fails from ([\w, ]+):", text)
    if not starts:
        return [path]
    names = [name.strip() for name in starts.group(1).split(",")]
    return [path.replace(f".{names[0]}.log", f".{name}.log") for name in names]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--check", required=True)
    parser.add_argument("--expected", required=True)
    parser.add_argument("--sources", nargs="+", required=True, help="item prefixes that every run must have")
    args = parser.parse_args()

    expected = read_expected(args.expected)
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        sys.exit(f"BENCH FAILURES FAIL: no report ({error})")
    check = report.get("checks", {}).get(args.check)
    if check is None:
        sys.exit(f"BENCH FAILURES FAIL: the report has no {args.check} check")

    runs_seen = set()
    items_seen = set()
    for item in check.get("items", []):
        run = run_of(item)
        status = item.get("status")
        if run is None or not run.startswith("test="):
            if status != "pass":
                fail(f"{item['name']} is {status}: {item.get('text', '')}")
            continue
        runs_seen.add(run)
        items_seen.add(item["name"])
        if run not in expected:
            if status != "pass":
                fail(f"{item['name']} is {status}, and only {', '.join(sorted(expected))} may fail")
            continue
        if status != "fail":
            fail(f"{item['name']} is {status}, and must fail")
            continue
        paths = logs_of(item)
        if not paths:
            fail(f"{item['name']} failed without a log to read")
        for path in paths:
            try:
                lines = open(path).read().splitlines()
            except OSError:
                fail(f"{item['name']}: no log {path}")
                continue
            for pattern in expected[run]:
                match = next((line for line in lines if pattern.search(line)), None)
                if match is None:
                    fail(f"{item['name']} failed, but no line of {path} matches '{pattern.pattern}'")
                elif path == paths[0]:
                    print(f"{item['name']}: {match}")

    for run in sorted(runs_seen | set(expected)):
        for source in args.sources:
            if f"{source}/{run}" not in items_seen:
                fail(f"the report has no item {source}/{run}")

    for text in failures:
        print(f"unexpected: {text}")
    print("BENCH FAILURES AS EXPECTED" if not failures else "BENCH FAILURES FAIL")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
