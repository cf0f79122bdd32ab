#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_ratio.py  Idle-to-load standard-cell power ratio
# ----------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys

LIMIT_PERCENT = 15.0
ANNOTATED_MIN = 90.0
CELL_GROUPS   = ("Sequential", "Combinational", "Clock")
OTHER_GROUPS  = ("Macro", "Pad")
NUMBER        = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
GROUP_LINE    = re.compile(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}(\s+\S+%)?\s*$")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# ============================================================================
# Report parsing
# ============================================================================
# Standard-cell power is the sum of the sequential, combinational and clock
# groups. SRAM macros fall in the macro group, which is left out.
def parse_report(path):
    if not os.path.isfile(path):
        fail(f"power report {path} not found")
    groups = {}
    in_table = False
    for line in open(path):
        text = line.strip()
        if text.startswith("Group") and "Total" in text:
            in_table = True
            continue
        if not in_table or not text or text.startswith("-") or text.startswith("Power (Watts)"):
            continue
        match = GROUP_LINE.match(text)
        if match:
            groups[match.group(1)] = float(match.group(5))
        elif re.fullmatch(r"(\S+%\s*)+", text) or text.startswith("Power"):
            continue
        else:
            fail(f"unparsed line in {path}: {text}")
    missing = [group for group in CELL_GROUPS + ("Total",) if group not in groups]
    if missing:
        fail(f"{path} has no {', '.join(missing)} row of a report_power table")
    unknown = [group for group in groups if group not in CELL_GROUPS + OTHER_GROUPS + ("Total",)]
    if unknown:
        fail(f"{path} has unexpected groups {', '.join(unknown)}")
    return groups


# ============================================================================
# OpenSTA runs
# ============================================================================
def run_sta(args, activity, name):
    os.makedirs(args.build, exist_ok=True)
    report = os.path.join(args.build, f"{name}.power.rpt")
    script = os.path.join(args.build, f"{name}.power.tcl")
    reader = "read_saif" if activity.endswith(".saif") else "read_vcd"
    spefs = [spef.partition("@") for spef in args.spef]
    for path in args.netlist + [spef[0] for spef in spefs] + [activity] + args.liberty + ([args.sdc] if args.sdc else []):
        if not os.path.isfile(path):
            fail(f"{path} not found")
    lines = [f"read_liberty {{{os.path.abspath(path)}}}" for path in args.liberty]
    lines += [f"read_verilog {{{os.path.abspath(path)}}}" for path in args.netlist]
    lines.append(f"link_design {args.top}")
    if args.sdc:
        lines.append(f"read_sdc {{{os.path.abspath(args.sdc)}}}")
    lines += [f"read_spef {'-path ' + instance + ' ' if instance else ''}{{{os.path.abspath(path)}}}"
              for path, _, instance in spefs]
    lines += [f"{reader} -scope {args.scope} {{{os.path.abspath(activity)}}}",
              "report_activity_annotation",
              f"report_power > {{{os.path.abspath(report)}}}",
              "puts POWER_DONE"]
    with open(script, "w") as out:
        out.write("\n".join(lines) + "\n")
    try:
        result = subprocess.run(["sta", "-no_splash", "-threads", "4", "-exit", script],
                                capture_output=True, text=True, timeout=args.timeout)
    except FileNotFoundError:
        fail("sta not found")
    except subprocess.TimeoutExpired:
        fail(f"sta timed out on the {name} activity")
    with open(os.path.join(args.build, f"{name}.power.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or "POWER_DONE" not in result.stdout or re.search(r"^Error", result.stdout + result.stderr, re.M):
        print((result.stdout + result.stderr)[-2000:])
        fail(f"sta failed on the {name} activity (see {args.build}/{name}.power.log)")
    annotation = [line.strip() for line in result.stdout.splitlines() if re.match(r"^\s*(vcd|saif|annotated|unannotated)\b", line, re.I)]
    annotated = re.search(r"Annotated (\d+) pin activities", result.stdout)
    if not annotated or int(annotated.group(1)) == 0:
        fail(f"no pin of the {name} run was annotated from {activity} (scope {args.scope})")

    # Unannotated pins take activity propagated from the default input
    # activity, which is no measurement of an idle design
    unannotated = re.search(r"^\s*unannotated\s+(\d+)", result.stdout, re.M)
    if not unannotated:
        fail(f"sta gave no unannotated pin count for the {name} activity")
    share = 100.0 * int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
    annotation.append(f"share {share:.1f}% of pins annotated (at least {ANNOTATED_MIN:.0f}% required)")
    if share < ANNOTATED_MIN:
        fail(f"only {share:.1f}% of pins are annotated from the {name} activity {activity} "
             f"(at least {ANNOTATED_MIN:.0f}%)")
    return report, annotation


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Idle-to-load standard-cell power ratio")
    modes = parser.add_subparsers(dest="mode", required=True)
    reports = modes.add_parser("reports", help="parse two report_power outputs")
    reports.add_argument("load_report")
    reports.add_argument("idle_report")
    run = modes.add_parser("run", help="run sta on two activity files")
    run.add_argument("--netlist", nargs="+", required=True, help="the top's netlist and its blocks'")
    run.add_argument("--top", required=True)
    run.add_argument("--spef", nargs="+", required=True, help="SPEF, a block's as FILE@INSTANCE")
    run.add_argument("--liberty", nargs="+", required=True)
    run.add_argument("--sdc")
    run.add_argument("--scope", required=True, help="instance path of the design in the activity files")
    run.add_argument("--load", required=True, help="VCD or SAIF of the sustained workload")
    run.add_argument("--idle", required=True, help="VCD or SAIF of the idle run (pattern loaded, no stream)")
    run.add_argument("--build", default="build/checks/power_ratio")
    run.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    if args.mode == "run":
        load_report, load_annotation = run_sta(args, args.load, "load")
        idle_report, idle_annotation = run_sta(args, args.idle, "idle")
        for name, annotation in (("load", load_annotation), ("idle", idle_annotation)):
            for line in annotation:
                print(f"activity {name:4s}  {line}")
    else:
        load_report, idle_report = args.load_report, args.idle_report

    load = parse_report(load_report)
    idle = parse_report(idle_report)
    load_cells = sum(load[group] for group in CELL_GROUPS)
    idle_cells = sum(idle[group] for group in CELL_GROUPS)
    if load_cells <= 0.0:
        fail(f"standard-cell power of the workload is {load_cells:g} W")
    ratio = 100.0 * idle_cells / load_cells

    print(f"power_ratio  load {load_report}  idle {idle_report}")
    print(f"{'group':14s} {'load (W)':>12s} {'idle (W)':>12s}")
    for group in CELL_GROUPS + OTHER_GROUPS + ("Total",):
        if group in load or group in idle:
            print(f"{group:14s} {load.get(group, 0.0):12.4e} {idle.get(group, 0.0):12.4e}")
    print(f"{'cells':14s} {load_cells:12.4e} {idle_cells:12.4e}")
    print("excluded       macro (SRAM) and pad power; cells are the sequential, combinational and clock groups")
    verdict = "PASS" if ratio <= LIMIT_PERCENT else "FAIL"
    print(f"POWER {verdict}  idle standard-cell power is {ratio:.2f}% of the workload's (limit {LIMIT_PERCENT:.0f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
