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

![Lane routed (run R31): metals M3 to M6, SRAMs on the west, east and north edges](runs/images/lane_final.png)

![Top routed (run R31): eight lanes in two rows about the spine](runs/images/top_final.png)

**Status: not signed off.** Run R31 rebuilt both levels with `make signoff`
on the RTL of the freeze (commit 359f143; the top's flow from commit
5badaf4). The lane's whole `signoff` run fails slack on hold at FF (-6.6 ps
on 22 fill port endpoints) and leaves size and rtl open (SIGNOFF FAIL, 24
items passed): setup +10.9 ps, IR drop 0.37%, mutants 28 of 30. The top's
whole run ends SIGNOFF FAIL with 27 items passed, among them slack (hold
+4.0 ps at FF), clocks, ir, lvs, drc (the M6.W.3 markers of R29 are gone),
bench, coverage and mutants; levels is open, and gatesim failed on the system
bench's latency lock, which commit e5462a2 corrects (gatesim then passes 24
of 24 on R31's databases). Of the
project's own checks, the idle-to-load power ratio passes at 7.81% (limit
15%), flat setup and hold pass, and the core skew across the hierarchy fails
in func mode (138.4 ps at SS against 100 ps), as do the clock trunk layers.
Each miss stands in `signoff/pending` and the records. RTL freeze is
declared at commit 359f143 (see below). The figures below come from the runs
in `runs/runs.rst`, each on the commit named there.

## Targets and results

