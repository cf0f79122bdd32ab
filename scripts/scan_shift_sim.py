#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_sim.py  Scan shift through every chain of a netlist
# ----------------------------------------------------------------------------
# Chain file: one chain a line, "#" starts a comment.
#   chain NAME SCAN_IN_PORT SCAN_OUT_PORT LENGTH [inversions COUNT]
import argparse
import glob
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models

SUMMARY = []

SHIFT_PERIOD_PS = 10000
SCAN_FLOP       = re.compile(r"^SDF")
LOCKUP_LATCH    = re.compile(r"^(DLL|DHL)")
BUFFER          = re.compile(r"^(BUF|HB)")
INVERTER        = re.compile(r"^(INV|CKINV)")
CELL_BASE       = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_\w+$")
CHAIN_LINE      = re.compile(r"^chain\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)(?:\s+inversions\s+(\d+))?$")
FINISH_LINE     = re.compile(r"(: \$finish called at \d+|^- \S+:\d+: Verilog \$finish)")


def report(line):
    print(line)
    SUMMARY.append(line)


# A crash, a missing file or an unreadable chain ends the run with the same
# verdict as a chain that shifts wrong
def fail(message):
    report(f"FAIL  {message}")
    report("SCAN FAIL  the shift simulation did not complete")
    write_summary()
    sys.exit(1)


def write_summary():
    if SUMMARY_PATH:
        with open(SUMMARY_PATH, "w") as summary:
            summary.write("\n".join(SUMMARY) + "\n")


cell_models.fail = fail
SUMMARY_PATH = None


# ============================================================================
# Netlist reading
# ============================================================================
def read_modules(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//.*", "", open(path).read())
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = parse_module(match.group(3))
    return modules


def parse_module(body):
    widths, directions, instances, aliases = {}, {}, [], []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement)
        assign = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if declaration:
            for name in re.split(r"\s*,\s*", declaration.group(5)):
                if declaration.group(2):
                    widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                if declaration.group(1) != "wire":
                    directions[name] = declaration.group(1)
        elif assign:
            aliases.append((assign.group(2), assign.group(1)))
        elif instance:
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*((?:[^()]|\\\S+ )*?)\s*\)", instance.group(3)))
            instances.append((instance.group(1), instance.group(2), pins))
    return {"widths": widths, "directions": directions, "instances": instances, "aliases": aliases}


