#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xprop_sim.py  Four-state reset check of control outputs
# ----------------------------------------------------------------------------
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models
from cell_models import fail

CLOCK_PERIOD_PS = {"core_clk": 1176, "fabric_clk": 1000}
IDLE_CYCLES     = 200
CONTROL_NAME    = re.compile(r"(^|_)(valid|ready|credit|take|last)(_|$)")
PORT_LINE       = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[(\d+):(\d+)\])?\s*"
                             r"([A-Za-z_]\w*(?:\s*,\s*[A-Za-z_]\w*)*)\s*[,;)]?\s*(//.*)?$")


# ============================================================================
# Ports of the level
# ============================================================================
def level_ports(files, level):
    for name in files:
        lines = open(name).read().splitlines()
        start = next((index for index, line in enumerate(lines)
                      if re.match(rf"^\s*module\s+{level}\b", line)), None)
        if start is None:
            continue
        ports = []
        inside_function = False
        for line in lines[start:]:
            if re.match(r"^\s*endmodule\b", line):
                break
            if re.match(r"^\s*(function|task)\b", line):
                inside_function = True
            elif re.match(r"^\s*(endfunction|endtask)\b", line):
                inside_function = False
            if inside_function or not re.match(r"^\s*(input|output|inout)\b", line):
                continue
            match = PORT_LINE.match(line)
            if not match:
                fail(f"unparsed port line in {name}: {line.strip()}")
            width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
            for port in re.split(r"\s*,\s*", match.group(4)):
                ports.append((match.group(1), port, width))
        if not ports:
            fail(f"module {level} in {name} has no ports")
        return ports
    fail(f"module {level} not found")


# ============================================================================
# Bench
# ============================================================================
def write_bench(path, level, ports, reset_cycles):
    clocks = [port for direction, port, width in ports if port in CLOCK_PERIOD_PS]
    resets = [port for direction, port, width in ports if port.endswith("_rst_n")]
    if "core_clk" not in clocks or not resets:
        fail(f"{level} has no core_clk or no reset port")
    slow_period = max(CLOCK_PERIOD_PS[clock] for clock in clocks)
    checked = [(port, width) for direction, port, width in ports
               if direction == "output" and (width == 1 or CONTROL_NAME.search(port))]
    if not checked:
        fail(f"{level} has no control output to check")

    lines = ["`timescale 1ps/1ps", "module xprop_bench;", "  logic released = 0;"]
    for direction, port, width in ports:
        kind = "logic" if direction == "input" else "wire"
        value = " = '0" if direction == "input" else ""
        lines.append(f"  {kind} [{width - 1}:0] {port}{value};")
    connections = ",\n    ".join(f".{port}({port})" for direction, port, width in ports)
    lines.append(f"  {level} dut (\n    {connections}\n  );")

    for clock in clocks:
        lines.append(f"  always #{CLOCK_PERIOD_PS[clock] // 2} {clock} = ~{clock};")
        lines.append(f"  always @(negedge {clock}) if (released) check(\"{clock}\");")

    lines.append("  task automatic check(input string edge_name);")
    for port, width in checked:
        lines.append(f"    if (^{port} === 1'bx) $display(\"UNKNOWN %0t %s {port} %b\", $time, edge_name, {port});")
    lines.append("  endtask")

    # Release off both clocks' edges, as an asynchronous reset would be
    release_ps = reset_cycles * slow_period + 137
    lines += ["  initial begin",
              f"    #{release_ps};",
              "    " + " ".join(f"{reset} = 1;" for reset in resets),
              "    released = 1;",
              f"    #{IDLE_CYCLES * slow_period};",
              "    $display(\"CHECKED %0t\", $time);",
              "    $finish;",
              "  end",
              "endmodule"]
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")
    return [port for port, width in checked], resets, release_ps


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of control outputs")
    parser.add_argument("level", choices=["scanner_lane", "deflate_scanner"])
    parser.add_argument("--netlist", nargs="+", help="gate-level netlists of the level (default: RTL)")
    parser.add_argument("--reset-cycles", type=int, default=16, help="reset length in cycles of the slower clock")
    parser.add_argument("--root", default=".", help="project root")
    parser.add_argument("--build", default="build/checks/xprop_sim")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each of compile and run")
    args = parser.parse_args()

    build = os.path.join(args.build, args.level + ("_netlist" if args.netlist else "_rtl"))
    os.makedirs(build, exist_ok=True)
    models = sorted(glob.glob(os.path.join(args.root, "models/fakeram*.sv")))
    if not models:
        fail("no SRAM models in models/")

    if args.netlist:
        sources = cell_models.prepare(args.netlist, build) + models
        port_files = args.netlist
    else:
        groups = ["rtl/common", "rtl/lane"] + (["rtl/top"] if args.level == "deflate_scanner" else [])
        sources = []
        for group in groups:
            files = sorted(glob.glob(os.path.join(args.root, group, "*.sv")))
            if not files:
                fail(f"no sources in {group}")
            sources += files
        sources += models + [os.path.join(args.root, "models/ICGx1_ASAP7_75t_R.sv")]
        port_files = sources
    for name in sources:
        if not os.path.isfile(name):
            fail(f"{name} not found")

    ports = level_ports(port_files, args.level)
    bench = os.path.join(build, "xprop_bench.sv")
    checked, resets, release_ps = write_bench(bench, args.level, ports, args.reset_cycles)
    output = cell_models.compile_and_run(sources + [bench], "xprop_bench", build, args.timeout, "xprop")

    unknown = {}
    finished = False
    for line in output:
        fields = line.split()
        if fields[:1] == ["UNKNOWN"] and len(fields) == 5:
            unknown.setdefault(fields[3], []).append((int(fields[1]), fields[4]))
        elif fields[:1] == ["CHECKED"]:
            finished = True
        elif line.strip() and not re.search(r": \$finish called at \d+", line):
            fail(f"unparsed simulator line: {line}")
    if not finished:
        fail("simulation did not reach the end of the idle run")

    source = "netlist " + " ".join(args.netlist) if args.netlist else "RTL"
    print(f"xprop_sim  {args.level}  {source}")
    print(f"reset      {' and '.join(resets)} low for {args.reset_cycles} cycles of the slower clock, released at {release_ps} ps")
    print(f"idle       {IDLE_CYCLES} cycles, outputs sampled at every falling clock edge after release")
    for port in checked:
        if port in unknown:
            time, value = unknown[port][0]
            print(f"FAIL  {port:24s} unknown at {len(unknown[port])} samples, first at {time} ps ({value})")
        else:
            print(f"pass  {port:24s} known throughout")
    verdict = "FAIL" if unknown else "PASS"
    print(f"XPROP {verdict}  {len(checked) - len(unknown)} of {len(checked)} control outputs known after reset")
    sys.exit(1 if unknown else 0)


if __name__ == "__main__":
    main()
