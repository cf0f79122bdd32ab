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

![Top routed (run R35, a trial on R33's lane): eight lanes in two rows about the spine, cells shaded by unit group, the core clock trunk in red](runs/images/top_final.png)

**Status: the lane is signed off; the top is not.** Run R34 rebuilt the
lane from its clock tree (flow of commit 7a73c3c) and its whole `signoff`
run ends **SIGNOFF PASS** with 28 items passed, goals included: setup +15.1
ps at SS and hold +5.3 ps at FF in both modes, port skew 40.0 ps against
58.8 ps, drc, lvs and routing clean. The top's latest whole run is R32's,
on R32's lane (SIGNOFF FAIL, 27 passed: electrical with 2 pins up to 162.8
ps, built before the repair stage existed; levels open). A top on R34's
views (R36, commit c956a1e) was in its flow at the time of writing, so no
top has yet been signed off on the passing lane. A trial top on R33's views
(R35) ran the new tree and the repair stage: slack, clocks, lvs and routing
passed, one repair buffer's input read 150.7 ps, and flat setup passed at
SS (+9.5 ps) with flat hold at -3.7 ps. Of the
project's own checks, the lane's SLVT share, figures, scan shift and
four-state check pass on R34; the clock trunk layers fail at both levels,
and the core skew across the hierarchy has not been measured on R34's lane.
Each miss stands in `signoff/pending` and the records. The figures below
come from the runs in `runs/runs.rst`, each on the commit named there.

![Lane routed (run R34): SRAMs named, cells shaded by unit group, the core clock trunk in red and black](runs/images/lane_final.png)

![Lane global route congestion (run R34)](runs/images/lane_congestion.png)

## Targets and results

The table gives each target with the run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS with long-life derates, lane placed with scan | 1,176 ps | WNS -13.3 ps at placement | R33 (d5da1bc), placement reused by R34 |
| Core and fabric clock at SS, top placed with scan | 1,176 ps and 1,000 ps | WNS -85.8 ps, TNS -88.6 ps at placement, with 45 ps more setup margin at the lanes' clock pins | R31 (5badaf4) |
| Lane routed, sign-off timing (SS, TT and FF, func and shift) | setup and hold at least 0 | setup +15.1 ps at SS, hold +5.3 ps at FF (`signoff` slack passes) | R34 |
| Lane clock transition and port skew | the command's 60 ps at TT, 58.8 ps from the mean | worst 47.2 ps; port registers 40.0 ps before to 26.4 ps after the mean at SS, 23.1 ps before at FF (`signoff` clocks passes) | R34 |
| Lane static IR drop, each rail | 0.5% | 0.372% (VDD), 0.373% (VSS) | R34 |
| Lane layout | no DRC, LVS, antenna violation | `signoff` routing, drc and lvs pass; antenna not applicable (R34); R33's lost router patches are kept since commit 65a7cb7 (R33b) | R34, R33b |
| Lane cells | size check: 1.5 x 52,000 = 78,000, buffers and ties aside | 75,594 (14,929 flip-flops, 20 clock gates) | R34 |
| Lane power at SS, workload | - | 51.2 mW (`signoff` power, lane bench's activity) | R34 |
| Top routed, flow's final report (one SPEF) | setup and hold at least 0 | worst slack -8.6 ps on the `core_rst_n` path delay group; DRC 0 from the detailed router | R32 top |
| Top routed, sign-off timing (SS, TT and FF, func and shift) | setup and hold at least 0 | setup +22.0 ps, hold +7.1 ps, no miss (`signoff` slack) | R32 top |
| Top data and clock transition | 150 ps data, the command's 60 ps clock at TT | data 162.8 ps at SS on 2 pins (`signoff` electrical fails); clock 42.1 ps (clocks passes) | R32 top |
| Top static IR drop, each rail | 1.5% | 0.347% (VDD), 0.306% (VSS), fed at the plan's bumps (`signoff` ir) | R32 top |
| Top layout, `signoff` drc, lvs and routing | no violation | pass | R32 top |
| Top bench on the final netlist (`signoff` gatesim) | every run passes | 24 of 24 | R32 top |
| Flat timing across the hierarchy (`checks-flat`) | setup and hold at least 0 | R32 top and lane, SS only (stopped before FF): setup -23.7 ps, hold +12.3 ps; R31: setup +3.6 ps at SS, hold +0.8 ps at FF | R32 top, R31 |
| Core skew across the hierarchy (`checks-flat`) | 100 ps | R32 top and lane at SS: func 134.9 ps, shift 121.3 ps (fails); R31: func 138.4 ps at SS and 106.4 ps at FF | R32 top, R31 |
| Idle-to-load standard-cell power (`checks-power`) | 15% | 7.81% (14.3 mW idle, 182.6 mW workload, at SS, 100% of pins annotated) | R31 |
| Sustained scan rate, `bench_bytes_per_cycle` | at least 16.0 | 16.00 at the ports (`signoff` bench); 16.00 bytes per core cycle at the eight DFA engines on seeds 1 to 3 (`checks-rate`, RTL) | R28, CI |
| Top outline and channels | 2:1, channels at most 12 um | 836.352 x 418.176 um, 11.904 um channels, spine 54.144 um, west column 60.672 um (`checks-figures`) | R32 top |
| Lane outline and utilization | square, 52%; die area goal 33,130 um2 | 182.016 um square, 33,130 um2 (`signoff` goals passes); 54.8% routed (`checks-figures`) | R34 |
| Lane data transition | 150 ps | worst 136.9 ps at FF (`signoff` electrical passes) | R34 |
| SLVT share | 32% of cells | lane 0.68% (R34), top 1.68% (R32 top) (`checks-slvt`) | R34, R32 top |
| Scan chains | one clock domain, at most 2,500 flops | top: 72 chains of 577 to 1,867 flops, 128,121 in all (R31); lane: 8 of 1,866 to 1,867 (R34); shifted through the final netlists (`checks-scan`) | R34, R31 |
| Control outputs after reset, four-state | none unknown | lane final netlist 9 of 9 known (R34), top 2 of 2 (R32 top) (`checks-xprop`) | R34, R32 top |
| Clock trunk layers | M5-M6 lane, M6-M7 top, off them only pin access (1.0 um of a pin) | lane 39 of 141 trunk nets leave those layers, up to 35.5 um on M3 (R34); top 19 of 216, the four lane taps across the spine at 27 um among them (R32 top) (`checks-trunk`, fails) | R34, R32 top |
| Lane bench, mutants | pass; 26 of 30 and 14 of 20 | pass; 28 of 30, 19 of 20 | R34 |
| System bench, mutants | as above | pass; 27 of 30, 19 of 20 | R32 top |
| Coverage of lines and branches | 90% | lane 98.6% and 96.9% (R34), top 96.9% and 94.9% (R32 top) | R34, R32 top, CI |
| Lane clock gating | same outputs as with the group gates forced on, and each group gate closed when idle | 12 of 12 lane bench runs equal on every cycle; every gate closed within its bound (`checks-gating`, RTL of 1e07284) | R32 |

## What is closed and what is open

Closed: the specification, interface and review documents; the Murphi models
of the reconcile protocol and of the fill pipeline (`make model`); the Python
reference model and generated vectors; the RTL of every unit at full size with
`DFA_STATES` = 16; the lane and system benches with their mutant draws;
constraints for both modes with the long-life setup; scan insertion and
stitching by location at both levels; both levels from synthesis to GDS in
one `make signoff` run on the frozen RTL (R31); the whole `signoff` runs
of both levels; the lane signed off with SIGNOFF PASS in a whole run, goals
included (R34); the idle-to-load power ratio; the project's own checks with
their bad inputs; the release and picture scripts; CI.

RTL freeze is declared at commit 359f143. The last RTL change before it
gates the lane's front and back unit groups (reason: R28's idle-to-load
power ratio of 83%, with 12,800 of the lane's 14,936 flip-flops on the root
clock); `make checks-gating` compares that lane with its gates forced on and
checks that each gate closes when its group is idle. R31 is built from it;
R28 and R29 were built from the RTL of commit 9308af6. A later RTL change
names its reason.

RTL changes after the freeze (lane only, record R32): commit e5e4e7a gives
each of the feed buffer's 16 entries a clock gate (reason: R31's size
check, 79,261 logic cells against 78,000), packs the reference queue's
stage arrays and gives the copier's last word one load enable (reason:
R31's rtl check, where synthesis renamed or left unnamed those registers);
commit 1e07284 takes back the reference queue's stage gates of e5e4e7a
(reason: -350 ps at the stage gates after placement). The lane bench gained
the `lane_short_copies` case (commits 88adbd0 and 5e6ded7) for a surviving
mutant of the copier's last word.

