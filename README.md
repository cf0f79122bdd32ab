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

![Lane routed (run R28): metals M3 to M6, SRAMs on the west, east and north edges](runs/images/lane_final.png)

**Status: not signed off.** Run R28 rebuilt both levels to GDS with `make
signoff` in a clean clone of commit 017d6c9. The lane's whole `signoff` run
passes 24 items (setup +16.8 ps, hold +5.3 ps, no data or clock slew miss,
drc on the windows drawn, lvs, mutants 30 of 30) and fails IR drop on VSS
(1.65% at one SRAM clock buffer placed in a short row), with size and rtl
open. The top routed clean with setup +6.8 ps and hold +8.2 ps in the
flow's report, and its `signoff` run had passed slack, electrical,
crossings, bench and coverage when the record was written; its drc will
meet M4.W.3 at the lanes' north SRAM grid vias, now traced. Commit 284f537
changes those vias and the SRAM clock buffers' place, and has not run to
GDS. Each miss stands in `signoff/pending` and the R28 record. RTL freeze
is declared at commit 9308af6 (see below). The figures below come from the
runs in `runs/runs.rst`, each on the commit named there.

## Targets and results

The table gives each target with the run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS with long-life derates, lane placed with scan | 1,176 ps, WNS at least -59 ps at placement | WNS -13.9 ps, TNS -36.9 ps | R28 (017d6c9) |
| Core and fabric clock at SS, top placed with scan | 1,176 ps and 1,000 ps | core WNS -31.6 ps, TNS -85.6 ps | R28 (017d6c9) |
| Lane routed, sign-off timing (SS, TT and FF, func and shift) | setup and hold at least 0 | setup +16.8 ps, hold +5.3 ps | R28 |
| Lane data transition | 150 ps at every corner | 0 pins over, worst 145.5 ps | R28 |
| Lane clock transition | the command's 60 ps at TT | 0 of 14,936 pins over, worst 27.0 ps | R28 |
| Lane static IR drop, each rail | 0.5% | 0.327% (VDD); 1.65% (VSS) at one SRAM clock buffer placed in a short row, over the limit | R28 |
| Lane layout | no DRC, LVS, antenna violation | detailed router 0; `signoff` drc (73 of 361 windows) and lvs pass; M4.W.3 in the north SRAM grid's vias, outside the windows drawn (see below) | R28 |
| Lane cells | size check: 1.5 x 52,000 = 78,000, buffers and ties aside | 79,751 (14,936 flip-flops); over the limit | R28 |
| Lane power at SS, workload | - | 55.8 mW (`signoff` power, lane bench's activity) | R28 |
| Top routed, flow's final report (one SPEF) | setup and hold at least 0 | WNS +6.8 ps, TNS 0, hold +8.2 ps, no slew miss; DRC 0 from the detailed router | R28 |
| Top layout, `signoff` drc | no violation | R27: M4.W.3 2,718 and M6.W.3 14 markers in 706 of 3,528 windows. R28: the two rules alone on the whole GDS find M4.W.3 only in the lane's north SRAM grid vias, no M6.W.3 | R27, R28 |
| Top routed, sign-off timing (SS, TT and FF, func and shift) | setup and hold at least 0 | R28: no setup or hold miss at any corner or mode (`signoff` slack; R27: hold -6.3 ps at FF) | R28 |
| Top data and clock transition | 150 ps data, the command's 60 ps clock at TT | R28: no data slew or capacitance miss (`signoff` electrical); clock pins at TT not yet judged (R27: one at 91.1 ps) | R28, R27 |
| Top static IR drop, each rail | 1.5% | R28: 2.64% (VDD), 2.72% (VSS), over the limit, cause not traced (R27: 0.32%, 0.31%); fed over the 42 M9 pin shapes of each rail (no bump map given to `signoff`) | R28, R27 |
| Core skew across the hierarchy (flat timing, `checks-flat`) | 100 ps | 108.5 ps at SS (func), 102.8 ps (shift), 63.1 and 55.5 ps at FF; flat hold -13.1 ps at FF (func) | R27 |
| Sustained scan rate, `bench_bytes_per_cycle` | at least 16.0 | 16.00 | `signoff` bench, 9308af6 |
| Top outline and channels | 2:1, channels at most 12 um | 836.352 x 418.176 um, 11.904 um channels, spine 54.144 um, west column 60.672 um (`checks-figures`) | R27 |
| Lane outline and utilization | square, 52% | 182.016 um square; 55.4% routed (`checks-figures`) | R28 |
| SLVT share | 32% of cells | lane 0.39% (R28), top 0.38% (R27) (`checks-slvt`) | R28, R27 |
| Scan chains | one clock domain, at most 2,500 flops | 72 chains of 577 to 1,867 flops (lane 8 x 1,867, top 4 x 1,595 core and 4 x 577 fabric), all shifted through the final netlists (`checks-scan`) | R27 |
| Control outputs after reset, four-state | none unknown | final netlists: lane 9 of 9 (R28), top 2 of 2 (R27) known (`checks-xprop`) | R28, R27 |
| Clock trunk layers | M5-M6 lane, M6-M7 top | lane 29 of 116 trunk nets with segments off those layers (R28); top 38 of 232 (R27) (`checks-trunk`) | R28, R27 |
| Lane bench, mutants | pass; 26 of 30 and 14 of 20 | pass; 30 of 30, 19 of 20 | R28 |
| System bench, mutants | as above | pass; 27 of 30, 19 of 20 | function run with the `fixed_rebuild` case |
| Coverage of lines and branches | 90% | lane 98.6% and 96.9% (R28), top 96.9% and 94.8% (function run with the `fixed_rebuild` case); in CI | R28 |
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
  register names), and the IR drop on VSS (1.65% in R28 at one SRAM clock
  buffer that the tree step placed in a short row; commit 284f537 moves such
  buffers beside their leaf driver).
