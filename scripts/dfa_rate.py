#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# dfa_rate.py  System bench scan rate at the DFA engines
# ----------------------------------------------------------------------------
import argparse
import glob
import json
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import fail

DESIGN     = "designs/deflate_scanner.json"
PROBE      = "tb/dfa_rate_probe.sv"
MODELS     = ["models/fakeram_256x64.sv", "models/fakeram7_256x32.sv", "models/fakeram7_64x28.sv",
              "models/ICGx1_ASAP7_75t_R.sv"]
LANES      = 8
LIMIT      = 16.0
RUN_LIMIT  = 300


# ============================================================================
# Bench build
# ============================================================================
def sources(design):
    files = []
    for pattern in design["files"]:
        matched = sorted(glob.glob(pattern))
        if not matched:
            fail(f"{pattern} of {DESIGN} matches no file")
        files += matched
    return files + design["bench"]["files"] + [PROBE]


def build(args, design):
    for model in MODELS + [PROBE]:
        if not os.path.isfile(model):
            fail(f"{model} not found")
    obj = os.path.join(args.build, "obj")
    defines = ["-DDFA_RATE_THROTTLE"] if args.throttle else []
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-j", str(args.threads), "--Mdir", obj, "--top-module",
               design["bench"]["top"], "-o", "rate_bench"] + defines + MODELS + sources(design)
    log = os.path.join(args.build, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"verilator failed (see {log})")
    binary = os.path.join(obj, "rate_bench")
    if not os.path.isfile(binary):
        fail(f"{binary} was not built")
    return binary


# ============================================================================
# Runs
# ============================================================================
ENGINE = re.compile(r"DFA engine (\S+) chunks (\d+) scanned (\d+) window (\d+) cycles (\d+)$")
RECORDS = re.compile(r"DFA records (\d+) of (\d+) taken, (\d+) bytes$")
PERIOD = re.compile(r"DFA period ([0-9.]+) ns$")
COUNT = re.compile(r"DFA engines (\d+)$")


def run(args, binary, seed, period_ns):
    log = os.path.join(args.build, f"seed_{seed}.log")
    plusargs = ["+test=workload", f"+seed={seed}", f"+period_ns={period_ns}"]
    if args.throttle:
        plusargs.append(f"+stall={args.throttle}")
    try:
        with open(log, "w") as handle:
            subprocess.run([os.path.abspath(binary)] + plusargs, stdout=handle, stderr=subprocess.STDOUT,
                           timeout=RUN_LIMIT)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {RUN_LIMIT} s"
    return measure(log, period_ns)


# Returns the rate and a description, or None and the reason
def measure(log, period_ns):
    lines = [line.strip() for line in open(log).read().splitlines() if line.strip() and not line.startswith("- ")]
    bench = [line for line in lines if not line.startswith("DFA ")]
    probe = [line for line in lines if line.startswith("DFA ")]
    failures = [line for line in bench if "BENCH FAIL" in line]
    if failures:
        return None, failures[0]
    if not bench or bench[-1] != "BENCH PASS":
        return None, f"no BENCH PASS at the end of {log}"

    engines = []
    records = period = count = None
    for line in probe:
        if match := ENGINE.match(line):
            engines.append((match.group(1),) + tuple(int(value) for value in match.groups()[1:]))
        elif match := RECORDS.match(line):
            records = tuple(int(value) for value in match.groups())
        elif match := PERIOD.match(line):
            period = float(match.group(1))
        elif match := COUNT.match(line):
            count = int(match.group(1))
        else:
            return None, f"unparsed probe line in {log}: {line}"
    if records is None or period is None or count is None:
        return None, f"no probe report in {log}"

    # Probe checks
    if count != LANES or len(engines) != LANES:
        return None, f"{count} DFA engines probed, not {LANES}"
    if abs(period - period_ns) > 0.001 * period_ns:
        return None, f"core period measured {period:.4f} ns, run at {period_ns} ns"
    taken, expected, record_bytes = records
    if taken != expected or record_bytes == 0:
        return None, f"{taken} of {expected} records taken, {record_bytes} bytes"
    scanned = sum(engine[2] for engine in engines)
    if scanned != record_bytes:
        return None, f"{scanned} bytes entered the DFAs, the records cover {record_bytes}"
    for name, chunks, _, window, cycles in engines:
        if window == 0 or cycles == 0:
            return None, f"{name} scanned {chunks} chunk(s), the window needs two"

    # Sum of the engines' own rates, rounded down to the 0.01 printed
    rate = sum(window / cycles for _, _, _, window, cycles in engines)
    rate = math.floor(rate * 100.0 + 1.0e-6) / 100.0
    window = sum(engine[3] for engine in engines)
    shortest = min(engine[4] for engine in engines)
    longest = max(engine[4] for engine in engines)
    text = (f"{scanned} DFA bytes (records {record_bytes}); windows {window} bytes in {shortest} to {longest} "
            f"core cycles")
    return rate, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--throttle", type=int, default=0, metavar="PERCENT",
                        help="self-test only: stall the stream in PERCENT of the fabric cycles")
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    design = json.load(open(DESIGN))
    period_ns = design["clocks"][0]["period_ns"]
    if design["clocks"][0]["port"] != "core_clk":
        fail(f"the first clock of {DESIGN} is not core_clk")

    binary = build(args, design)
    passed = True
    for seed in args.seeds:
        rate, text = run(args, binary, seed, period_ns)
        if rate is None:
            print(f"FAIL  seed {seed}  {text}")
            passed = False
            continue
        verdict = "pass" if rate >= LIMIT else "FAIL"
        print(f"{verdict}  seed {seed}  {text}")
        print(f"RATE bytes_per_core_cycle {rate:.2f}  seed {seed}{'' if rate >= LIMIT else f', below {LIMIT}'}")
        passed = passed and rate >= LIMIT

    runs = f"{len(args.seeds)} workload run(s){f' with {args.throttle}% stream stalls' if args.throttle else ''}"
    if passed:
        print(f"RATE PASS  {runs}, at least {LIMIT} bytes per core cycle at the DFA engines")
    else:
        print(f"RATE FAIL  {runs}, a rate below {LIMIT} bytes per core cycle or a run failed")
        sys.exit(1)


if __name__ == "__main__":
    main()
