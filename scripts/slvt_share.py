#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py  Share of SLVT standard cells
# ----------------------------------------------------------------------------
import argparse
import collections
import os
import re
import subprocess
import sys

LIMIT_PERCENT = 32.0
STANDARD_CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE_LINE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS      = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}

ODB_SCRIPT = """
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts "[[$inst getMaster] getName] [[$inst getMaster] getType]"
}
dict for {key count} $counts { puts "MASTER $key $count" }
puts "MASTERS DONE"
"""


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# ============================================================================
# Cell counts
# ============================================================================
def netlist_counts(path):
    counts = collections.Counter()
    for line in open(path):
        match = INSTANCE_LINE.match(line)
        if match and match.group(1) not in KEYWORDS:
            counts[match.group(1)] += 1
    return counts


def odb_counts(path, build):
    os.makedirs(build, exist_ok=True)
    script = os.path.join(build, "slvt_masters.tcl")
    with open(script, "w") as out:
        out.write(f"read_db {{{os.path.abspath(path)}}}\n{ODB_SCRIPT}")
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                                capture_output=True, text=True, timeout=1200)
    except FileNotFoundError:
        fail("openroad not found")
    except subprocess.TimeoutExpired:
        fail(f"openroad timed out reading {path}")
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "MASTERS DONE" not in lines:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"openroad could not read {path}")
    counts = collections.Counter()
    for line in lines:
        fields = line.split()
        if fields[:1] == ["MASTER"]:
            if len(fields) != 4:
                fail(f"unparsed line: {line}")
            name, kind, count = fields[1:]
            counts[name if kind != "BLOCK" else f"BLOCK:{name}"] += int(count)
    return counts


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Share of SLVT standard cells")
    parser.add_argument("designs", nargs="+", help="netlist (.v) or database (.odb), optionally PATH:COPIES")
    parser.add_argument("--build", default="build/checks/slvt_share")
    args = parser.parse_args()

    totals = collections.Counter()
    for design in args.designs:
        path, _, copies = design.partition(":")
        copies = int(copies or 1)
        if not os.path.isfile(path):
            fail(f"{path} not found")
        if path.endswith(".odb"):
            counts = odb_counts(path, args.build)
        elif path.endswith(".v"):
            counts = netlist_counts(path)
        else:
            fail(f"{path} is neither .v nor .odb")
        for cell, count in counts.items():
            totals[cell] += count * copies

    flavours = collections.Counter()
    physical = 0
    other = collections.Counter()
    for cell, count in totals.items():
        match = STANDARD_CELL.match(cell)
        if not match:
            other[cell] += count
        elif PHYSICAL_ONLY.match(match.group(1)):
            physical += count
        else:
            flavours[match.group(2)] += count
    cells = sum(flavours.values())
    if cells == 0:
        fail("no standard cells found")
    share = 100.0 * flavours["SL"] / cells

    print(f"slvt_share  {' '.join(args.designs)}")
    print(f"cells       {cells} standard cells counted")
    for flavour, name in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"), ("SRAM", "SRAM Vt")):
        print(f"  {name:8s} {flavours[flavour]:9d}  {100.0 * flavours[flavour] / cells:6.2f}%")
    print(f"excluded    {physical} tap, filler and decap cells")
    print(f"excluded    {sum(other.values())} other instances ({', '.join(sorted(other)[:8]) or 'none'})")
    verdict = "PASS" if share <= LIMIT_PERCENT else "FAIL"
    print(f"SLVT {verdict}  {share:.2f}% of standard cells are SLVT (limit {LIMIT_PERCENT:.0f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
