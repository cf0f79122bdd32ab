# Sunbittern-DSC Deflate scanner

The Deflate scanner is the partition of a query accelerator that decompresses
chunks of Deflate streams in eight lanes at once and runs a compiled pattern
DFA over the decompressed bytes, from every start state, so that chunks can be
scanned out of order and stitched afterwards. It is built on ASAP7 at 850 MHz
(core) and 1.0 GHz (fabric) under long-life derates, as two levels: the lane
partition `scanner_lane` (nine SRAMs, hardened once, placed eight times) and
the top `deflate_scanner` (stream and result FIFOs, packet decoder, window
crossbar, reconcile scheduler, state stitcher). The specification is in
`doc/specification.rst`, the ports and packet formats in `doc/interface.rst`,
the review of the plan in `doc/design_review.rst` and the hand-off views,
outline, clocks and open items for chip integration in `doc/integration.rst`.

![Lane routed (run R27): metals M3 to M6, SRAMs on the west, east and north edges](runs/images/lane_final.png)

**Status: not signed off.** Both levels are routed to GDS from one build of
the flow (run R27), and `signoff` has run whole on each. The lane passes 24
items (setup +17.3 ps, hold +5.6 ps, no slew miss, IR drop 0.36%) and stays
open on size, rtl and three clock pins over the clock slew limit at TT. The
top passes 23 items and fails crossings (since listed), drc (M4.W.3 and
M6.W.3 width markers), slack (hold -6.3 ps at FF), clocks, electrical (8
slew misses) and levels, each in `signoff/pending` and the R27 record. RTL freeze is declared at commit 9308af6 (see
below). The figures below come from the runs in `runs/runs.rst`, each on
the commit named there; the newest are from commits 5432b42 (lane) and
9308af6 (top), with the final-stage net names of 5ba2169.

## Targets and results

The table gives each target with the run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS with long-life derates, lane placed with scan | 1,176 ps, WNS at least -59 ps at placement | WNS -13.9 ps, TNS -36.9 ps | R28 (017d6c9) |
| Core and fabric clock at SS, top placed with scan | 1,176 ps and 1,000 ps | core WNS -21.1 ps, TNS -48.1 ps | R27 (9308af6) |
| Lane routed, sign-off timing (SS, TT and FF, func and shift) | setup and hold at least 0 | setup +16.8 ps, hold +5.3 ps | R28 |
| Lane data transition | 150 ps at every corner | 0 pins over, worst 145.5 ps | R28 |
| Lane clock transition | the command's 60 ps at TT | 0 of 14,936 pins over, worst 27.0 ps | R28 |
| Lane static IR drop, each rail | 0.5% | 0.327% (VDD); 1.65% (VSS) at one SRAM clock buffer placed in a short row, over the limit | R28 |
| Lane layout | no DRC, LVS, antenna violation | detailed router 0; `signoff` drc (73 of 361 windows) and lvs pass; M4.W.3 in the north SRAM grid's vias, outside the windows drawn (see below) | R28 |
| Lane cells | size check: 1.5 x 52,000 = 78,000, buffers and ties aside | 79,751 (14,936 flip-flops); over the limit | R28 |
| Lane power at SS, workload | - | 55.8 mW (`signoff` power, lane bench's activity) | R28 |
| Top routed, flow's final report (one SPEF) | setup at least 0 | WNS +26.7 ps, TNS 0; DRC 0 from the detailed router | R27 |
| Top layout, `signoff` drc | no violation | M4.W.3 2,718 and M6.W.3 14 markers in 706 of 3,528 windows | R27 |
| Top routed, sign-off timing (SS, TT and FF, func and shift) | setup and hold at least 0 | setup passes; hold -6.3 ps at FF on 12 of 19,366 endpoints | R27 |
| Top data and clock transition | 150 ps data, the command's 60 ps clock at TT | 8 data pins over (worst 163.9 ps); one clock pin at 91.1 ps | R27 |
| Top static IR drop, each rail | 1.5% | 0.32% (VDD), 0.31% (VSS), fed over the 42 M9 pin shapes of each rail (no bump map given to `signoff`) | R27 |
| Core skew across the hierarchy (flat timing, `checks-flat`) | 100 ps | 108.5 ps at SS (func), 102.8 ps (shift), 63.1 and 55.5 ps at FF; flat hold -13.1 ps at FF (func) | R27 |
| Sustained scan rate, `bench_bytes_per_cycle` | at least 16.0 | 16.00 | `signoff` bench, 9308af6 |
| Top outline and channels | 2:1, channels at most 12 um | 836.352 x 418.176 um, 11.904 um channels, spine 54.144 um, west column 60.672 um (`checks-figures`) | R27 |
| Lane outline and utilization | square, 52% | 182.016 um square; 55.4% routed (`checks-figures`) | R28 |
| SLVT share | 32% of cells | lane 0.43%, top 0.38% (`checks-slvt`) | R27 |
| Scan chains | one clock domain, at most 2,500 flops | 72 chains of 577 to 1,867 flops (lane 8 x 1,867, top 4 x 1,595 core and 4 x 577 fabric), all shifted through the final netlists (`checks-scan`) | R27 |
| Control outputs after reset, four-state | none unknown | final netlists: lane 9 of 9, top 2 of 2 known (`checks-xprop`) | R27 |
| Clock trunk layers | M5-M6 lane, M6-M7 top | lane 24 of 116 trunk nets and top 38 of 232 with segments off those layers (`checks-trunk`) | R27 |
| Lane bench, mutants | pass; 26 of 30 and 14 of 20 | pass; 30 of 30, 19 of 20 | R28 |
| System bench, mutants | as above | pass; 27 of 30, 18 of 20 | 9308af6 (function run) |
| Coverage of lines and branches | 90% | lane 98.6% and 96.9% (R27), top 96.5% and 94.5% (function run on 9308af6); in CI | R27 |
| Idle-to-load standard-cell power | 15% | not measured (see below) | |

## What is closed and what is open

Closed: the specification, interface and review documents; the Murphi models
of the reconcile protocol and of the fill pipeline (`make model`); the Python
reference model and generated vectors; the RTL of every unit at full size with
`DFA_STATES` = 16; the lane and system benches with their mutant draws;
constraints for both modes with the long-life setup; scan insertion and
stitching by location at both levels; both levels from synthesis to GDS in
one build; the whole `signoff` runs of both levels; the project's own checks
with their bad inputs; CI.

RTL freeze is declared at commit 9308af6. The last RTL change before it
registered the wake of the top's scheduler and crossbar gates (the tree
report of R27's first top run, -160.8 ps at the gate copies' enables). A
later RTL change names its reason.