def bits(module, expression):
    """Bit nets of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit for part in re.split(r"\s*,\s*", expression.strip("{} ")) for bit in bits(module, part)]
    select = re.match(r"^(\\?\S+?)\s*\[(\d+):(\d+)\]$", expression)
    if select:
        high, low = int(select.group(2)), int(select.group(3))
        step = -1 if high >= low else 1
        return [f"{select.group(1)}[{index}]" for index in range(high, low + step, step)]
    if expression in module["widths"]:
        high, low = module["widths"][expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{index}]" for index in range(high, low + step, step)]
    return [expression]


def sinks(module):
    """Net to the pins it reaches: (cell, instance, pin, bit of the pin)."""
    if "sinks" not in module:
        table = {}
        for cell, instance, pins in module["instances"]:
            for pin, expression in pins.items():
                for position, net in enumerate(reversed(bits(module, expression))):
                    table.setdefault(net, []).append((cell, instance, pin, position))
        for source, target in module["aliases"]:
            table.setdefault(source, []).append(("assign", target, "", 0))
        module["sinks"] = table
    return module["sinks"]


# ============================================================================
# Chain tracing
# ============================================================================
# From a scan input, follow buffers, inverters and lockup latches to the next
# SI pin or output port; each scan flop adds a stage and, through QN, an
# inversion. A net that reaches two such endpoints is an error. A block's
# chains are traced once for all of its instances.
def trace(modules, name, start):
    traced = modules[name].setdefault("traced", {})
    if start not in traced:
        traced[start] = trace_uncached(modules, name, start)
    return traced[start]


def trace_uncached(modules, name, start):
    module = modules[name]
    table = sinks(module)
    stages, inversions, net = 0, 0, start
    for _ in range(1_000_000):
        endpoints, frontier, seen = [], [(net, 0)], set()
        while frontier:
            current, flips = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out") and module["directions"].get(current.split("[")[0]) == "output":
                endpoints.append(("port", current, flips))
            for cell, instance, pin, position in table.get(current, []):
                base = CELL_BASE.match(cell)
                base = base.group(1) if base else ""
                if cell == "assign":
                    frontier.append((instance, flips))
                elif cell in modules and pin.startswith("scan_in"):
                    endpoints.append(("block", (cell, instance, pin, position), flips))
                elif SCAN_FLOP.match(base) and pin == "SI":
                    endpoints.append(("flop", instance, flips))
                elif (BUFFER.match(base) or LOCKUP_LATCH.match(base)) and pin in ("A", "D"):
                    frontier += [(output_net(module, instance, "Y", "Q"), flips)]
                elif INVERTER.match(base) and pin == "A":
                    frontier += [(output_net(module, instance, "Y"), flips + 1)]
        if len(endpoints) != 1:
            fail(f"{name}: net {net} reaches {len(endpoints)} scan endpoints {[str(point[1]) for point in endpoints[:4]]}")
        kind, target, flips = endpoints[0]
        inversions += flips
        if kind == "port":
            return stages, inversions, target
        if kind == "flop":
            stages += 1
            inversions += 1
            net = output_net(module, target, "QN")
        else:
            cell, instance, pin, position = target
            child = modules[cell]
            high, low = child["widths"].get(pin, (0, 0))
            port = f"{pin}[{min(high, low) + position}]" if pin in child["widths"] else pin
            inner_stages, inner_inversions, out_port = trace(modules, cell, port)
            stages += inner_stages
            inversions += inner_inversions
            out_pin, out_bit = (out_port.split("[") + [""])[:2]
            out_bits = bits(module, pin_expression(module, instance, out_pin))
            index = int(out_bit.rstrip("]")) - min(child["widths"][out_pin]) if out_bit else 0
            net = list(reversed(out_bits))[index]
    fail(f"{name}: chain from {start} does not end")


def scan_flop_count(modules, name, counts=None):
    """Scan flops in a module and every module below it."""
    counts = {} if counts is None else counts
    if name not in counts:
        total = 0
        for cell, instance, pins in modules[name]["instances"]:
            base = CELL_BASE.match(cell)
            if base and SCAN_FLOP.match(base.group(1)):
                total += 1
            elif cell in modules:
                total += scan_flop_count(modules, cell, counts)
        counts[name] = total
    return counts[name]


def connections(module, instance):
    if "by_name" not in module:
        module["by_name"] = {name: pins for cell, name, pins in module["instances"]}
    return module["by_name"].get(instance, {})


def pin_expression(module, instance, pin):
    pins = connections(module, instance)
    if pin in pins:
        return pins[pin]
    fail(f"instance {instance} has no connected pin {pin}")


def output_net(module, instance, *pins):
    connected = connections(module, instance)
    for pin in pins:
        if pin in connected:
            return bits(module, connected[pin])[0]
    fail(f"instance {instance} has no output {'/'.join(pins)}")


# ============================================================================
# Bench
# ============================================================================
def write_bench(path, top, ports, chains, patterns):
    cycles = len(patterns[0])
    lines = ["`timescale 1ps/1ps", "module scan_bench;"]
    for direction, name, width in ports:
        kind = "logic" if direction == "input" else "wire"
        value = " = '0" if direction == "input" else ""
        lines.append(f"  {kind} [{width - 1}:0] {name}{value};")
    connections = ",\n    ".join(f".{name}({name})" for direction, name, width in ports)
    lines.append(f"  {top} dut (\n    {connections}\n  );")
    for index, pattern in enumerate(patterns):
        lines.append(f"  logic [{cycles - 1}:0] pattern_{index} = {cycles}'b{pattern[::-1]};")
        lines.append(f"  logic [{cycles - 1}:0] observed_{index};")

    clocks = [name for direction, name, width in ports if name.endswith("_clk")]
    resets = [name for direction, name, width in ports if name.endswith("_rst_n")]
    lines += ["  initial begin"]
    present = [name for direction, name, width in ports]
    lines += [f"    {name} = 1;" for name in resets + ["scan_en", "test_mode"] if name in present]
    lines += ["    #5000;", f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin"]
    lines += [f"      {chain['in']} = pattern_{index}[cycle];" for index, chain in enumerate(chains)]
    lines += ["      #(%d);" % (SHIFT_PERIOD_PS // 2)]
    lines += [f"      {name} = 1;" for name in clocks]
    lines += ["      #(%d);" % (SHIFT_PERIOD_PS // 2)]
    lines += [f"      {name} = 0;" for name in clocks]
    lines += [f"      observed_{index}[cycle] = {chain['out']};" for index, chain in enumerate(chains)]
    lines += ["    end"]
    lines += [f"    $display(\"OBSERVED {index} %b\", observed_{index});" for index in range(len(chains))]
    lines += ["    $finish;", "  end", "endmodule"]
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a netlist")
    parser.add_argument("top")
    parser.add_argument("chains", help="chain description")
    parser.add_argument("netlists", nargs="+", help="final netlists, the top's first")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--models", nargs="*", default=None, help="SRAM models (default models/fakeram*.sv)")
    parser.add_argument("--build", default="build/checks/scan_shift_sim")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    global SUMMARY_PATH
    os.makedirs(args.build, exist_ok=True)
    SUMMARY_PATH = os.path.join(args.build, "scan_shift_sim.txt")
    for path in args.netlists + [args.chains]:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    modules = read_modules(args.netlists)
    if args.top not in modules:
        fail(f"module {args.top} not in the netlists")
    top = modules[args.top]

    chains = []
    for number, line in enumerate(open(args.chains), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            fail(f"unparsed line {number} of {args.chains}: {line}")
        name, scan_in, scan_out, length, inversions = match.groups()
        chains.append({"name": name, "in": scan_in, "out": scan_out, "length": int(length),
                       "inversions": None if inversions is None else int(inversions)})
    if not chains:
        fail(f"no chain in {args.chains}")
    for key in ("name", "in", "out"):
        names = [chain[key] for chain in chains]
        repeated = sorted({name for name in names if names.count(name) > 1})
        if repeated:
            fail(f"{args.chains} names {', '.join(repeated[:4])} in more than one chain")

    # Prediction from the netlist
    failed = False
    report(f"scan_shift_sim  {args.top}  {args.chains}  {' '.join(args.netlists)}")
    flops = scan_flop_count(modules, args.top)
    listed = sum(chain["length"] for chain in chains)
    if flops != listed:
        failed = True
        report(f"FAIL  {flops} scan flops in the design, {listed} on the listed chains")
    for chain in chains:
        stages, inversions, end = trace(modules, args.top, chain["in"])
        chain["parity"] = inversions % 2 if chain["inversions"] is None else chain["inversions"] % 2
        problems = []
        if end != chain["out"]:
            problems.append(f"ends at {end}")
        if stages != chain["length"]:
            problems.append(f"traced {stages} flops")
        if chain["parity"] != inversions % 2:
            problems.append(f"traced {inversions} inversions")
        chain["traced"] = f"{stages} flops, {inversions} inversions"
        if problems:
            failed = True
            report(f"FAIL  {chain['name']:12s} {chain['in']} to {chain['out']}, {chain['length']} flops: {', '.join(problems)}")

    ports = []
    for name, direction in top["directions"].items():
        high, low = top["widths"].get(name, (0, 0))
        ports.append((direction, name, abs(high - low) + 1))
    generator = random.Random(args.seed)
    cycles = 2 * max(chain["length"] for chain in chains) + 16
    patterns = ["".join(generator.choice("01") for _ in range(cycles)) for _ in chains]

    build = args.build
    models = args.models if args.models is not None else sorted(glob.glob("models/fakeram*.sv"))
    bench = os.path.join(build, "scan_bench.sv")
    write_bench(bench, args.top, ports, chains, patterns)
    if args.simulator == "verilator":
        gate = glob.glob("models/ICGx1_ASAP7_75t_R.sv")
        if not gate:
            fail("models/ICGx1_ASAP7_75t_R.sv not found")
        sources = cell_models.prepare_verilator(args.netlists, build) + models + gate
        blocks = {cell for cell, instance, pins in top["instances"] if cell in modules}
        output = cell_models.verilate_and_run(sources + [bench], "scan_bench", build, args.timeout, "scan",
                                              args.threads, blocks)
    else:
        sources = cell_models.prepare(args.netlists, build) + models
        output = cell_models.compile_and_run(sources + [bench], "scan_bench", build, args.timeout, "scan")

    observed = {}
    for line in output:
        fields = line.split()
        if fields[:1] == ["OBSERVED"] and len(fields) == 3:
            observed[int(fields[1])] = fields[2][::-1]
        elif line.strip() and not FINISH_LINE.search(line):
            fail(f"unparsed simulator line: {line}")
    if len(observed) != len(chains):
        fail("the simulation did not report every chain")

    # Bit shifted in before clock edge c leaves after edge c + length - 1
    for index, chain in enumerate(chains):
        length, pattern, seen = chain["length"], patterns[index], observed[index]
        expected = "".join(str(int(bit) ^ chain["parity"]) for bit in pattern[:cycles - length + 1])
        got = seen[length - 1:]
        errors = sum(1 for want, have in zip(expected, got) if want != have)
        verdict = "pass" if errors == 0 else "FAIL"
        failed |= errors > 0
        report(f"{verdict}  {chain['name']:12s} {chain['in']} to {chain['out']}, {length} flops "
               f"({chain['traced']}): {len(expected) - errors} of {len(expected)} bits out as expected")
    lengths = [chain["length"] for chain in chains]
    report(f"SCAN {'FAIL' if failed else 'PASS'}  {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
           f"{listed} in all, shifted for {cycles} cycles with scan_en and test_mode at 1 ({args.simulator})")
    write_summary()
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