The table gives each target with the run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS with long-life derates, lane placed with scan | 1,176 ps | WNS -6.9 ps, TNS -16.8 ps at placement | R31 (359f143) |
| Core and fabric clock at SS, top placed with scan | 1,176 ps and 1,000 ps | WNS -85.8 ps, TNS -88.6 ps at placement, with 45 ps more setup margin at the lanes' clock pins | R31 (5badaf4) |
| Lane routed, sign-off timing (SS, TT and FF, func and shift) | setup and hold at least 0 | setup +10.9 ps; hold -6.6 ps at FF on 22 fill port endpoints (fails) | R31 |
| Lane clock transition and skew | the command's 60 ps at TT | worst 41.0 ps; skew 54.4 ps | R31 |
| Lane static IR drop, each rail | 0.5% | 0.373% | R31 |
| Lane layout | no DRC, LVS, antenna violation | detailed router 0; `signoff` drc, lvs and antenna pass | R31 |
| Lane cells | size check: 1.5 x 52,000 = 78,000, buffers and ties aside | 79,261 (14,929 flip-flops); over the limit | R31 |
| Lane power at SS, workload | - | 53.6 mW (`signoff` power, lane bench's activity) | R31 |
| Top routed, flow's final report (one SPEF) | setup and hold at least 0 | WNS 0, worst slack +2.5 ps; DRC 0 from the detailed router | R31 |
| Top routed, sign-off timing (SS, TT and FF, func and shift) | setup and hold at least 0 | setup +2.5 ps, hold +4.0 ps, no miss (`signoff` slack) | R31 |
| Top data and clock transition | 150 ps data, the command's 60 ps clock at TT | `signoff` electrical and clocks pass | R31 |
| Top static IR drop, each rail | 1.5% | 0.41% (VDD), 0.31% (VSS), fed at the plan's bumps (`signoff` ir) | R31 |
| Top layout, `signoff` drc | no violation | pass (706 windows; no M6.W.3 at the lanes' 0.160 um clock pins) | R31 |
| Top bench on the final netlist (`signoff` gatesim) | every run passes | 24 of 24 at e5462a2 on R31's databases; 23 of 24 in R31's whole run (the latency lock of f524619) | R31 |
| Flat timing across the hierarchy (`checks-flat`) | setup and hold at least 0 | setup +3.6 ps at SS, hold +0.8 ps at FF | R31 |
| Core skew across the hierarchy (`checks-flat`) | 100 ps | func 138.4 ps at SS and 106.4 ps at FF (fails), shift 93.7 and 56.2 ps | R31 |
| Idle-to-load standard-cell power (`checks-power`) | 15% | 7.81% (14.3 mW idle, 182.6 mW workload, at SS, 100% of pins annotated) | R31 |
| Sustained scan rate, `bench_bytes_per_cycle` | at least 16.0 | 16.00 | R28 (`signoff` bench) |
| Top outline and channels | 2:1, channels at most 12 um | 836.352 x 418.176 um, 11.904 um channels, spine 54.144 um, west column 60.672 um (`checks-figures`) | R31 |
| Lane outline and utilization | square, 52% | 182.016 um square; 56.0% routed | R31 |
| SLVT share | 32% of cells | lane 0.59%, top 1.52% (`checks-slvt`) | R31 |
| Scan chains | one clock domain, at most 2,500 flops | 72 chains of 577 to 1,867 flops, 128,121 in all (lane 8 of 1,866 to 1,867), shifted through the final netlists (`checks-scan`) | R31 |
| Control outputs after reset, four-state | none unknown | lane final netlist 9 of 9 known (R31), top 2 of 2 (R28) (`checks-xprop`) | R31, R28 |
| Clock trunk layers | M5-M6 lane, M6-M7 top | lane 34 of 185 trunk nets with segments off those layers; top 47 of 305, and the lane taps cross the spine on M5 or M3 (`checks-trunk`, fails) | R31 |
| Lane bench, mutants | pass; 26 of 30 and 14 of 20 | pass; 28 of 30, 18 of 20 (bench of 5badaf4); 28 of 30, 19 of 20 with the latency locks of f524619 (`signoff run --only`) | R31 |
| System bench, mutants | as above | pass; 27 of 30, 19 of 20 | R31 |
| Coverage of lines and branches | 90% | lane 98.6% and 96.9%, top 96.9% and 94.9% | R31, CI |
| Lane clock gating | same outputs as with every gate forced on, and each gate closed when idle | 12 of 12 lane bench runs equal on every cycle; every gate closed within its bound (`checks-gating`, RTL) | R31 |

## What is closed and what is open

Closed: the specification, interface and review documents; the Murphi models
of the reconcile protocol and of the fill pipeline (`make model`); the Python
reference model and generated vectors; the RTL of every unit at full size with
`DFA_STATES` = 16; the lane and system benches with their mutant draws;
constraints for both modes with the long-life setup; scan insertion and
stitching by location at both levels; both levels from synthesis to GDS in
one `make signoff` run on the frozen RTL (R31); the whole `signoff` runs
of both levels; the idle-to-load power ratio; flat setup and hold; the project's own
checks with their bad inputs; CI.

RTL freeze is declared at commit 359f143. The last RTL change before it
gates the lane's front and back unit groups (reason: R28's idle-to-load
power ratio of 83%, with 12,800 of the lane's 14,936 flip-flops on the root
clock); `make checks-gating` compares that lane with its gates forced on and
checks that each gate closes when its group is idle. R31 is built from it;
R28 and R29 were built from the RTL of commit 9308af6. A later RTL change
names its reason.

Commits after R31's flow inputs, not yet built: 782c76d (a 25 ps hold margin
for the lane's tree and global route, for the lane's hold miss). Commits
e5462a2 (the system bench's lock tolerance) and the records are later than
the top's `signoff` run, whose bench was that of commit 8af5622.

Open:

- Lane (`signoff/pending`), from R31's whole run: slack (hold -6.6 ps at FF
  on 22 endpoints, the worst from the fill port to the window bank's fill
  input registers, which the lane's gates put on the root clock behind ten
  delay buffers), the size check (79,261 cells against 78,000, with 14,929
  flip-flops against the plan's 5,100 of storage, design specification,
  section 9) and the `rtl` check (synthesis leaves the backref queue's
  `stage_distance` array and the copier's `last` word without RTL register
  names).
