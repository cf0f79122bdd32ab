# ----------------------------------------------------------------------------
# cell_models.py  ASAP7 cell models for netlist simulation in Icarus
# ----------------------------------------------------------------------------
import glob
import gzip
import os
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
KIT_LIBERTY = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
CELL_NAME = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R)\b")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_TO_OUTPUT_PS = 10


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def kit_files():
    files = sorted(glob.glob(os.path.join(KIT_MODELS, "asap7sc7p5t_*_RVT_TT_*.v")))
    files.append(os.path.join(KIT_MODELS, "empty.v"))
    if len(files) < 6 or not all(os.path.isfile(name) for name in files):
        fail(f"ASAP7 cell models not found in {KIT_MODELS}")
    return files


def kit_modules(files):
    modules = {}
    for name in files:
        text = open(name).read()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            outputs = re.findall(r"^\s*output\s+(\w+)\s*;", match.group(3), re.M)
            modules[match.group(1)] = (ports, outputs)
    return modules


# ============================================================================
# Netlist copy
# ============================================================================
# Every Vt flavour maps to the kit's RVT model (same function). Flip-flops
# and latches get a 10 ps clock-to-output delay through a wrapper, because a
# zero-delay clock tree in Icarus otherwise lets a flop behind more buffers
# sample its neighbour's new value.
# Icarus and Verilator decline an instance that has the name of a net in
# its module, which the top's clock script gives to a clock buffer and the
# net it drives. The copy renames the net, so that instance names stay those
# of the netlist.
def rename_nets(path):
    text = open(path).read()
    parts = []
    last = 0
    renamed = 0
    for module in re.finditer(r"\bmodule\s+(\S+?)\s*\(.*?\)\s*;(.*?)\bendmodule\b", text, re.S):
        body = module.group(2)
        wires = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", body, re.M))
        ports = set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", body, re.M))
        instances = {name for _, name in re.findall(r"^\s*(\S+)\s+(\S+)\s*\(", body, re.M)}
        if ports & instances:
            fail(f"{path}: module {module.group(1)} has instances named like ports {sorted(ports & instances)[:4]}")
        clashes = wires & instances
        if not clashes:
            continue
        names = {name: f"{name}__net" for name in clashes}
        taken = [name for name in names.values() if name in wires]
        if taken:
            fail(f"{path}: module {module.group(1)} already has nets {taken[:4]}")
        alternatives = "|".join(re.escape(name) for name in sorted(clashes, key=len, reverse=True))
        body = re.sub(rf"(?<=[\s(,{{])({alternatives})(?=[\s),}};\[])", lambda match: names[match.group(1)], body)
        reverse = {new: old for old, new in names.items()}
        alternatives = "|".join(re.escape(name) for name in sorted(reverse, key=len, reverse=True))
        body = re.sub(rf"^(\s*\S+\s+)({alternatives})(\s*\()", lambda match: match.group(1) + reverse[match.group(2)] + match.group(3),
                      body, flags=re.M)
        parts += [text[last:module.start(2)], body]
        last = module.end(2)
        renamed += len(clashes)
    if renamed:
        with open(path, "w") as out:
            out.write("".join(parts) + text[last:])
    return renamed


def prepare(netlists, build):
    files = kit_files()
    modules = kit_modules(files)
    used = set()

    def rename(match):
        base = match.group(1)
        if SEQUENTIAL.match(base):
            used.add(base)
            return f"{base}_held"
        return f"{base}_ASAP7_75t_R"

    copies = []
    for index, netlist in enumerate(netlists):
        if not os.path.isfile(netlist):
            fail(f"netlist {netlist} not found")
        copy = os.path.join(build, f"netlist_{index}.v")
        with open(netlist) as source, open(copy, "w") as target:
            for line in source:
                target.write(CELL_NAME.sub(rename, line))
        renamed = rename_nets(copy)
        if renamed:
            print(f"netlist copy  {renamed} nets of {netlist} renamed from their driver's instance name")
        copies.append(copy)

    wrappers = os.path.join(build, "held_cells.v")
    with open(wrappers, "w") as out:
        out.write("`timescale 1ps/1ps\n")
        for base in sorted(used):
            cell = f"{base}_ASAP7_75t_R"
            if cell not in modules or len(modules[cell][1]) != 1:
                fail(f"no single-output kit model for {cell}")
            ports, (output,) = modules[cell]
            inputs = [port for port in ports if port != output]
            connections = ", ".join([f".{output}(inner)"] + [f".{port}({port})" for port in inputs])
            out.write(f"module {base}_held ({', '.join(ports)});\n"
                      f"  output {output};\n  input {', '.join(inputs)};\n  wire inner;\n"
                      f"  {cell} model ({connections});\n"
                      f"  assign #{CLOCK_TO_OUTPUT_PS} {output} = inner;\nendmodule\n")
    return files + [wrappers] + copies


