#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_settings.py  Long-life derates and transition limits in the SDC
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

# Late derates at least, early derates at most
DERATES = [
    ("late",  "-cell_delay -data",  None,     1.124),
    ("late",  "-cell_delay -clock", None,     1.092),
    ("late",  "-net_delay",         None,     1.050),
    ("early", "-cell_delay",        None,     0.950),
    ("early", "-net_delay",         None,     0.950),
    ("late",  "-cell_delay",        "macros", 1.177),
    ("early", "-cell_delay",        "macros", 0.900),
]

CLOCKS = {"scanner_lane": ["core_clk"], "deflate_scanner": ["core_clk", "fabric_clk"]}


def code_lines(path):
    lines = []
    for raw in Path(path).read_text().splitlines():
        line = raw.split("#", 1)[0].strip()
        if line:
            lines.append(line)
    return lines


def check_derates(path, failures):
    lines = [line for line in code_lines(path) if line.startswith("set_timing_derate")]
    for edge, kind, target, bound in DERATES:
        found = None
        for line in lines:
            words = line.split()
            if f"-{edge}" not in words or not all(word in words for word in kind.split()):
                continue
            other = {"-data", "-clock"} - set(kind.split())
            if kind == "-cell_delay" and other & set(words):
                continue
            on_macros = "$long_life_macros" in words
            if (target == "macros") != on_macros:
                continue
            numbers = [word for word in words if re.fullmatch(r"\d+(\.\d+)?", word)]
            if len(numbers) != 1:
                failures.append(f"{path}: cannot read the value in '{line}'")
                continue
            found = float(numbers[0])
        name = f"{edge} {kind}{' on macros' if target else ''}"
        if found is None:
            failures.append(f"{path}: no {name} derate")
        elif (edge == "late" and found < bound) or (edge == "early" and found > bound):
            failures.append(f"{path}: {name} derate {found} is easier than {bound}")
        else:
            print(f"pass  derate {name} {found}")


def check_sdc(level, path, derate_file, failures):
    lines = code_lines(path)
    text = "\n".join(lines)
    if not re.search(r"^source .*long_life\.tcl", text, re.M):
        failures.append(f"{path}: does not source the long-life derates")
    else:
        print(f"pass  {path} sources {derate_file.name}")
    if not re.search(r"^set_max_transition 150 \[current_design\]", text, re.M):
        failures.append(f"{path}: no data transition limit of 150 ps")
    else:
        print(f"pass  {path} data transition 150 ps")
    # The timer does not apply a limit given with -clock_path: this finds the
    # constraints' line only, and scripts/clock_slew.tcl holds the clock pins
    limited = set()
    for match in re.finditer(r"^set_max_transition 70\s+-clock_path \[get_clocks \{?([^}\]]*)\}?\]", text, re.M):
        limited.update(match.group(1).split())
    for clock in CLOCKS[level]:
        if clock not in limited:
            failures.append(f"{path}: no clock transition line of 70 ps on {clock}")
        else:
            print(f"pass  {path} clock transition line of 70 ps on {clock}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--derates", help="derate file in place of the folder's long_life.tcl")
    args = parser.parse_args()
    folder = Path(args.constraints)
    failures = []
    derate_file = Path(args.derates) if args.derates else folder / "long_life.tcl"
    for needed in [derate_file] + [folder / f"{level}.sdc" for level in CLOCKS]:
        if not needed.is_file():
            failures.append(f"missing file {needed}")
    if not failures:
        check_derates(derate_file, failures)
        for level in CLOCKS:
            check_sdc(level, folder / f"{level}.sdc", derate_file, failures)
    for failure in failures:
        print(f"FAIL  {failure}")
    print("SETTINGS FAIL" if failures else "SETTINGS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
