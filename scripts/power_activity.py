#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_activity.py  Switching activity of the final netlists
# ----------------------------------------------------------------------------
import argparse
import glob
import hashlib
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models

PROJECT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH        = os.path.join(PROJECT, "tb", "scanner_tb.sv")
CASES        = os.path.join(PROJECT, "tests", "cases")
SCOPE        = "power_bench/bench/dut"
PERIOD_NS    = 1.176
WINDOW_LINE  = re.compile(r"^WINDOW (open|close) (\S+) time (\d+) ps core cycle (\d+)$")
SAIF_NET     = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
TESTS        = ("workload", "idle")


def fail(message):
    print(f"FAIL  {message}")
    print("ACTIVITY FAIL")
    sys.exit(1)


cell_models.fail = fail


# ============================================================================
# Bench around the system testbench
# ============================================================================
# The workload window is the one over which the bench measures the scan
# rate: from the record of the last chunk of the first round, when every lane
# is busy, to the last record of the last whole round. The idle window is the
# bench's own idle span.
WRAPPER = """\
`timescale 1ns/1ps
module power_bench;

  import "DPI-C" function void activity_window(input int open);

  scanner_tb bench ();

  task automatic mark(input string edge_name, input string test_name);
    $display("WINDOW %s %s time %0d ps core cycle %0d", edge_name, test_name, longint'($realtime * 1000.0), bench.core_cycle);
  endtask

  initial begin
    string test_name;
    int    last_round;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));

    if (test_name == "workload") begin
      wait (!bench.checker_hold && bench.ordered_seen >= bench.LANES);
      last_round = (bench.ordered_count / bench.LANES) * bench.LANES;
      if (bench.ordered_count < 2 * bench.LANES) begin
        $display("WINDOW none: %0d records, fewer than two rounds", bench.ordered_count);
        $finish;
      end
      activity_window(1);
      mark("open", test_name);
      wait (bench.ordered_seen >= last_round);
      activity_window(0);
      mark("close", test_name);
    end else if (test_name == "idle") begin
      wait (bench.idle_window);
      activity_window(1);
      mark("open", test_name);
      wait (!bench.idle_window);
      activity_window(0);
      mark("close", test_name);
    end else begin
      $display("WINDOW none: no activity window for test %s", test_name);
      $finish;
    end
  end

endmodule
"""

# Verilator's SAIF writer takes the end time as the duration and ignores
# $dumpoff, so the loop dumps with the time since the window opened and
# closes the file when the window closes. A bit that is high when the window
# opens counts one toggle more than it made.
MAIN = """\
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vpower_bench.h"
#include "Vpower_bench__Dpi.h"

static int requested = -1;

void activity_window(int open) { requested = open; }

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->traceEverOn(true);
    context->threads(1);
    context->commandArgs(argc, argv);
    const std::string saif_arg = context->commandArgsPlusMatch("saif=");
    if (saif_arg.empty()) {
        VL_PRINTF("WINDOW none: no +saif= file given\\n");
        return 1;
    }
    const std::string saif_path = saif_arg.substr(6);

    const std::unique_ptr<Vpower_bench> top{new Vpower_bench{context.get(), ""}};
    const std::unique_ptr<VerilatedSaifC> saif{new VerilatedSaifC};
    bool     open   = false;
    bool     closed = false;
    uint64_t start  = 0;

    while (!context->gotFinish()) {
        top->eval();
        if (requested == 1 && !open && !closed) {
            top->trace(saif.get(), 99);
            saif->open(saif_path.c_str());
            start = context->time();
            open  = true;
        }
        if (open) {
            saif->dump(context->time() - start);
        }
        if (requested == 0 && open) {
            saif->close();
            open   = false;
            closed = true;
        }
        requested = -1;
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    if (open) {
        saif->close();
        VL_PRINTF("WINDOW none: the run ended inside its window\\n");
    }
    top->final();
    return 0;
}
"""


# ============================================================================
# Build
# ============================================================================
# Tracing off from each cell model's first internal wire to its end
def trace_ports_only(path):
    lines = open(path).read().splitlines()
    text = []
    modules = 0
    internal = False
    for line in lines:
        if re.match(r"^\s*module\s", line):
            modules += 1
            internal = False
        elif not internal and re.match(r"^\s*(wire|reg)\s+(\[[^]]*\]\s*)?_", line):
            text.append("  /*verilator tracing_off*/")
            internal = True
        elif re.match(r"^\s*endmodule\b", line) and internal:
            text.append("  /*verilator tracing_on*/")
            internal = False
        text.append(line)
    if modules == 0:
        fail(f"{path} holds no cell model")
    with open(path, "w") as out:
        out.write("\n".join(text) + "\n")

