#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gating_lockstep.py  Lane clock gating against gates forced on
# ----------------------------------------------------------------------------
import argparse
import glob
import json
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import fail

DESIGN     = "designs/scanner_lane.json"
MONITOR    = "tb/gate_idle_monitor.sv"
MODELS     = ["models/fakeram_256x64.sv", "models/fakeram7_256x32.sv", "models/fakeram7_64x28.sv",
              "models/ICGx1_ASAP7_75t_R.sv"]
RUN_LIMIT  = 300


# ============================================================================
# Bench build
# ============================================================================
def sources(design, replace):
    files = []
    for pattern in design["files"]:
        matched = sorted(glob.glob(pattern))
        if not matched:
            fail(f"{pattern} of {DESIGN} matches no file")
        files += matched
    for original, substitute in replace.items():
        if original not in files:
            fail(f"--replace names {original}, which is not a design file")
        if not os.path.isfile(substitute):
            fail(f"{substitute} not found")
        files[files.index(original)] = substitute
    return files + design["bench"]["files"] + [MONITOR]


def build(args, design, replace):
    for model in MODELS + [MONITOR]:
        if not os.path.isfile(model):
            fail(f"{model} not found")
    obj = os.path.join(args.build, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-DLOCKSTEP", "--x-initial", "unique",
               "--x-assign", "unique", "-j", str(args.threads), "--Mdir", obj, "--top-module",
               design["bench"]["top"], "-o", "lockstep_bench", "-Itb"] + MODELS + sources(design, replace)
    log = os.path.join(args.build, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"verilator failed (see {log})")
    binary = os.path.join(obj, "lockstep_bench")
    if not os.path.isfile(binary):
        fail(f"{binary} was not built")
    return binary


# ============================================================================
# Runs
# ============================================================================
def run(args, binary, plusarg, period_ns):
    name = plusarg.lstrip("+").replace("=", "_")
    log = os.path.join(args.build, f"{name}.log")
    try:
        with open(log, "w") as handle:
            subprocess.run([os.path.abspath(binary), "+verilator+seed+1", plusarg, f"+period_ns={period_ns}"],
                           stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_LIMIT)
    except subprocess.TimeoutExpired:
        text = f"timed out after {RUN_LIMIT} s"
        return name, (False, text), (False, text)
    # Verilator's own report follows the bench's last line, and the monitor's
    # summary comes from its final block after both
    lines = [line.strip() for line in open(log).read().splitlines()
             if line.strip() and not line.startswith("- ")]
    bench = [line for line in lines if not line.startswith("GATE ")]
    gates = [line[5:] for line in lines if line.startswith("GATE ")]
    return name, bench_verdict(bench, log), idle_verdict(gates, log)


def bench_verdict(lines, log):
    failures = [line for line in lines if "BENCH FAIL" in line]
    if failures:
        return False, failures[0]
    if not lines or lines[-1] != "BENCH PASS":
        return False, f"no BENCH PASS at the end of {log}"
    return True, "BENCH PASS"


def idle_verdict(lines, log):
    if not lines:
        return False, f"no report of the gate idle monitor in {log}"
    failures = [line for line in lines if line.startswith("FAIL ")]
    if failures:
        return False, failures[0][5:]
    if not lines[-1].startswith("PASS "):
        return False, f"no GATE PASS at the end of {log}"
    closures = []
    for line in lines:
        fields = line.split()
        if len(fields) == 9 and fields[1] == "closings":
            closures.append(f"{fields[0]} {fields[2]}/{fields[5]}/{fields[8]}")
    return True, "closings/closed cycles/tail: " + ", ".join(closures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=SUBSTITUTE",
                        help="compile SUBSTITUTE in place of the design file FILE")
    args = parser.parse_args()

    replace = {}
    for item in args.replace:
        if "=" not in item:
            fail(f"--replace {item}: expected FILE=SUBSTITUTE")
        original, substitute = item.split("=", 1)
        replace[original] = substitute

    os.makedirs(args.build, exist_ok=True)
    design = json.load(open(DESIGN))
    plusargs = design["bench"]["plusargs"]
    if not plusargs:
        fail(f"{DESIGN} lists no bench run")
    period_ns = design["clocks"][0]["period_ns"]

    binary = build(args, design, replace)
    lockstep = True
    idle = True
    for plusarg in plusargs:
        name, (bench_ok, bench_text), (idle_ok, idle_text) = run(args, binary, plusarg, period_ns)
        print(f"{'pass' if bench_ok else 'FAIL':4s}  {name:24s} lockstep  {bench_text}")
        print(f"{'pass' if idle_ok else 'FAIL':4s}  {name:24s} idle      {idle_text}")
        lockstep = lockstep and bench_ok
        idle = idle and idle_ok

    if lockstep:
        print(f"LOCKSTEP PASS  {len(plusargs)} runs, gated lane equal to the lane with its gates forced on")
    else:
        print("LOCKSTEP FAIL  the gated lane differs from the lane with its gates forced on, or a run failed")
    if idle:
        print(f"IDLE PASS  {len(plusargs)} runs, every gate closed within its bound and in each run's idle tail")
    else:
        print("IDLE FAIL  a gate stayed open past its bound or was never seen closed in a run")
    if not (lockstep and idle):
        sys.exit(1)


if __name__ == "__main__":
    main()