- Top, from R31's whole run (SIGNOFF FAIL, 27 passed): gatesim failed on
  the system bench's latency lock and passes with commit e5462a2 (`signoff
  run --only gatesim` on R31's databases); levels stays open while the
  lane's run fails. The drc item takes 2.7 hours on four jobs.
- Core skew across the hierarchy (`checks-flat`, R31): 138.4 ps at SS and
  106.4 ps at FF in func mode against 100 ps, from the top's crossbar
  response registers to the lanes' window bank SRAM clock pins, which
  arrive about 26 ps after the lane's latest flip-flop. Shift mode passes
  (93.7 ps). The top balances to the lane view's clock pin arcs, which do
  not see the SRAM pins.
- Mutants that hold a lane gate open (`back_hold`, the front group's
  busy term, the reset term of the back gate's enable, and in the system
  draw the front gate's busy term) survive the sign-off benches, since
  gating is invisible at the ports and those benches may not observe the
  gated clocks. The idle monitor in `make checks-gating` fails on each of
  them (`make checks-selftest-idle`).
- Clock trunk layers (R31): 34 of 185 lane trunk nets have segments below
  M5 and M6 (up to 5.4 um), 47 of 305 top trunk nets below M6 and M7, and
  the top's four lane taps cross the spine on M5 or M3 for 25 to 27 um.
- The top's trunk nets shorter than 5 um keep the default routing rule
  (`flow/deflate_scanner/route_global.tcl`): with double spacing on those
  hops between abutting clock cells, R29's global route spent 38 minutes in
  overflow rounds.
- A repair round on the routed database: a script was tried once on R25's
  lane and repaired setup and slew, but it routes every net again (63
  minutes) and does not touch clock nets, so it is not in the flow.
- `make signoff` ran from a clean clone in R31; the lane's flow was
  resumed from its global route database of an earlier start, and the clone
  was brought forward between steps (R31 record).
- The top's repair at global route still takes 47 minutes in
  repair_design (2,761 slew misses), and its hold margin of 20 ps added
  9,033 hold buffers at the tree step (R31).
- Streams with cross-chunk copies run at 0.43 to 0.93 bytes a cycle
  (design specification, section 8.3), and returning segment credits to the
  host is not implemented (review row DR-18).
- The system bench's twelve runs take about 20 s of simulation; with the
  build the bench item took 526 s of R31's top run.
- Mutant survivors: top 26 (an SRAM address bit inverted at every
  access, which only reorders the rows), 27 (the copier's `head_bad`
  reach term, which a Yosys proof shows to be covered by the `head_beyond`
  term) and 95 (a table builder condition whose case never arises, since
  it needs a first code of exactly 9 bits beside one of at most 8 in one
  entry), and top 21, which holds a lane's front gate open. Mutants that
  change only the cycle in which outputs appear are caught by the latency
  locks of both benches (`tests/cases/timing`): lane 104 (the table
  builder's `want_second` in the logic of `odd_second_tag`, which costs a
  symbol read in the build) and top 11 (a crossbar bank compare bit, which
  refuses a lone fill read of bank 4 for a cycle). The locks hold the
  timing of the frozen RTL and are recorded again with any RTL change that
  moves it. Lane 10 (the DFA's last-pair index) is caught by the lane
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
gating check, the settings check, `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the lane flow with scan through global and detailed placement with its gates
and the floorplan check (and its bad case), the lane's abstract, the top's
synthesis and `signoff run --early` at both levels. The self-tests and the
gating check run four at a time. A run from a clean clone with an empty HOME
took 27 minutes on e5462a2, beside other runs on the same machine, over the
20 minutes aimed at, mostly in the two mutant draws.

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
| `make checks-gating` | the lane bench against a lane with its clock gates forced on, every port on every cycle, and a monitor that each gate of the gated lane closes within its bound once its group is idle (RTL, about 30 seconds; in CI) |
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