Flow changes after R32 (records R33, R33b and R34): a repair stage on the
routed database (`flow/eco.tcl`: the port register branch set from the
extracted wires to 25 ps before the register mean, SLVT swaps, hold
buffers within the setup room, buffers for transition misses, then every
net routed again from its guides), SLVT swaps on paths under 10 ps of
setup in the final stage (`flow/eco_flavors.tcl`, one swap procedure in
`flow/slvt_swaps.tcl`), registers that the tree builder hung on an upper
tree net moved to a leaf (`flow/cts_post.tcl`), and a census of wires and
router patches that stops the repair and final stages when a database
would be written with fewer of them (`flow/wire_census.tcl`; it fails on
R33's sequence, where an extraction before the write had dropped 150,956
patches). The top's tree now balances its register groups on their mean
arrival against the lanes' sink mean, read from the lane's final netlist
and SPEF, gives each lane pin a buffer at the spine's edge, and takes a
13 ps hold margin from R32's measured loss (commits 0469c39 and 075f1a2).

Open:

- Top, from the R32 top's whole run (SIGNOFF FAIL, 27 passed): electrical
  (2 pins up to 162.8 ps; that top had no repair stage); levels stays open
  until a top is built and signed off on R34's views. The drc item took
  1.9 hours on six jobs. A top on R34's views (R36, commit c956a1e) was in its
  flow at the time of writing.
