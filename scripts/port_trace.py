#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+)\s*:\s*(\d+)\]\s*)?(\w+)\s*,?\s*$")
VALUE = re.compile(r"^[0-9a-fxz]+$")


class TraceError(Exception):
    pass


# BENCH RUNS
# A run is named as the sign-off names it, after its plusargs, and gets the
# first clock's period last. Where the runs are taken from another design
# file (an earlier release's), each must also be a run of this one, at the
# same period.
def bench_runs(design_path, runs_path=None):
    design = json.load(open(design_path))
    period = design["clocks"][0]["period_ns"]
    entries = design["bench"]["plusargs"]
    if runs_path and runs_path != design_path:
        other = json.load(open(runs_path))
        if other["clocks"][0]["period_ns"] != period:
            raise TraceError(f"{runs_path} runs the first clock at another period than {design_path}")
        missing = [entry for entry in other["bench"]["plusargs"] if entry not in entries]
        if missing:
            raise TraceError(f"runs of {runs_path} that {design_path} does not have: {', '.join(missing)}")
        entries = other["bench"]["plusargs"]
    runs = []
    for entry in entries:
        words = entry.split()
        name = ",".join(word.lstrip("+") for word in words)
        runs.append((name, words + [f"+period_ns={period:g}"]))
    if not runs:
        raise TraceError(f"{runs_path or design_path} lists no bench runs")
    return runs


def run_one(binary, out, name, plusargs, timeout):
    trace = os.path.join(out, f"{name}.trace")
    start = time.monotonic()
    with open(os.path.join(out, f"{name}.log"), "w") as log:
        try:
            process = subprocess.run([binary, "+verilator+seed+1"] + plusargs + [f"+port_trace={trace}"],
                                     stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            status = str(process.returncode)
        except subprocess.TimeoutExpired:
            status = "timeout"
    with open(os.path.join(out, f"{name}.exit"), "w") as exit_file:
        exit_file.write(status + "\n")
    return name, status, time.monotonic() - start


def run_all(args):
    if not os.access(args.binary, os.X_OK):
        print(f"PORT TRACE RUN FAIL: no simulation at {args.binary}")
        return 1
    os.makedirs(args.out, exist_ok=True)
    for entry in os.listdir(args.out):
        if entry.endswith((".trace", ".log", ".exit")):
            os.remove(os.path.join(args.out, entry))

    try:
        runs = bench_runs(args.design, args.runs_of)
    except (OSError, TraceError, KeyError, ValueError) as error:
        print(f"PORT TRACE RUN FAIL: {error}")
        return 1
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_one, args.binary, args.out, name, plusargs, args.timeout) for name, plusargs in runs]
        for job in jobs:
            name, status, seconds = job.result()
            verdict = bench_verdict(args.out, name)
            print(f"{name}: exit {status}, {verdict or 'BENCH PASS'}, {seconds:.1f} s")
    print(f"{len(runs)} runs in {time.monotonic() - start:.1f} s with {args.jobs} at a time")
    return 0


# BENCH VERDICT
# The last line before the simulator's own closing lines (those starting
# with "- ") must be BENCH PASS. None is returned for a pass, else the reason.
def bench_verdict(folder, name):
    try:
        status = open(os.path.join(folder, f"{name}.exit")).read().strip()
        lines = open(os.path.join(folder, f"{name}.log"), errors="replace").read().splitlines()
    except OSError as error:
        return f"not run ({error.strerror}: {error.filename})"
    if status != "0":
        return f"exit status {status}"
    if "BENCH FAIL" in lines:
        return "BENCH FAIL"
    for line in lines:
        if line.startswith(("%Error", "%Fatal")):
            return line
    last = [line for line in lines if line.strip() and not line.startswith("- ")]
    if not last or last[-1] != "BENCH PASS":
        return "no BENCH PASS at the end of the log"
    return None


# CHIP PORTS
# The outputs and inouts of the top, in the order of its port list.
def chip_outputs(path):
    text = open(path).read()
    header = re.search(r"^module\s+edm_chip\s*\((.*?)^\);", text, re.S | re.M)
    if not header:
        raise TraceError(f"{path} has no port list of edm_chip")
    ports = []
    for line in header.group(1).splitlines():
        line = line.split("//")[0]
        if not line.strip():
            continue
        found = PORT_DECLARATION.match(line)
        if not found:
            raise TraceError(f"{path}: port line not understood: {line.strip()}")
        direction, msb, lsb, name = found.groups()
        if direction != "input":
            width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
            ports.append((name, width))
    if not ports:
        raise TraceError(f"{path} declares no output of edm_chip")
    return ports


