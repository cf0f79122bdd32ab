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

![Lane routed (run R29): metals M3 to M6, SRAMs on the west, east and north edges](runs/images/lane_final.png)

**Status: not signed off.** The lane of run R29 (commit 04c6098) passes 25
items of its whole `signoff` run with size and rtl open (SIGNOFF OPEN):
setup +24.1 ps, hold +5.1 ps, IR drop 0.41%, no slew miss, mutants 30 of
30. The top built on that lane (run R29, commit 4ec56f7) passes 27 items of
its whole run with drc and levels open (SIGNOFF OPEN): setup +13.0 ps, hold
+0.02 ps, IR drop 0.34%, clock slew 32.7 ps at TT. Its drc shows M6.W.3 at
the lanes' 0.128 um clock pins, widened to 0.160 um in commit 365fcde but
not yet built into a top, and levels stays open while the lane's run is
open. The project's own checks, last run on R28's top, fail the
idle-to-load power ratio (83% against 15%) and flat timing (setup -36.9 ps
at SS). Commit 359f143 gates the lane's front and back unit groups for the
power ratio, which an estimate on the lane's synthesized netlist puts at
20.3% (R30); no routed netlist of it has been measured yet. Each miss stands in
`signoff/pending` and the records. RTL freeze is declared at commit 359f143
(see below). The figures below come from the runs in `runs/runs.rst`, each
on the commit named there.

## Targets and results

The table gives each target with the run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS with long-life derates, lane placed with scan | 1,176 ps, WNS at least -59 ps at placement | WNS -12.0 ps, TNS -58.1 ps | R29 (04c6098) |
| Core and fabric clock at SS, top placed with scan | 1,176 ps and 1,000 ps | core WNS -31.6 ps, TNS -85.6 ps | R28 (017d6c9) |
| Lane routed, sign-off timing (SS, TT and FF, func and shift) | setup and hold at least 0 | setup +24.1 ps, hold +5.1 ps | R29 |
| Lane data transition | 150 ps at every corner | 0 pins over, worst 142.8 ps | R29 |
| Lane clock transition | the command's 60 ps at TT | 0 of 14,936 pins over, worst 25.2 ps | R29 |
| Lane static IR drop, each rail | 0.5% | 0.413% (VDD), 0.415% (VSS), at the distance table SRAM | R29 |
| Lane layout | no DRC, LVS, antenna violation | detailed router 0; `signoff` drc (73 of 361 windows) and lvs pass; the M4.W.3 and M6.W.3 rules alone on the whole GDS find nothing, but the top's drc found M6.W.3 at the lane's clock pin (R28, R29; pin height changed in 365fcde, not yet run) | R29 |
| Lane cells | size check: 1.5 x 52,000 = 78,000, buffers and ties aside | 79,751 (14,936 flip-flops); over the limit | R29 |
| Lane power at SS, workload | - | 55.9 mW (`signoff` power, lane bench's activity) | R29 |
| Top routed, flow's final report (one SPEF) | setup and hold at least 0 | WNS +13.0 ps, TNS 0; DRC 0 from the detailed router | R29 (4ec56f7) |
| Top layout, `signoff` drc | no violation | M6.W.3 16 markers at the lanes' clock pins in 706 of 3,528 windows (0.160 um pin of 365fcde not yet in a top) | R29 |
| Top routed, sign-off timing (SS, TT and FF, func and shift) | setup and hold at least 0 | setup +13.0 ps, hold +0.02 ps, no miss (`signoff` slack) | R29 |
| Top data and clock transition | 150 ps data, the command's 60 ps clock at TT | no data slew or capacitance miss; clock 0 of 8,689 pins over, worst 32.7 ps at TT | R29 |
| Top static IR drop, each rail | 1.5% | 0.344% (VDD), 0.324% (VSS), fed at the plan's bumps (`signoff` ir) | R29 |
| Core skew across the hierarchy (flat timing, `checks-flat`) | 100 ps | 92.1 ps at SS (func), 88.0 ps (shift), 53.1 and 46.2 ps at FF; flat setup -36.9 ps at SS (func) and hold -0.8 ps at FF (func) fail | R28 |
| Sustained scan rate, `bench_bytes_per_cycle` | at least 16.0 | 16.00 | R28 (`signoff` bench) |
| Top outline and channels | 2:1, channels at most 12 um | 836.352 x 418.176 um, 11.904 um channels, spine 54.144 um, west column 60.672 um (`checks-figures`) | R28 |
| Lane outline and utilization | square, 52% | 182.016 um square; 55.5% routed (`checks-figures`) | R29 |
| SLVT share | 32% of cells | lane 0.48% (R29), top 1.69% (R28) (`checks-slvt`) | R29, R28 |
| Scan chains | one clock domain, at most 2,500 flops | 72 chains of 577 to 1,867 flops (lane 8 x 1,867, top 4 of 1,595 to 1,596 core and 4 x 577 fabric), all shifted through the final netlists (`checks-scan`) | R28, R29 |
| Control outputs after reset, four-state | none unknown | final netlists: lane 9 of 9 (R29), top 2 of 2 (R28) known (`checks-xprop`) | R29, R28 |
| Clock trunk layers | M5-M6 lane, M6-M7 top | lane 25 of 117 trunk nets with segments off those layers (R29); top 41 of 228 (R28) (`checks-trunk`) | R29, R28 |
| Lane bench, mutants | pass; 26 of 30 and 14 of 20 | pass; 28 of 30, 18 of 20 (three survivors hold a new gate open, which no port shows) | CI run on 359f143 |
| System bench, mutants | as above | pass; 26 of 30, 19 of 20 | CI run on 359f143 |
| Coverage of lines and branches | 90% | lane 98.6% and 96.9%, top 96.9% and 94.9%; in CI | CI run on 359f143 |
| Idle-to-load standard-cell power | 15% | 83.07% (220 mW idle, 265 mW workload, at SS); fails (`checks-power`). With the gates of 359f143, estimated at 20.3% (R29's top with the lane's synthesized netlist, no lane tree) | R28, R30 |
| Lane clock gating, seen at the ports | same outputs as with every gate forced on | 12 of 12 lane bench runs equal on every cycle (`checks-gating`, RTL) | 359f143 |

## What is closed and what is open

Closed: the specification, interface and review documents; the Murphi models
of the reconcile protocol and of the fill pipeline (`make model`); the Python
reference model and generated vectors; the RTL of every unit at full size with
`DFA_STATES` = 16; the lane and system benches with their mutant draws;
constraints for both modes with the long-life setup; scan insertion and
stitching by location at both levels; both levels from synthesis to GDS in
one build; the whole `signoff` runs of both levels; the project's own checks
with their bad inputs; CI.

RTL freeze is declared at commit 359f143. The last RTL change before it
gates the lane's front and back unit groups (reason: R28's idle-to-load
power ratio of 83%, with 12,800 of the lane's 14,936 flip-flops on the root
clock); `make checks-gating` compares that lane with its gates forced on.
The runs R28 and R29 were built from the RTL of commit 9308af6, the freeze
declared before it. A later RTL change names its reason.

