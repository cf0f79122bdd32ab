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

![Top routed (run R42): eight lanes in two rows about the spine, cells shaded by unit group, the core clock trunk in red](runs/images/top_final.png)

**Status: the lane is signed off on the current flow (R41), and the top
on R34's lane passes its whole `signoff` run on the same flow (R42), but
that pair misses the flat core skew by 0.3 ps; the earlier pair R34 and
R39 meets everything but the clock trunk layers. Release 1.0 has not been
made.**

Run R41 (commit 9578b3a) routed the lane again with 5% of the clock trunk
layers' tracks kept from global routing instead of 25% (record R40): its
whole `signoff` run ends **SIGNOFF PASS** with 29 items passed, rebuilt and
goals included (setup +11.3 ps at SS, hold +4.7 ps at FF, port skew 41.4
ps against 58.8 ps), and its views are committed in `views/`. Run R42
built the top from its sources on the same commit, on R34's lane views:
its whole `signoff` run ends **SIGNOFF PASS** with 29 items passed, levels
and goals included (setup +22.6 ps at SS, hold +4.2 ps at FF, worst data
transition 144.0 ps). Flat timing of R42 with R34's lane passes setup and
hold at SS and FF in both modes and misses the core skew at SS in func mode
(100.3 ps against 100); R43, which timed the lane pins at a copy of the
lane's root buffer, read 101.3 ps, and that change was taken back. R45 is
R42's final stage again with each lane pin's driver and front buffer given
the flavor that brings the pin nearest the earliest pin on the routed wires
(commit ebc9b52): flat timing then meets the core skew (98.3 ps at SS in
func mode) with setup and hold met at SS and FF in both modes, but R45 has had no
sign-off run. The
clock trunk layers still fail at both levels, with the longest miss down
from 35.5 to 10.0 um in the lane (R41) and from 47.6 to 4.0 um at the top
(R42). The pair R34 and R39 stays signed off: SIGNOFF PASS at both levels
and flat timing met (core skew 98.7 ps), with the trunk misses of the
older flow. Each miss stands in `signoff/pending` and the records. The
figures below come from the runs in `runs/runs.rst`, each on the commit
named there; the README's figures come from commits up to ebc9b52.

Release 1.0, a `make signoff` from a fresh clone, has not been made. R40
started it at 50bf4b1 and was stopped in the lane's detailed routing once
the cause of the trunk misses was found. The top has not been built on
R41's views, so the release is also the first run of that pair.

![Lane routed (run R41): SRAMs named, cells shaded by unit group, the core clock trunk in red and black](runs/images/lane_final.png)

![Lane global route congestion (run R41)](runs/images/lane_congestion.png)

## Targets and results

