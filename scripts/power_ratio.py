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
SPLIT_TCL     = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_split.tcl")
SPLIT_GROUPS  = CELL_GROUPS + OTHER_GROUPS
SPLIT_PERCENT = 0.5
SPLIT_FLOOR   = 1e-6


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
# Split parsing
# ============================================================================
# power_split.tcl gives each group's power for the top's own leaf cells and
# for each block instance, and each block's power as sta sums the instance.
def parse_split(path):
    if not os.path.isfile(path):
        fail(f"power split {path} not found")
    parts = None
    groups = {}
    hierarchy = {}
    leaves = {}
    seen = set()
    ended = False
    for line in open(path):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        values = fields[3:] if fields[0] == "group" else fields[2:]
        numeric = all(re.fullmatch(NUMBER, value) for value in values)
        key = tuple(fields[:3] if fields[0] == "group" else fields[:2])
        if ended:
            fail(f"line after the end of {path}: {text}")
        if key in seen:
            fail(f"{path} repeats the row {' '.join(key)}")
        seen.add(key)
        if fields[0] == "parts" and len(fields) >= 2:
            parts = fields[1:]
        elif fields[0] == "group" and len(fields) == 7 and numeric:
            groups.setdefault(fields[1], {})[fields[2]] = float(fields[6])
        elif fields[0] == "hierarchy" and len(fields) == 6 and numeric:
            hierarchy[fields[1]] = float(fields[5])
        elif fields[0] == "leaves" and len(fields) == 3 and fields[2].isdigit():
            leaves[fields[1]] = int(fields[2])
        elif text == "end":
            ended = True
        else:
            fail(f"unparsed line in {path}: {text}")

    if not ended:
        fail(f"{path} has no end line, the split did not finish")
    if not parts or parts[0] != "top":
        fail(f"{path} has no parts line starting with top")
    unknown = sorted((set(groups) | set(hierarchy) | set(leaves)) - set(parts))
    if unknown:
        fail(f"{path} has rows of parts {', '.join(unknown)} that its parts line does not name")
    for part in parts:
        missing = [group for group in SPLIT_GROUPS if group not in groups.get(part, {})]
        if missing:
            fail(f"{path} has no {', '.join(missing)} row for {part}")
        if leaves.get(part, 0) == 0:
            fail(f"{path} has no leaf cells for {part}")
        if part != "top" and part not in hierarchy:
            fail(f"{path} has no instance power of block {part}")
    return {"parts": parts, "groups": groups, "hierarchy": hierarchy, "leaves": leaves}


def within(value, reference):
    return abs(value - reference) <= max(SPLIT_PERCENT / 100.0 * abs(reference), SPLIT_FLOOR)


def deviation(value, reference):
    return 100.0 * abs(value - reference) / abs(reference) if reference else 0.0


# The parts must add up to each group of the design's table and every block
# to the power sta gives its instance, so that no cell is lost or counted
# in two parts or two groups.
def check_split(path, design, split):
    worst = 0.0
    for group in SPLIT_GROUPS + ("Total",):
        if group not in design:
            continue
        members = SPLIT_GROUPS if group == "Total" else (group,)
        parts_sum = sum(split["groups"][part][member] for part in split["parts"] for member in members)
        if not within(parts_sum, design[group]):
            fail(f"split {path}: the parts' {group} power sums to {parts_sum:.4e} W, the design's "
                 f"is {design[group]:.4e} W (limit {SPLIT_PERCENT}% or {SPLIT_FLOOR:g} W)")
        worst = max(worst, deviation(parts_sum, design[group]))
    for block in split["parts"][1:]:
        block_sum = sum(split["groups"][block].values())
        instance = split["hierarchy"][block]
        if not within(block_sum, instance):
            fail(f"split {path}: the groups of {block} sum to {block_sum:.4e} W, sta gives the instance "
                 f"{instance:.4e} W (limit {SPLIT_PERCENT}% or {SPLIT_FLOOR:g} W)")
        worst = max(worst, deviation(block_sum, instance))
    return worst


# ============================================================================
# OpenSTA runs
# ============================================================================
# Block instances come braced from the make target, as read_spef -path
# takes them
def tcl_word(instance):
    return instance if instance.startswith("{") and instance.endswith("}") else f"{{{instance}}}"