- Core skew across the hierarchy (`checks-flat`): 134.9 ps at SS in func
  mode on the R32 top and lane (stopped before FF), from the top's crossbar
  response registers to lane 7's summary take register, a port register
  that R32's lane clocked late. On placement estimates with R33's lane, the
  top's new tree puts its register mean 1.7 ps after the lanes' sink mean
  at SS, where the old one left it 50.8 ps before; the lane's own sinks then
  set the window (R33: 330.5 to 440.4 ps after its pin at SS). The routed
  trial R35 on R33's lane read 146.8 ps in func and 114.5 ps in shift at SS,
  from R33's stray port register (927.6 ps) to a window bank SRAM's clock
  pin (1,074.4 ps), with flat hold at -3.7 ps on a path from a lane's
  summary count into the top's stitcher. R34's lane moved that register to
  a leaf (its port registers now lie 40.0 ps before to 26.4 ps after the
  mean), and no flat run has used it; its late SRAM pins (37 ps after the
  mean) remain.
- Clock trunk layers: 39 of 141 lane trunk nets leave M5 and M6 outside
  pin access, up to 35.5 um on M3 (R34), and 19 of 216 top trunk nets leave
  M6 and M7, among them the four lane taps, which cross the spine for 27 um
  on M5 and M3 (R32 top). Global routing gives the trunk layers only to
  clock nets without a register clock pin, a block's clock pin counts as
  one, and this OpenROAD has no layer range for a single net. The top's
  taps now end in a buffer at each lane pin, and in R35 they ran 51 um on
  M7 and passed; 17 of 283 top trunk nets still fail there, the worst a
  25.6 um M4 run of the west lane branch.
- Spine placement by plan: placing the 91 per-lane spine and crossbar
  return registers of each lane over its column (a hook tried at
  placement) left every lane's registers within 18 um of its column but
  made the placement's reset path group worse (WNS -157.5 ps against
  -107.2 ps) and found 705 slew misses against 658, so it was not taken
  in. Fences per lane stopped global placement from converging. The top's
  global-route repair took 37 minutes on 2,775 slew misses at a 40% slew
  margin (R35), which commit c956a1e lowers to the lane's 20% now that the
  repair stage mends the routed misses. On R34's views with that margin and
  the 13 ps hold margin (R36, to global route), the tree step put 4,072
  hold buffers in 7 minutes (R35: 9,328 in 17 minutes at 20 ps) and global
  route's repair took 5 minutes on 434 slew misses, 28 minutes for the
  whole stage (R35: 69). R36's repair stage then buffered 37 routed nets
  over 135 ps and read setup +7.1 ps and hold +3.8 ps after its new route;
  its final stage and sign-off had not run at the time of writing.