The first table gives each target with the run that measured it, for the
pair R34 and R39 that passes everything but the trunk layers. The second
gives the current flow's runs, the lane R41 and the top R42 on R34's lane.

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
| Top power at SS, workload | - | 422.1 mW, each lane counted with the 51.22 mW of its own run (`signoff` power) | R39 |
| Top routed, flow's final report (one SPEF) | setup and hold at least 0 | worst setup slack +29.9 ps (flow mode), no transition miss; census of wires and patches equal to the routed database | R39 |
| Top routed, sign-off timing (SS, TT and FF, func and shift) | setup and hold at least 0 | setup +39.2 ps at SS, hold +4.3 ps at FF (`signoff` slack passes) | R39 |
| Top data and clock transition | 150 ps data, the command's 60 ps clock at TT | data 141.8 ps at SS; clock 44.9 ps (`signoff` electrical and clocks pass) | R39 |
| Top static IR drop, each rail | 1.5% | 0.353% (VDD), 0.344% (VSS), fed at the plan's bumps (`signoff` ir) | R39 |
| Top layout, `signoff` drc, lvs, routing and levels | no violation; the lane's own run passes on the same GDS | pass | R39 |
| Top bench on the final netlist (`signoff` gatesim) | every run passes | 24 of 24 | R39 |
| Flat timing across the hierarchy (`checks-flat`) | setup and hold at least 0 | setup +15.1 ps at SS, hold +10.5 ps at SS and +3.2 ps at FF in func mode, +2.5 ps at FF in shift mode (R36: hold -10.8 ps at SS) | R39 with R34's lane |
| Core skew across the hierarchy (`checks-flat`) | 100 ps | func 98.7 ps at SS and 62.5 ps at FF, shift 67.0 and 35.8 ps (R36: 115.3 ps at SS) | R39 with R34's lane |
| Idle-to-load standard-cell power (`checks-power`) | 15% | 8.60% (14.5 mW idle, 168.1 mW workload, standard cells of the whole scanner at SS, 100% of pins annotated) | R39 with R34's lane |
| Sustained scan rate, `bench_bytes_per_cycle` | at least 16.0 | 16.00 at the ports (`signoff` bench); 16.00 bytes per core cycle at the eight DFA engines on seeds 1 to 3 (`checks-rate`, RTL) | R28, CI |
| Top outline and channels | 2:1, channels at most 12 um | 836.352 x 418.176 um, 11.904 um channels, spine 54.144 um, west column 60.672 um (`checks-figures`) | R39 |
| Lane outline and utilization | square, 52%; die area goal 33,130 um2 | 182.016 um square, 33,130 um2 (`signoff` goals passes); 54.8% routed (`checks-figures`) | R34 |
| Lane data transition | 150 ps | worst 136.9 ps at FF (`signoff` electrical passes) | R34 |
| SLVT share | 32% of cells | lane 0.68% (R34), top 0.45% (R39) (`checks-slvt`) | R34, R39 |
| Scan chains | one clock domain, at most 2,500 flops | top: 72 chains of 577 to 1,867 flops, 128,121 in all; lane: 8 of 1,866 to 1,867; shifted through the final netlists (`checks-scan`) | R39, R34 |
| Control outputs after reset, four-state | none unknown | lane final netlist 9 of 9 known (R34), top 2 of 2 (R39) (`checks-xprop`) | R34, R39 |
| Clock trunk layers | M5-M6 lane, M6-M7 top, off them only pin access (1.0 um of a pin) | lane 39 of 141 trunk nets leave those layers, up to 35.5 um on M3 (R34); top 16 of 319, up to 47.6 um on M4 on one repair buffer's net and 3.7 um on the rest (R39) (`checks-trunk`, fails) | R34, R39 |
| Lane bench, mutants | pass; 26 of 30 and 14 of 20 | pass; 28 of 30, 19 of 20 | R34 |
| System bench, mutants | as above | pass; 27 of 30, 19 of 20 | R39 |
| Coverage of lines and branches | 90% | lane 98.6% and 96.9% (R34), top 96.9% and 94.9% (R39) | R34, R39, CI |
| Lane clock gating | same outputs as with the group gates forced on, and each group gate closed when idle | 12 of 12 lane bench runs equal on every cycle; every gate closed within its bound (`checks-gating`, RTL of 1e07284) | R32 |

The current flow (commit 9578b3a) gives the figures below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane, whole `signoff` run | SIGNOFF PASS | PASS, 29 items, rebuilt and goals included; setup +11.3 ps at SS, hold +4.7 ps at FF, port skew 41.4 ps, data transition 135.2 ps, IR 0.372% and 0.373%, 51.13 mW | R41 |
| Top on R34's lane, whole `signoff` run | SIGNOFF PASS | PASS, 29 items, levels and goals included; setup +22.6 ps at SS, hold +4.2 ps at FF, data transition 144.0 ps, clock 45.6 ps, IR 0.356% and 0.343%, 422.12 mW | R42 |
| Flat timing across the hierarchy (`checks-flat`) | setup and hold at least 0 | setup +15.1 ps at SS, hold +10.4 ps at SS and +4.2 ps at FF in func mode, +8.5 ps at FF in shift mode | R42 with R34's lane |
| Core skew across the hierarchy (`checks-flat`) | 100 ps | func 100.3 ps at SS (fails) and 68.8 ps at FF, shift 54.0 and 29.0 ps; R43: 101.3 ps at SS; R45 (final-stage pin flavors, no sign-off run): func 98.3 ps at SS and 68.3 ps at FF, shift 54.0 and 28.5 ps | R42, R43, R45 |
| Clock trunk layers (`checks-trunk`) | as above | lane 38 of 141 nets off their layers, longest 10.0 um on M4 (R41); top 18 of 323, longest 4.0 um on M4 (R42) (fails) | R41, R42 |
| SLVT share, floorplan figures | as above | lane 0.48%, top 0.42%; figures pass | R41, R42 |
| Scan chains, four-state | as above | lane: 8 chains of 1,866 to 1,867 flops shifted, 9 of 9 control outputs known | R41 |
| Mutants, coverage | as above | lane 28 of 30 and 19 of 20, 98.6% and 96.9%; top 27 of 30 and 19 of 20, 96.9% and 94.9% | R41, R42 |