def run_sta(args, activity, name):
    os.makedirs(args.build, exist_ok=True)
    report = os.path.join(args.build, f"{name}.power.rpt")
    split = os.path.join(args.build, f"{name}.power.split.rpt")
    script = os.path.join(args.build, f"{name}.power.tcl")
    reader = "read_saif" if activity.endswith(".saif") else "read_vcd"
    spefs = [spef.partition("@") for spef in args.spef]
    blocks = [instance for _, _, instance in spefs if instance]
    for path in args.netlist + [spef[0] for spef in spefs] + [activity, SPLIT_TCL] + args.liberty + ([args.sdc] if args.sdc else []):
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
              f"report_power -digits 4 > {{{os.path.abspath(report)}}}",
              f"source {{{SPLIT_TCL}}}",
              f"power_split [list {' '.join(tcl_word(block) for block in blocks)}] {{{os.path.abspath(split)}}}",
              "puts POWER_DONE"]
    with open(script, "w") as out:
        out.write("\n".join(lines) + "\n")
    try:
        result = subprocess.run(["sta", "-no_splash", "-threads", str(args.threads), "-exit", script],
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
    return report, split, annotation


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Idle-to-load standard-cell power ratio")
    modes = parser.add_subparsers(dest="mode", required=True)
    reports = modes.add_parser("reports", help="parse two report_power outputs and their splits")
    reports.add_argument("load_report")
    reports.add_argument("idle_report")
    reports.add_argument("load_split")
    reports.add_argument("idle_split")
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
    run.add_argument("--threads", type=int, default=4)
    run.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    if args.mode == "run":
        load_report, load_split_report, load_annotation = run_sta(args, args.load, "load")
        idle_report, idle_split_report, idle_annotation = run_sta(args, args.idle, "idle")
        for name, annotation in (("load", load_annotation), ("idle", idle_annotation)):
            for line in annotation:
                print(f"activity {name:4s}  {line}")
    else:
        load_report, idle_report = args.load_report, args.idle_report
        load_split_report, idle_split_report = args.load_split, args.idle_split

    load = parse_report(load_report)
    idle = parse_report(idle_report)
    load_split = parse_split(load_split_report)
    idle_split = parse_split(idle_split_report)
    if load_split["parts"] != idle_split["parts"] or load_split["leaves"] != idle_split["leaves"]:
        fail(f"the splits {load_split_report} and {idle_split_report} differ in their parts or leaf cells")
    if args.mode == "run":
        blocks = ["top"] + [instance.strip("{}") for _, _, instance in (spef.partition("@") for spef in args.spef) if instance]
        if load_split["parts"] != blocks:
            fail(f"the split has parts {' '.join(load_split['parts'])}, the run asked for {' '.join(blocks)}")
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

    # Split by part
    parts = load_split["parts"]
    width = max(len(part) for part in parts + ["split (W)"])
    print(f"power_split  load {load_split_report}  idle {idle_split_report}")
    print(f"{'split (W)':{width}s} " + " ".join(f"{group:>13s}" for group in CELL_GROUPS * 2) + f" {'leaf cells':>10s}")
    print(f"{'':{width}s} " + " ".join(f"{name:>13s}" for name in ("load",) * 3 + ("idle",) * 3))
    for part in parts:
        values = [split["groups"][part][group] for split in (load_split, idle_split) for group in CELL_GROUPS]
        print(f"{part:{width}s} " + " ".join(f"{value:13.4e}" for value in values) + f" {load_split['leaves'][part]:10d}")
    sums = [sum(split["groups"][part][group] for part in parts) for split in (load_split, idle_split) for group in CELL_GROUPS]
    print(f"{'sum':{width}s} " + " ".join(f"{value:13.4e}" for value in sums) + f" {sum(load_split['leaves'].values()):10d}")

    load_worst = check_split(load_split_report, load, load_split)
    idle_worst = check_split(idle_split_report, idle, idle_split)
    print(f"split          parts match the design's groups and blocks their instance power within "
          f"{max(load_worst, idle_worst):.3f}% (limit {SPLIT_PERCENT}%)")

    verdict = "PASS" if ratio <= LIMIT_PERCENT else "FAIL"
    print(f"POWER {verdict}  idle standard-cell power is {ratio:.2f}% of the workload's (limit {LIMIT_PERCENT:.0f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