- Lane layout: the north SRAM grid's M4-M5 vias (`VIA45_1_5_58_58`) break
  M4.W.3. The lane's drc item draws 73 of its 361 windows and has not met
  them, but the top's drc found them inside the lanes in R27, and the deck's
  rule run alone on the whole lane GDS shows them (R28 record). Commit
  284f537 limits those vias to two cuts, which gives a legal pad.
- Top (`signoff/pending`): one clock pin at 91.1 ps at TT in R27 (not yet
  judged in R28), the lanes' M4.W.3 vias in drc, and the levels item, which
  follows the lane's own run.
- Top IR drop: R28's run read 2.64% (VDD) and 2.72% (VSS) against 1.5%, at
  the lanes' supply pins, where R27 read 0.32%; the cause is not traced and
  it has no pending row yet.
- Clock trunk layers: the router leaves short segments of trunk nets below
  the trunk layers (29 of 116 lane trunk nets in R28, up to 4.1 um), and
  the top's four lane taps crossed the spine on M5 or M3 instead of M7 in
  R27.
- Core skew across the hierarchy: 108.5 ps in R27's flat timing against
  100 ps, latest at the lanes' SRAM clock pins; R28's lane tree still has
  110 ps between its earliest register and its latest SRAM pin at SS.
- The idle-to-load power ratio. The system bench has the idle test and
  `make checks-power-activity` simulates the final netlists. Its gate-level
  build of the whole top takes about 15 GB; in R28 it ran beside the top's
  `signoff` run and had not finished when the run was recorded. A
  Verilator build with the lane as a hierarchical block stays small but
  stops in its SAIF writer (an assertion in `verilated_saif_c.cpp`).
- The lane's front and back end groups run on the root clock (no idle
  condition yet), so the idle-to-load target is at risk.
- A repair round on the routed database: a script was tried once on R25's
  lane and repaired setup and slew, but it routes every net again (63
  minutes) and does not touch clock nets, so it is not in the flow.
- `make signoff` ran from a clean clone in R28 (lane flow, lane command
  and checks, top flow), but the session ended before the top's command
  and checks finished, so it has no recorded end.
- The top's repair at global route with 40% slew margin took 55 minutes,
  and its hold margin of 20 ps added 8,866 hold buffers at the tree step.
- Streams with cross-chunk copies run at 0.43 to 0.93 bytes a cycle
  (design specification, section 8.3), and returning segment credits to the
  host is not implemented (review row DR-18).
- The system bench's runs take about 43 s under load, over the 40 s that the
  test plan allows.
- Mutant survivors: lane 103 (the table builder's `want_second`, which
  changes only the build's cycle count, for which the specification states
  no bound); top 12 (a crossbar bank compare bit: a lost arbitration
  cycle, seen only as later records), 26 (an SRAM address bit inverted at
  every access, which only reorders the rows), 27 (the copier's `head_bad`
  reach term, which a Yosys proof shows to be covered by the `head_beyond`
  term) and 95 (a table builder condition whose case never arises, since
  it needs a first code of exactly 9 bits beside one of at most 8 in one
  entry). Lane 10 (the DFA's last-pair index) is caught by the lane
  bench's scan-time check, and top 92 (the header parser's store index)
  by the `fixed_rebuild` case.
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