# TRACE
# Records come in time order. Of the records in one time step the last
# holds, and a record that repeats the one before is dropped.
def read_trace(path, ports, summary):
    digits = [(width + 3) // 4 for _, width in ports]
    with open(path) as trace:
        header = trace.readline().split()
        expected = ["ports"] + [f"{name}:{width}" for name, width in ports]
        if header != expected:
            raise TraceError(f"{path}: header {' '.join(header) or '(none)'} does not list the chip's outputs "
                             f"{' '.join(expected[1:])}")
        held = None
        last_time = -1
        kept = None
        for number, line in enumerate(trace, 2):
            fields = line.split()
            if summary.get("end") is not None:
                raise TraceError(f"{path}:{number}: record after the end line")
            if len(fields) == 2 and fields[0] == "end" and fields[1].isdigit():
                summary["end"] = int(fields[1])
                if summary["end"] < last_time:
                    raise TraceError(f"{path}:{number}: end before the last record")
                continue
            if len(fields) != len(ports) + 1 or not fields[0].isdigit():
                raise TraceError(f"{path}:{number}: not a record: {line.strip()}")
            moment = int(fields[0])
            values = tuple(fields[1:])
            for value, count, (name, _) in zip(values, digits, ports):
                if len(value) != count or not VALUE.match(value):
                    raise TraceError(f"{path}:{number}: {name} value {value} is not {count} hex digits")
            if moment < last_time:
                raise TraceError(f"{path}:{number}: time {moment} goes back from {last_time}")
            if moment != last_time and held is not None:
                if held[1] != kept:
                    kept = held[1]
                    summary["records"] += 1
                    yield held
            held = (moment, values)
            last_time = moment
        if summary.get("end") is None:
            raise TraceError(f"{path}: no end line, the run was cut off")
        if held is not None and held[1] != kept:
            summary["records"] += 1
            yield held


def nanoseconds(picoseconds):
    return f"{picoseconds / 1000:.3f} ns"


# COMPARISON OF ONE RUN
def compare_run(job):
    name, reference, candidate, ports, names = job
    problems = []
    for folder, side in ((reference, names[0]), (candidate, names[1])):
        verdict = bench_verdict(folder, name)
        if verdict:
            problems.append(f"{side} {verdict}")

    summaries = ({"records": 0, "end": None}, {"records": 0, "end": None})
    try:
        traces = [read_trace(os.path.join(folder, f"{name}.trace"), ports, summary)
                  for folder, summary in zip((reference, candidate), summaries)]
        difference = first_difference(traces, ports, names)
    except (OSError, TraceError) as error:
        text = f"{error.strerror}: {error.filename}" if isinstance(error, OSError) else str(error)
        return False, [f"{name}: FAIL, {text}"] + [f"{name}: FAIL, {problem}" for problem in problems]

    lines = []
    if difference:
        lines.append(f"{name}: differs at {difference}")
    elif summaries[0]["end"] != summaries[1]["end"]:
        lines.append(f"{name}: differs at the end, {names[0]} ends at {nanoseconds(summaries[0]['end'])} "
                     f"and {names[1]} at {nanoseconds(summaries[1]['end'])}")
    lines += [f"{name}: FAIL, {problem}" for problem in problems]
    if lines:
        return False, lines
    return True, [f"{name}: same, {summaries[0]['records']} changes up to {nanoseconds(summaries[0]['end'])}, "
                  f"BENCH PASS on both sides"]


def first_difference(traces, ports, names):
    pending = [next(trace, None) for trace in traces]
    states = [None, None]
    while pending[0] is not None or pending[1] is not None:
        moment = min(record[0] for record in pending if record is not None)
        for side in (0, 1):
            if pending[side] is not None and pending[side][0] == moment:
                states[side] = pending[side][1]
                pending[side] = next(traces[side], None)
        if states[0] != states[1]:
            return describe(moment, states, ports, names)
    return None


def describe(moment, states, ports, names):
    if None in states:
        missing = names[states.index(None)]
        return f"{nanoseconds(moment)}: {missing} has no record yet"
    ports_apart = [f"{name} {states[0][index]} in {names[0]}, {states[1][index]} in {names[1]}"
                   for index, (name, _) in enumerate(ports) if states[0][index] != states[1][index]]
    return f"{nanoseconds(moment)}: " + "; ".join(ports_apart)


def compare_all(args):
    try:
        runs = bench_runs(args.design, args.runs_of)
        ports = chip_outputs(args.reference_chip)
        candidate_ports = chip_outputs(args.candidate_chip)
    except (OSError, TraceError, KeyError, ValueError) as error:
        print(f"PORT TRACE FAIL: {error}")
        return 1
    if ports != candidate_ports:
        print(f"PORT TRACE FAIL: the outputs of {args.candidate_chip} are not those of {args.reference_chip}")
        return 1

    names = tuple(args.names)
    jobs = [(name, args.reference, args.candidate, ports, names) for name, _ in runs]
    failed = 0
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for passed, lines in pool.map(compare_run, jobs):
            failed += not passed
            print("\n".join(lines))
    if failed:
        print(f"PORT TRACE FAIL: {failed} of {len(runs)} runs of {names[1]} are not those of {names[0]}")
        return 1
    print(f"PORT TRACE PASS: {len(runs)} runs of {names[1]} give the ports of {names[0]} in every cycle")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run")
    run.add_argument("--design", required=True)
    run.add_argument("--runs-of", help="design file whose bench runs are taken, by default --design")
    run.add_argument("--binary", required=True)
    run.add_argument("--out", required=True)
    run.add_argument("--jobs", type=int, default=4)
    run.add_argument("--timeout", type=float, default=600.0, help="seconds of one run")

    compare = commands.add_parser("compare")
    compare.add_argument("--design", required=True)
    compare.add_argument("--runs-of", help="design file whose bench runs are compared, by default --design")
    compare.add_argument("--reference", required=True, help="folder of the reference runs")
    compare.add_argument("--candidate", required=True, help="folder of the runs under test")
    compare.add_argument("--reference-chip", required=True, help="edm_chip.sv of the reference")
    compare.add_argument("--candidate-chip", required=True, help="edm_chip.sv of the design under test")
    compare.add_argument("--names", nargs=2, default=["reference", "candidate"])
    compare.add_argument("--jobs", type=int, default=4)

    args = parser.parse_args()
    if args.command == "run":
        return run_all(args)
    return compare_all(args)


if __name__ == "__main__":
    sys.exit(main())
