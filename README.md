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

![Lane routed (run R25): metals M3 to M6, SRAMs on the west, east and north edges](runs/images/lane_final.png)

**Status: not signed off.** Both levels are synthesized, scan-stitched and
placed on their floorplans within the placement bars, and both benches pass
under `signoff`. The lane is routed to GDS without a routing violation, and
`signoff` ran whole on it (R25): 22 items pass, and size, rtl, IR drop, slack
(-8.0 ps) and electrical (35 slew misses) fail, each listed in
`signoff/pending`. The top is routed to GDS with the lanes' layout (R26,
WNS -58.9 ps in the flow's final report, core skew across the hierarchy
about 193 ps); its whole `signoff` run has not finished.
The figures below come from the runs in `runs/runs.rst`, each on the commit
named there; the newest are from commit 3b3099c.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS with long-life derates, lane placed, no scan | 1,176 ps, WNS at least -59 ps at placement | WNS -42.4 ps, TNS -0.44 ns | R12 (de134e4) |
| Same, lane placed with scan | as above | WNS -15.7 ps, TNS -51 ps | R22 (660660a) |
| Core and fabric clock at SS, top placed (func mode), no scan | 1,176 ps and 1,000 ps, WNS at least -59 and -50 ps | core +32.6 ps, fabric +14.5 ps | R13 (e95061a) |
| Same, top placed with scan | as above | core +27.2 ps, fabric +56.0 ps | R23 (660660a) |
| Sustained scan rate, `bench_bytes_per_cycle` | at least 16.0 | 16.00 (printed to the 0.01 that the port timing resolves) | R14 (e95061a), CI on c920370 |
| Lane routed, sign-off timing (SS and FF, func and shift) | setup and hold at least 0 | setup -8.0 ps (4 endpoints, TNS -29.5 ps), hold +6.4 ps | R25 (3b3099c) |
| Lane layout | no DRC, LVS, antenna violation | detailed router 0; `signoff` drc and lvs (traced) pass | R25 |
| Lane data transition | 150 ps at every corner | 35 pins over after routing, worst 175.8 ps | R25 |
| Lane static IR drop, each rail | 0.5% | 1.45% (VDD), 1.43% (VSS), at the 64x28 SRAM | R25 |
| Lane cells | size check: 1.5 x 52,000 = 78,000, buffers and ties aside | 79,751 (14,936 flip-flops); over the limit | R25 |
| Top cells after synthesis | size check: 1.5 x 34,000 = 51,000 | 43,157 | R13 |
| Lane outline and utilization | square, 52% | 182.0 um square; 54% placed with scan | R22 |
| Top outline and channels | 2:1, channels at most 12 um | 836.4 x 418.2 um, 11.904 um channels | R13 |
| Scan chains | one clock domain, at most 2,500 flops | lane 8 x 1,867; top 4 x 1,595 core and 4 x 577 fabric | R22, R23 |
| Lane bench, mutants | pass; 26 of 30 and 14 of 20 | pass; 29 of 30, 19 of 20 | ffe5446 (function runs before R22) |
| System bench, mutants | as above | pass; 27 of 30, 18 of 20 | ffe5446 (function runs before R22) |
| Coverage of lines and branches | 90% | both levels pass `signoff`'s coverage item (in CI from 660660a) | ffe5446 |
| Core skew across the hierarchy | 100 ps | about 193 ps with the second top tree (estimate; 476 ps with the first, R16) | R26 |
| Top routed, flow's final report (one SPEF) | setup at least 0 | WNS -58.9 ps, TNS -214 ps; DRC 0 from the detailed router | R26 |
| Lane power at SS, workload | - | 55.2 mW (`signoff` power, from the lane bench's activity) | R25 |
| Top timing after routing, top IR drop, SLVT share, idle-to-load power, clock-trunk layers | the specification's | not measured yet | |

## What is closed and what is open

Closed: the specification, interface and review documents; the Murphi models
of the reconcile protocol and of the fill pipeline (`make model`); the Python
reference model and generated vectors; the RTL of every unit at full size with
`DFA_STATES` = 16; the lane and system benches with their mutant draws;
constraints for both modes with the long-life setup; scan insertion and
stitching by location at both levels; both levels synthesized, floorplanned
and placed; the project's own checks with their bad inputs; CI.

Open:

- Lane sign-off (R25, `signoff/pending`): setup -8.0 ps and 35 slew misses
  after routing, for which a repair round on the routed database
  (`flow/eco.tcl`) is drafted but has not yet run through; the static IR drop
  (1.45%), for which a grid change measured at 0.33% on a trial copy is not
  yet in the flow; the `rtl` check, where synthesis leaves the backref
  queue's `stage_distance` array and the copier's `last` word without RTL
  register names; and the size check.
- Size. The lane counts 79,751 cells (buffers and ties aside) against the
  78,000 of the size check, with 14,936 flip-flops against the plan's 5,100
  of storage (design specification, section 9), so its side is 182.0 um, not
  134 um, and the top grows with it. `DFA_STATES` stays 16, because 12 saves
  only 2% of the lane and the pattern capacity of 16 states is a requirement.
- Top clock tree and routing: see R26. The top's tree, global route and
  detailed route have run once on lane views from the lane's tree, with the
  core skew across the hierarchy still about twice the limit, and the gate
  copies' enables are its worst setup paths (-91.4 ps at global route).
- The lane's front and back end groups run on the root clock (no idle
  condition yet), so only the DFA and summary groups are gated in the lane,
  and the idle-to-load power target is at risk.
- Streams with cross-chunk copies run at 0.43 to 0.93 bytes a cycle
  (design specification, section 8.3), and returning segment credits to the
  host is not implemented (review row DR-18). The rate table of section 8.3
  was measured before the scheduler's last timing changes.
- The system bench's runs take about 35 s of RTL simulation on an idle
  machine, near the 40 s that the test plan allows, and 52 s under a full
  load (the function run on ffe5446).
- Mutant survivors without a better test yet: lane 10 (a carry-tree term of
  the DFA's pair compare) and 103 (the table builder's `want_second`, which
  changes only the build's cycle count, for which the specification states
  no bound); top 12 (a crossbar bank compare bit), 26 (an SRAM address bit in
  one lane), 27 (the copier's `head_bad` reach term), 92 and 95 (header
  parser and table builder conditions).
- The four-state simulation runs on synthesized netlists only, because Icarus
  Verilog cannot parse some SystemVerilog forms of the RTL.
- The architecture changes after the review (review rows CH-1 to CH-5) have not
  had an outside review.
- Not done: the top's whole `signoff` run, a run of
  `make signoff` (the target is written), the own checks on final
  databases, and RTL freeze. The flat
  timing check (`make checks-flat-deflate_scanner`) has run only on placed
  netlists, where its figures mean nothing.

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
| `make LEVEL-cts`, `-global-route`, `-route`, `-final`, `-views` | the stages after placement (`flow/backend.mk`); not yet run to the end |
| `make scanner_lane-abstract` | the lane's LEF and Liberty for the top, from its placed database |
| `make check-floorplan-LEVEL`, `make check-settings` | floorplan, scan and settings targets |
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