- The repair stage's transition buffers sat at the centre of the loads,
  and the driver's run to them was not checked again before the reroute
  (R35: 150.7 ps at one such buffer's input). Commit 79d9f2d puts them
  midway between the driver and the loads; only R36's repair stage will
  run it.
- Mutants that hold a lane gate open (`back_hold`, the front group's
  busy term, the reset term of the back gate's enable, and in the system
  draw the front gate's busy term) survive the sign-off benches, since
  gating is invisible at the ports and those benches may not observe the
  gated clocks. The idle monitor in `make checks-gating` fails on each of
  them (`make checks-selftest-idle`).
- The top's trunk nets shorter than 5 um keep the default routing rule
  (`flow/deflate_scanner/route_global.tcl`): with double spacing on those
  hops between abutting clock cells, R29's global route spent 38 minutes in
  overflow rounds.
- The repair stage routes the whole level again after its edits (45
  minutes and 18 GB for the lane in R34), since a route of only the changed
  nets reached over a million violations in this flow.
- `make signoff` ran from a clean clone in R31; the lane's flow was
  resumed from its global route database of an earlier start, and the clone
  was brought forward between steps (R31 record). The release target
  (`make release`) has been run on R32's pair only; no final pair exists.
- The system bench's figure stays timed at the ports, since the sign-off
  design check refuses a bench that reaches inside the design; the rate at
  the DFA engines is the project's check `make checks-rate`.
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
Verilog, KLayout, Python 3 with pytest, rumur for `make model`, and the
DejaVu Sans TrueType font for the layout pictures (`PICTURE_FONT`).

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the project checks' self-tests, the
gating check, the scan rate check at the DFA engines, the settings check,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
lane flow with scan through global and detailed placement with its gates
and the floorplan check (and its bad case), the lane's abstract, the top's
synthesis and `signoff run --early` at both levels. The self-tests and the
gating and rate checks run four at a time. A run from a clean clone with an
empty HOME took 21.5 minutes on e1a5175 beside two flow runs on the same
machine (32 minutes on 2cb5517 at the lowest priority beside three), about
the 20 minutes aimed at, mostly in the two mutant draws.

Other targets:

| Target | What it does |
|---|---|
| `make scanner_lane-place`, `make deflate_scanner-place` | flow stages (`-synth`, `-floorplan`, `-global-place`, `-place`) into `build/LEVEL/` |
| `make LEVEL-cts`, `-global-route`, `-detail-route`, `-route`, `-final`, `-views` | the stages after placement (`flow/backend.mk`); `-route` ends with the repair of hold and transition on the routed database (`flow/eco.tcl`) |
| `make scanner_lane-abstract` | the lane's LEF and Liberty for the top, from its final database once it exists, else from its placed one |
| `make check-floorplan-LEVEL`, `make check-settings` | floorplan, scan and settings targets |
| `make signoff` | every level from its sources to GDS and views, `signoff` on the lane and then the top, and the project's checks on the final databases, the lane's beside the top's flow and the top's beside its command; prints a status line for each command and check (hours, about 30 GB at its peak; outside CI) |
| `make checks-power-activity` | workload and idle activity of the final netlists, for `make checks-power-deflate_scanner` (about 15 GB) |
| `make checks-selftest` and `make checks-*-LEVEL` | the project's own checks (four-state simulation, SLVT share, floorplan figures, clock-trunk layers, power ratio, scan shift, flat timing) |
| `make checks-gating` | the lane bench against a lane with its clock gates forced on, every port on every cycle, and a monitor that each gate of the gated lane closes within its bound once its group is idle (RTL, about 30 seconds; in CI) |
| `make checks-rate` | the system bench on the RTL with a probe bound into each lane's DFA engine, the workload on seeds 1 to 3, bytes per core cycle at the engines against 16.0 (about a minute; in CI) |
| `make release RUN_NAME=NAME`, `make release-views` | the hand-off files of both levels with a manifest of sizes, SHA-256, run and commit into `build/release/`, and the lane's abstract into `views/` (`scripts/release.py`) |
| `make pictures`, `make picture-final-LEVEL` | layout pictures of each level (unit groups, macros, clock trunk) and its global route congestion map, into `runs/images/` (`flow/picture.tcl`, `flow/picture.py`) |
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
| `views/` | the lane's released abstract, from `make release-views` (empty until a release) |
