# Sunbittern-DSC Deflate scanner

The Deflate scanner is the partition of a query accelerator that decompresses
chunks of Deflate streams in eight lanes at once and runs a compiled pattern
DFA over the decompressed bytes, from every start state, so that chunks can be
scanned out of order and stitched afterwards. It is built on ASAP7 at 850 MHz
(core) and 1.0 GHz (fabric) under long-life derates, as two levels: the lane
partition `scanner_lane` (nine SRAMs, hardened once, placed eight times) and
the top `deflate_scanner` (stream and result FIFOs, packet decoder, window
crossbar, reconcile scheduler, state stitcher). The specification is in
`doc/specification.rst`, the ports and packet formats in `doc/interface.rst`
and the review of the plan in `doc/design_review.rst`.

![Lane after placement (run R9): SRAMs in blue, cell density in grey](runs/images/lane_place.png)

**Status: not signed off.** Both levels are synthesized and placed on their
floorplans, and both benches pass under `signoff`. No level has scan chains,
a clock tree, routing or GDS yet, and placed timing misses the core clock by
up to 295 ps. The figures below come from the runs listed in `runs/runs.rst`,
each on the commit named there; the newest are from commit 618a421.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS with long-life derates, lane (placed, ideal clocks) | 1,176 ps, WNS at least -59 ps at placement | WNS -272.6 ps, TNS -18.0 ns | R7 (7f512b8) |
| Core clock at SS, top (placed, func mode) | as above | WNS -295 ps | R8 (618a421) |
| Fabric clock at SS, top (placed) | 1,000 ps | met (minimum period 942 ps) | R4 |
| Sustained scan rate, `bench_bytes_per_cycle` | at least 16.0 | 16.00 (printed to the 0.01 that the port timing resolves) | R6 (94370d9) |
| Lane cells after synthesis | about 26,000 planned, 78,000 logic cells at most | 86,509 (14,833 flip-flops) | R7 |
| Top cells after synthesis | about 17,000 planned, 51,000 logic cells at most | 41,641 | R4 |
| Lane outline and utilization | square, 52% | 182.0 um square, 51.1% | R9 (618a421) |
| Top outline and channels | 2:1, channels at most 12 um | 836.4 x 418.2 um set, 11.904 um channels; placed so far on 886.3 x 443.1 um | R4, R8 |
| Lane bench (lock, design, bench, mutants) | pass; 26 of 30 and 14 of 20 mutants | pass; 29 of 30, 19 of 20 | R6 |
| System bench (lock, design, bench, mutants) | as above | bench passes; 23 of 30, 16 of 20 mutants | R6 |
| Coverage of lines and branches | 90% (from RTL freeze) | lane 98.5% and 97.3%, top 96.2% and 94.7% | R6 |
| Hold at FF, core skew, clock transition, IR drop, SLVT share, idle-to-load power, clock-trunk layers, scan shift | the specification's | not measured yet | |

## What is closed and what is open

Closed: the specification, interface and review documents; the Murphi models
of the reconcile protocol and of the fill pipeline (`make model`); the Python
reference model and generated vectors; the RTL of every unit at full size with
`DFA_STATES` = 16; the lane and system benches; constraints for both modes
with the long-life setup; both levels synthesized, floorplanned and placed;
the project's own checks with their bad inputs; CI.

Open:

- Placed timing. The lane misses by up to 273 ps in the bit aligner's
  look-ahead shifter and the table address loop (R7), and the top by up to
  295 ps in the fill engine's control adds and compares (R8). The top has
  not been placed on the resized 836 x 418 um outline yet.
- Size. The lane is 3.3 times its planned instances (design specification,
  section 9), so its side is 182.0 um, not 134 um, and the top grows with it.
  `DFA_STATES` stays 16, because 12 saves only 2% of the lane.
- The top's mutants: 23 of 30 caught, listed in `tb/pending`.
- The front and back end groups of the lane run on the root clock (no idle
  condition yet), so only the DFA and summary groups are gated in the lane.
- Test mode in capture (`test_mode` high, `scan_en` low) does not run the
  stream correctly; only scan shift is intended so far.
- Streams with cross-chunk copies run at 0.43 to 0.93 bytes a cycle
  (design specification, section 8.3), and returning segment credits to the
  host is not implemented (review row DR-18).
- The four-state simulation runs on synthesized netlists only, because Icarus
  Verilog cannot parse some SystemVerilog forms of the RTL (packed array
  parameters, streaming concatenation).
- The architecture changes after the review (review rows CH-1 to CH-5) have not
  had an outside review.
- Not started: scan insertion and stitching, clock trees, routing, GDS,
  hand-off views, `make signoff` and a whole `signoff` run.

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
version 1.6 or later), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout, Python 3 with pytest, and rumur for `make model`.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the project checks' self-tests, the
settings check, `signoff run --only lock,design,bench,mutants` at both levels,
the lane flow through global and detailed placement with its gates, the lane's abstract,
the top's synthesis and `signoff run --early` at both levels.

Other targets:

| Target | What it does |
|---|---|
| `make scanner_lane-place`, `make deflate_scanner-place` | flow stages (`-synth`, `-floorplan`, `-global-place`, `-place`) into `build/LEVEL/` |
| `make scanner_lane-abstract` | the lane's LEF and Liberty for the top |
| `make check-floorplan-LEVEL`, `make check-settings` | floorplan, scan and settings targets |
| `make checks-selftest` and `make checks-*-LEVEL` | the project's own checks (four-state simulation, SLVT share, floorplan figures, clock-trunk layers, power ratio, scan shift) |
| `make model` | the Murphi models (outside CI) |
| `python3 model/gen_vectors.py` | regenerates `tests/cases/` |

`build/` holds every result and may be a link to a cache folder. A stage is
redone when the content of its inputs changes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/lane`, `rtl/top`, `rtl/common` | SystemVerilog, one module per file; SRAM, clock gate and synchronizer wrappers in `rtl/common` |
| `models/` | simulation models of the SRAM macros and the clock gate cell |
| `model/` | reference model, host index, vector generator, Murphi models |
| `tb/` | lane and system benches |
| `tests/cases/` | generated vectors and the checks' bad inputs |
| `constraints/` | SDC by level and mode, long-life setup |
| `flow/` | flow settings, floorplan, pin, power grid and check scripts per level |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | specification, interface, review |
| `runs/` | run table, run records, layout pictures |