# ============================================================================
# Icarus
# ============================================================================
# The kit's models use specify forms that Icarus declines with "sorry";
# those lines are expected and only the ones from other files count.
def compile_and_run(sources, top, build, timeout, log_name):
    binary = os.path.join(build, f"{log_name}.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", top] + sources
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail("iverilog not found")
    except subprocess.TimeoutExpired:
        fail(f"iverilog timed out after {timeout} s")
    messages = [line for line in (result.stdout + result.stderr).splitlines()
                if line.strip() and not line.startswith(KIT_MODELS)]
    with open(os.path.join(build, f"{log_name}.compile.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    unsupported = [line for line in messages if re.search(r":\s*(sorry|error|syntax error)\b", line, re.I)]
    if result.returncode != 0 or unsupported:
        shown = unsupported or messages[-20:]
        for line in shown[:20]:
            print(f"  {line}")
        if len(shown) > 20:
            print(f"  ... {len(shown) - 20} more in {log_name}.compile.log")
        fail(f"Icarus could not compile {top} (exit {result.returncode})")

    try:
        result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {timeout} s")
    with open(os.path.join(build, f"{log_name}.sim.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"simulation ended with exit {result.returncode}")
    return result.stdout.splitlines()


# ============================================================================
# Verilator
# ============================================================================
# Verilator takes no UDP, so each cell's model is its Liberty function, read
# by Yosys from the RVT libraries. The clock gate has no function there and
# comes from its own model beside the SRAM models.
def liberty_models(build):
    copies = []
    for group in LIBERTY_GROUPS:
        found = sorted(glob.glob(os.path.join(KIT_LIBERTY, f"asap7sc7p5t_{group}_RVT_TT_nldm_*.lib*")))
        if not found:
            fail(f"no RVT TT Liberty of the {group} cells in {KIT_LIBERTY}")
        copy = os.path.join(build, f"liberty_{group}.lib")
        opener = gzip.open if found[-1].endswith(".gz") else open
        with opener(found[-1], "rt") as source, open(copy, "w") as target:
            target.write(source.read())
        copies.append(copy)

    models = os.path.join(build, "liberty_cells.v")
    script = f"read_liberty -ignore_miss_func {' '.join(copies)}; write_verilog -noattr {models}"
    try:
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=600)
    except FileNotFoundError:
        fail("yosys not found")
    for copy in copies:
        os.remove(copy)
    if result.returncode != 0 or not os.path.isfile(models):
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail("Yosys could not write the cell models from Liberty")
    return models


def prepare_verilator(netlists, build):
    def rename(match):
        return f"{match.group(1)}_ASAP7_75t_R"

    copies = []
    for index, netlist in enumerate(netlists):
        if not os.path.isfile(netlist):
            fail(f"netlist {netlist} not found")
        copy = os.path.join(build, f"netlist_{index}.v")
        with open(netlist) as source, open(copy, "w") as target:
            for line in source:
                target.write(CELL_NAME.sub(rename, line))
        renamed = rename_nets(copy)
        if renamed:
            print(f"netlist copy  {renamed} nets of {netlist} renamed from their driver's instance name")
        copies.append(copy)
    return [liberty_models(build)] + copies


# Hardened blocks stay whole modules, so that Verilator builds each once
# and not once for every instance
def verilate_and_run(sources, top, build, timeout, log_name, threads, blocks=()):
    objects = os.path.abspath(os.path.join(build, f"{log_name}_obj"))
    if blocks:
        config = os.path.join(build, f"{log_name}_blocks.vlt")
        with open(config, "w") as out:
            out.write("`verilator_config\n")
            out.writelines(f'hier_block -module "{name}"\n' for name in sorted(blocks))
        sources = [config] + sources
    # Each block is built once as a hierarchical block, which keeps a top with
    # eight lane copies within a few GB
    hierarchy = ["--hierarchical"] if blocks else []
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", top] + hierarchy + [
               "-Mdir", objects, "-o", log_name, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-COMBDLY",
               "-Wno-TIMESCALEMOD"] + sources
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail("verilator not found")
    except subprocess.TimeoutExpired:
        fail(f"verilator timed out after {timeout} s")
    with open(os.path.join(build, f"{log_name}.compile.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    binary = os.path.join(objects, log_name)
    if result.returncode != 0 or not os.path.isfile(binary):
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
        for line in (errors or (result.stdout + result.stderr).splitlines()[-20:])[:20]:
            print(f"  {line}")
        fail(f"Verilator could not build {top} (exit {result.returncode})")

    try:
        result = subprocess.run([binary, "+verilator+quiet"], capture_output=True, text=True, timeout=timeout, cwd=build)
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {timeout} s")
    with open(os.path.join(build, f"{log_name}.sim.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"simulation ended with exit {result.returncode}")
    return result.stdout.splitlines()