## What is closed and what is open

Closed: the specification, interface and review documents; the Murphi models
of the reconcile protocol and of the fill pipeline (`make model`); the Python
reference model and generated vectors; the RTL of every unit at full size with
`DFA_STATES` = 16; the lane and system benches with their mutant draws;
constraints for both modes with the long-life setup; scan insertion and
stitching by location at both levels; both levels from synthesis to GDS in
one `make signoff` run on the frozen RTL (R31); the whole `signoff` runs
of both levels; the lane signed off with SIGNOFF PASS in a whole run, goals
included (R34), and with `--release` on its committed views (R34r); the top
on R34's views (R36 to R39) with flat setup, hold and core skew met at SS
and FF in both modes (R39); on the current flow, the lane signed off with
its views committed (R41) and the top on R34's views signed off (R42); the
idle-to-load power ratio with its split between the top and each lane; the
project's own checks with their bad inputs; the release and picture
scripts; CI.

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
Records R36 and R37: the top's repair stage trims the eight lane clock
pins to one arrival by the size of each pin's driver and a front buffer,
and keeps an extra hold margin on every path out of and into a lane
(commits 70dd4d8 to 2ae5f9f); the final stage gives the drivers of pins
over 145 ps the SLVT flavor (75bf654). `make release` names the run and
commit of a level built earlier (`RELEASE_LEVEL_RUNS`), and R34's lane
views are committed in `views/` with `[[rebuilt]]` entries in the lane's
configuration. Records R40 to R42: global routing keeps 5% of the two
clock trunk layers' tracks instead of 25% at both levels
(`flow/route_global.tcl`, commit 9578b3a), `make release
RELEASE_LEVELS=scanner_lane` releases the lane alone, which renewed
`views/` from R41, and `make signoff SIGNOFF_FLAG=--release` holds both
command runs to the release bars. The top's final stage gives each lane
clock pin's driver and front buffer the flavor that brings the pin nearest
the earliest pin's arrival without derates on the routed wires
(`flow/eco_flavors.tcl`, commit ebc9b52, run R45).

Open:

- Release 1.0 has not been made. R40, a `make signoff` from a fresh clone
  of 50bf4b1 at twelve threads, was stopped in the lane's detailed routing
  once the trunk layers' cause was found. At twelve threads the lane took
  about 2 hours from its sources to its views (R40 to R41), the top 2 hours
  (R42) and the top's `signoff` run 82 minutes, 77 of them in drc, so a
  release takes about five and a half hours before its `--release` runs. A build at twelve threads differs
  from one at eight (R40 against R34: the same placement and global route
  figures, 352 lines of route guides apart), so the release must run at
  the thread count of the build whose views are committed (R41, twelve).
- Clock trunk layers (`checks-trunk`): 38 of 141 lane trunk nets leave M5
  and M6 outside pin access, up to 10.0 um on M4 (R41), and 18 of 323 top
  trunk nets leave M6 and M7, up to 4.0 um on M4 (R42). Three attempts:
  the router's clock layer range with the trunk rule (since R24), the
  top's lane taps rebuilt as buffered runs on M6 and M7 (R35 to R39), and
  5% instead of 25% of the trunk layers' tracks kept from global routing
  (R40 to R42), which took the longest misses from 35.5 and 47.6 um to
  10.0 and 4.0 um. The misses left are detailed-routing jogs and one lane
  run where the net's M6 guide lies over a supply strap; this OpenROAD's
  detailed router takes no layer range for one net.
- Core skew across the hierarchy: R42 with R34's lane reads 100.3 ps at
  SS in func mode against 100 (R39 read 98.7 ps), and R45, with the lane
  pins trimmed by flavor in the final stage, 98.3 ps; R45 has had no
  sign-off run, and no top has been built on R41's lane. Each lane spans 96.4 ps
  by itself, from its port registers, whose branch runs 25 ps before the
  lane's register mean for port input hold, to its window bank SRAMs, 8 to
  9 ps after its latest register, and the lanes' clocks differ by a further
  2.3 to 3.9 ps in flat timing where the top's repair stage reads their
  pins within 0.7 ps with the lane's view, since its new route moves them
  (R42: 2.1 ps apart on the final wires). Timing the pins at a copy of the
  lane's root buffer made it worse (R43, 101.3 ps), and one later common
  arrival too (R44, 103.2 ps). The flavor steps are about 3 ps, so the
  margin stays small.