Open:

- Lane (`signoff/pending`): the size check (79,751 cells against 78,000,
  with 14,936 flip-flops against the plan's 5,100 of storage, design
  specification, section 9), the `rtl` check (synthesis leaves the backref
  queue's `stage_distance` array and the copier's `last` word without RTL
  register names), and three clock pins at 62.8 ps against the command's
  60 ps at TT.
- Top (`signoff/pending`): hold at FF, 8 data slew misses, one clock pin
  at 91.1 ps at TT, the drc markers of M4.W.3 and M6.W.3 whose cause is not
  traced, and the levels item, which needs a lane run on the lane's current
  GDS.
- Clock trunk layers: the router leaves short segments of trunk nets below
  the trunk layers (up to 5 um in the lane), and the top's four lane taps
  cross the spine on M5 or M3 instead of M7.
- The idle-to-load power ratio. The system bench has the idle test and
  `make checks-power-activity` simulates the final netlists, but the
  gate-level build of the whole top needs about 15 GB, and it did not run
  beside the sign-off runs in R27. A Verilator build with the lane as a
  hierarchical block stays small but stops in its SAIF writer (an assertion
  in `verilated_saif_c.cpp`).
- The lane's front and back end groups run on the root clock (no idle
  condition yet), so the idle-to-load target is at risk.
- A repair round on the routed database: a script was tried once on R25's
  lane and repaired setup and slew, but it routes every net again (63
  minutes) and does not touch clock nets, so it is not in the flow.
- `make signoff` has not run from a clean checkout in one go. R27 ran its
  parts (the level targets, both `signoff` runs and the checks) one by one
  in a clean clone.
- Streams with cross-chunk copies run at 0.43 to 0.93 bytes a cycle
  (design specification, section 8.3), and returning segment credits to the
  host is not implemented (review row DR-18).
- The system bench's runs take about 47 s under load, over the 40 s that the
  test plan allows.
- Mutant survivors without a better test yet: lane 10 (a carry-tree term of
  the DFA's pair compare) and 103 (the table builder's `want_second`, which
  changes only the build's cycle count, for which the specification states
  no bound); top 12 (a crossbar bank compare bit), 26 (an SRAM address bit in
  one lane), 27 (the copier's `head_bad` reach term), 92 and 95 (header
  parser and table builder conditions).
- The architecture changes after the review (review rows CH-1 to CH-5) have not
  had an outside review.

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
version 1.6 or later), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout, Python 3 with pytest, and rumur for `make model`.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the project checks' self-tests, the
settings check, `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the lane flow with scan through global and detailed placement with its gates
and the floorplan check (and its bad case), the lane's abstract, the top's
synthesis and `signoff run --early` at both levels.

Other targets:

| Target | What it does |
|---|---|
| `make scanner_lane-place`, `make deflate_scanner-place` | flow stages (`-synth`, `-floorplan`, `-global-place`, `-place`) into `build/LEVEL/` |
| `make LEVEL-cts`, `-global-route`, `-route`, `-final`, `-views` | the stages after placement (`flow/backend.mk`) |
| `make scanner_lane-abstract` | the lane's LEF and Liberty for the top, from its placed database |
| `make check-floorplan-LEVEL`, `make check-settings` | floorplan, scan and settings targets |
| `make signoff` | every level from its sources to GDS and views, `signoff` on the lane and then the top, and the project's checks on the final databases, the lane's beside the top's flow and the top's beside its command; prints a status line for each command and check (hours, about 30 GB at its peak; outside CI) |
| `make checks-power-activity` | workload and idle activity of the final netlists, for `make checks-power-deflate_scanner` (about 15 GB) |
| `make checks-selftest` and `make checks-*-LEVEL` | the project's own checks (four-state simulation, SLVT share, floorplan figures, clock-trunk layers, power ratio, scan shift, flat timing) |
| `make model` | the Murphi models (outside CI) |
| `python3 model/gen_vectors.py` | regenerates `tests/cases/` |

`build/` holds every result and may be a link to a cache folder; `BUILD=DIR`
puts a run elsewhere. A stage is redone when the content of its inputs
changes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/lane`, `rtl/top`, `rtl/common` | SystemVerilog, one module per file; SRAM, clock gate and synchronizer wrappers in `rtl/common` |
| `models/` | simulation models of the SRAM macros and the clock gate cell |
| `model/` | reference model, host index, vector generator, Murphi models |
| `tb/` | lane and system benches |
| `tests/cases/` | generated vectors and the checks' bad inputs |
| `constraints/` | SDC by level and mode, long-life setup |
| `flow/` | flow settings, floorplan, pin, power grid, scan, clock and route scripts per level |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | specification, interface, review |
| `runs/` | run table, run records, layout pictures |