def build(args, modules):
    build_dir = args.build
    netlists = cell_models.prepare_verilator(args.netlists, build_dir)

    models = sorted(glob.glob(os.path.join(PROJECT, "models", "*.sv")))
    if not any(os.path.basename(model) == "ICGx1_ASAP7_75t_R.sv" for model in models):
        fail("models/ICGx1_ASAP7_75t_R.sv not found")

    wrapper = os.path.join(build_dir, "power_bench.sv")
    main = os.path.join(build_dir, "power_main.cpp")
    config = os.path.join(build_dir, "power_bench.vlt")
    with open(wrapper, "w") as out:
        out.write(WRAPPER)
    with open(main, "w") as out:
        out.write(MAIN)

    # Blocks stay whole modules, and only the design is traced, by scope:
    # switched off by file, the bench also took the design's own ports with
    # it. sta reads a pin's activity from its cell's scope, and synthesis
    # names most cells _N_, which only --trace-underscore traces. That would
    # also trace every cell's internal _N_ wires, so the cell models stop
    # tracing after their ports.
    top_module = modules[0]
    blocks = [name for name in modules[1:] if name != top_module]
    cells = [path for path in netlists if os.path.basename(path) == "liberty_cells.v"]
    if len(cells) != 1:
        fail("the cell models (liberty_cells.v) are not among the prepared netlists")
    trace_ports_only(cells[0])
    with open(config, "w") as out:
        out.write("`verilator_config\n")
        out.writelines(f'no_inline -module "{name}"\n' for name in blocks)
        out.write('tracing_off -scope "power_bench"\n')
        out.write(f'tracing_on -scope "{SCOPE.replace("/", ".")}"\n')

    objects = os.path.join(build_dir, "power_obj")
    binary = os.path.abspath(os.path.join(objects, "power_bench"))
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(args.threads), "--timing", "--trace-saif",
               "--trace-underscore", "--timescale", "1ns/1ps", "--top-module", "power_bench", "-Mdir", objects, "-o", "power_bench",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH",
               "-Wno-COMBDLY", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-MODDUP",
               config] + netlists + models + [BENCH, wrapper, main]
    log_path = os.path.join(build_dir, "power_bench.compile.log")

    # A bench built from the same command and files is run again as it is,
    # since the build takes about 35 minutes and 14 GB at the top
    digest = hashlib.sha256(" ".join(command).encode())
    for path in [config] + netlists + models + [BENCH, wrapper, main]:
        with open(path, "rb") as source:
            digest.update(source.read())
    stamp = os.path.join(objects, "inputs.sha256")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read().strip() == digest.hexdigest():
        print(f"activity build  {binary} is up to date with its inputs ({stamp})", flush=True)
        return binary
    # A new build starts from an empty folder: dependency files of a build
    # made through another checkout name that checkout's paths, and stopped
    # the build when it was gone (run R50)
    if os.path.isdir(objects):
        shutil.rmtree(objects)

    print(f"activity build  {' '.join(command)}", flush=True)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError:
        fail("verilator not found")
    except subprocess.TimeoutExpired:
        fail(f"verilator timed out after {args.timeout} s (see {log_path})")
    if result.returncode != 0 or not os.path.isfile(binary):
        errors = [line.rstrip() for line in open(log_path) if "%Error" in line or "error:" in line]
        for line in errors[:20]:
            print(f"  {line}")
        fail(f"Verilator could not build the gate-level bench (exit {result.returncode}, see {log_path})")
    with open(stamp, "w") as out:
        out.write(digest.hexdigest() + "\n")
    return binary