- The lane's Liberty views hold one arc per check, written with the
  long-life late derates, so the top's hold on paths out of and into a lane
  reads 16 to 39 ps better with the views than flat (R36). The top's repair
  stage keeps 40 ps (slow) and 23 ps (fast) of extra hold on those paths
  (`ECO_BLOCK_HOLD_MARGINS`), from that measured gap. A chip timing the
  block with the views needs the same margins or flat timing.
- Spine placement by plan: placing the 91 per-lane spine and crossbar
  return registers of each lane over its column left every lane's
  registers within 18 um of its column but made the placement's reset path
  group worse (WNS -157.5 ps against -107.2 ps) with 705 slew misses
  against 658, so it was not taken in, and fences per lane stopped global
  placement from converging. With the 20% slew margin and the 13 ps hold
  margin the top's tree step put 4,072 hold buffers in 7 minutes (R35:
  9,328 in 17 minutes) and global route's repair took 5 minutes on 434
  slew misses, 28 minutes for the stage (R35: 69). The top's logic still
  gathers in the west half (`runs/images/top_final.png`).
- The repair stage routes the whole level again after its edits (29
  minutes at the top, 45 minutes and 18 GB for the lane), since a route of
  only the changed nets reached over a million violations in this flow. That
  new route moved two or three data pins from under 135 ps to 151 ps at the
  top (R37, R38); the final stage now gives their drivers the SLVT flavor
  (R39).
- The top's trunk nets shorter than 5 um keep the default routing rule
  (`flow/deflate_scanner/route_global.tcl`): with double spacing on those
  hops between abutting clock cells, R29's global route spent 38 minutes in
  overflow rounds.
- Mutants that hold a lane gate open (`back_hold`, the front group's
  busy term, the reset term of the back gate's enable, and in the system
  draw the front gate's busy term) survive the sign-off benches, since
  gating is invisible at the ports and those benches may not observe the
  gated clocks. The idle monitor in `make checks-gating` fails on each of
  them (`make checks-selftest-idle`).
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
machine, 32.4 minutes on 2ae5f9f at a lower priority beside two top
flows and two sign-off runs, and 28 minutes on 60ac6a7 beside a top
sign-off run and a top repair stage, mostly in the two mutant draws and the
lane's placement.

Other targets:

| Target | What it does |
|---|---|
| `make scanner_lane-place`, `make deflate_scanner-place` | flow stages (`-synth`, `-floorplan`, `-global-place`, `-place`) into `build/LEVEL/` |
| `make LEVEL-cts`, `-global-route`, `-detail-route`, `-route`, `-final`, `-views` | the stages after placement (`flow/backend.mk`); `-route` ends with the repair of hold and transition on the routed database (`flow/eco.tcl`) |
| `make scanner_lane-abstract` | the lane's LEF and Liberty for the top, from its final database once it exists, else from its placed one |
| `make check-floorplan-LEVEL`, `make check-settings` | floorplan, scan and settings targets |
| `make signoff RUN_NAME=NAME` | every level from its sources to GDS and views, `signoff` on the lane and then the top, and the project's checks on the final databases, the lane's beside the top's flow and the top's beside its command, then the release; prints a status line for each command and check (at `THREADS=12 SIGNOFF_JOBS=12` about two hours a level and 82 minutes for the top's command run, R41 and R42; about 30 GB at its peak; outside CI). `SIGNOFF_FLAG=--release` holds both command runs to the release bars instead of recording their figures |
| `make checks-power-activity` | workload and idle activity of the final netlists, for `make checks-power-deflate_scanner` (about 15 GB) |
| `make checks-selftest` and `make checks-*-LEVEL` | the project's own checks (four-state simulation, SLVT share, floorplan figures, clock-trunk layers, power ratio, scan shift, flat timing) |
| `make checks-gating` | the lane bench against a lane with its clock gates forced on, every port on every cycle, and a monitor that each gate of the gated lane closes within its bound once its group is idle (RTL, about 30 seconds; in CI) |
| `make checks-rate` | the system bench on the RTL with a probe bound into each lane's DFA engine, the workload on seeds 1 to 3, bytes per core cycle at the engines against 16.0 (about a minute; in CI) |
| `make release RUN_NAME=NAME`, `make release-views` | the hand-off files of both levels (`RELEASE_LEVELS=scanner_lane` for the lane alone) with a manifest of sizes, SHA-256, run and commit into `build/release/`, and the lane's abstract into `views/` (`scripts/release.py`) |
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
| `views/` | the lane's released abstract (run R34's views, released with R39), from `make release-views` |