Open:

- Lane (`signoff/pending`): the size check (79,751 cells against 78,000,
  with 14,936 flip-flops against the plan's 5,100 of storage, design
  specification, section 9) and the `rtl` check (synthesis leaves the
  backref queue's `stage_distance` array and the copier's `last` word
  without RTL register names).
- Top (`signoff/pending`), from R29's whole run: drc (M6.W.3 at the
  lanes' 0.128 um clock pins; commit 365fcde widens them to 0.160 um, not
  yet in a top) and levels (the lane's run is open).
- Idle-to-load power ratio: 83% against 15% (R28). Commit 359f143 gates the
  lane's front and back unit groups, which held 12,800 of the lane's 14,936
  flip-flops on the root clock. An estimate with the lane's synthesized
  netlist of that commit reads 20.3% (R30), led by combinational power in
  idle; both levels must be built again from it before `checks-power` can
  measure the ratio.
- Mutants that hold a lane gate open (`back_hold`, the front group's
  busy term, the reset term of the back gate's enable, and in the system
  draw the front gate's busy term) survive the sign-off benches, since
  gating is invisible at the ports and those benches may not observe the
  gated clocks. The idle monitor in `make checks-gating` fails on each of
  them (`make checks-selftest-idle`).
- Flat timing (R28): setup -36.9 ps at SS from the top's `feed_data`
  registers, clocked through the decoder gate copies, to the lanes' feed
  input registers, which the lane's views time without a miss, and hold
  -0.8 ps at FF. The core skew across the hierarchy, 92.1 ps, is within
  its 100 ps.
- Clock trunk layers: the router leaves short segments of trunk nets below
  the trunk layers (25 of 117 lane trunk nets in R29, up to 8.0 um), and the
  top's four lane taps cross the spine on M5 or M3 instead of M7 (R28).
- A repair round on the routed database: a script was tried once on R25's
  lane and repaired setup and slew, but it routes every net again (63
  minutes) and does not touch clock nets, so it is not in the flow.
- `make signoff` ran from a clean clone in R28 (lane flow, lane command
  and checks, top flow); the top's command and checks, stopped at that
  session's end, were run again by hand on the same databases (R28 record).
- The top's repair at global route with 40% slew margin took 55 minutes,
  and its hold margin of 20 ps added 8,866 hold buffers at the tree step.
- Streams with cross-chunk copies run at 0.43 to 0.93 bytes a cycle
  (design specification, section 8.3), and returning segment credits to the
  host is not implemented (review row DR-18).
- The system bench's runs took 56 s in all in R28's top run, over the 40 s
  that the command advises.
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
synthesis and `signoff run --early` at both levels. A run from a clean
clone with an empty HOME and 4 threads took 30 minutes on 359f143, over the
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