# ============================================================================
# Runs
# ============================================================================
def run_test(args, binary, test):
    saif = os.path.join(os.path.abspath(args.build), f"{test}.saif")
    log_path = os.path.join(args.build, f"{test}.sim.log")
    if os.path.exists(saif):
        os.remove(saif)
    command = [binary, "+verilator+seed+1", f"+test={test}", f"+period_ns={PERIOD_NS}", f"+dir={CASES}",
               f"+saif={saif}", f"+timeout_us={args.timeout_us}"]
    print(f"activity run    {' '.join(command)}", flush=True)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout,
                                    cwd=args.build)
    except subprocess.TimeoutExpired:
        fail(f"the {test} run timed out after {args.timeout} s (see {log_path})")
    output = open(log_path).read().splitlines()
    if result.returncode != 0:
        fail(f"the {test} run ended with exit {result.returncode} (see {log_path})")

    # Bench verdict and window
    verdicts = [line for line in output if line.startswith("BENCH ")]
    if verdicts != ["BENCH PASS"]:
        for line in verdicts[:4]:
            print(f"  {line}")
        fail(f"the {test} run on the netlists did not pass the bench (see {log_path})")
    for line in output:
        if line.startswith("WINDOW none"):
            fail(f"{test}: {line}")
    window = {}
    for line in output:
        match = WINDOW_LINE.match(line)
        if match and match.group(2) == test:
            window[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    if set(window) != {"open", "close"}:
        fail(f"the {test} run did not open and close its window (see {log_path})")
    return saif, window


# The file must cover exactly the window, with every net known
def check_saif(saif, window, test):
    if not os.path.isfile(saif):
        fail(f"{saif} not written")
    duration = None
    nets = 0
    toggles = 0
    unknown = 0
    scope = []
    found_scope = False
    scope_nets = 0
    with open(saif) as text:
        for line in text:
            if duration is None:
                match = re.match(r"^\(DURATION (\d+)\)", line)
                if match:
                    duration = int(match.group(1))
                continue

            # Instances by their indent
            instance = re.match(r"^(\s*)\(INSTANCE (\S+)\s*$", line)
            if instance:
                depth = len(instance.group(1))
                while scope and scope[-1][0] >= depth:
                    scope.pop()
                scope.append((depth, instance.group(2)))
                found_scope |= "/".join(name for _, name in scope) == SCOPE
                continue
            net = SAIF_NET.match(line)
            if net:
                nets += 1
                scope_nets += "/".join(name for _, name in scope) == SCOPE
                toggles += int(net.group(7))
                unknown += int(net.group(4)) + int(net.group(5)) + int(net.group(6))
    expected = window["close"][0] - window["open"][0]
    cycles = window["close"][1] - window["open"][1]
    # The file can close at the evaluation after the window's mark, which in
    # the idle run was the next core clock edge (226 ps later)
    if duration is None or not 0 <= duration - expected <= round(PERIOD_NS * 1000):
        fail(f"{saif}: duration {duration} ps, window {expected} ps")
    if duration != expected:
        print(f"note  {test}: the file closes {duration - expected} ps after the window's mark")
    if nets == 0 or toggles == 0:
        fail(f"{saif}: {nets} nets with {toggles} toggles")
    if unknown:
        fail(f"{saif}: {unknown} ps of unknown or floating value")
    if not found_scope:
        fail(f"{saif}: no instance {SCOPE}")
    if not scope_nets:
        fail(f"{saif}: no net of {SCOPE} itself, only of its blocks")
    print(f"activity {test:8s} {saif}: {cycles} core cycles ({duration} ps) from core cycle {window['open'][1]}, "
          f"{nets} nets ({scope_nets} in the top's own scope), {toggles} toggles, scope {SCOPE}")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="SAIF of the workload and idle runs on the final netlists")
    parser.add_argument("netlists", nargs="*", help="final netlists, the top's first")
    parser.add_argument("--tests", nargs="+", default=list(TESTS), choices=TESTS)
    parser.add_argument("--build", default="build/checks/power_activity")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=14400)
    parser.add_argument("--timeout-us", type=float, default=2000.0)
    parser.add_argument("--check-saif", nargs=3, metavar=("SAIF", "OPEN_PS", "CLOSE_PS"),
                        help="only judge a SAIF file against a window")
    args = parser.parse_args()

    if args.check_saif:
        saif, open_ps, close_ps = args.check_saif
        check_saif(saif, {"open": (int(open_ps), 0), "close": (int(close_ps), 0)}, "case")
        print(f"ACTIVITY PASS  {saif}")
        return
    if not args.netlists:
        fail("no netlist given")

    os.makedirs(args.build, exist_ok=True)
    modules = []
    for path in args.netlists:
        if not os.path.isfile(path):
            fail(f"netlist {path} not found")
        with open(path) as netlist:
            modules += re.findall(r"^module\s+(\w+)", netlist.read(), re.M)
    if not modules:
        fail("no module in the netlists")

    binary = build(args, modules)
    for test in args.tests:
        saif, window = run_test(args, binary, test)
        check_saif(saif, window, test)
    print(f"ACTIVITY PASS  {' '.join(os.path.join(args.build, f'{test}.saif') for test in args.tests)}")


if __name__ == "__main__":
    main()
