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


![Top routed (run R54, on R53's lane views): eight lanes in two rows about the spine, cells shaded by unit group, the core clock trunk in red](runs/images/top_final.png)

**Status: both levels of the repaired RTL are signed off on the committed
lane views, each by a whole `signoff` run (SIGNOFF PASS, 29 items) and
against the 70 ps clock transition limit at SS, TT and FF. The lane (R53,
commit 96c3e7d): setup +18.4 ps at SS, hold +1.5 ps at FF, worst clock pin
48.0 ps. The top (R54, commit 305ed55, built on R53's lane views): setup
+15.6 ps at SS, hold +7.5 ps at FF, worst clock pin 52.1 ps, since its
detailed-route stage repeats the long nets of its register tree and
buffers its clock ports. Flat timing across the hierarchy passes on R54,
core skew included (95.6 ps against 100 ps). The top's idle-to-load power ratio is 8.48%
(R54). Open: the clock trunk layers at both levels (sign-off pending
list), and a whole `make signoff` of the repaired RTL from a fresh clone
through the top's sign-off and release. Release 1.0 (R46) holds the
RTL before the repairs.**

R48 built the lane from a fresh clone into an empty build folder (`make
scanner_lane-views THREADS=12`, at commit 967c345, which holds every lane
input of c2afb81) and then ran `make signoff RUN_NAME=R48 THREADS=12
SIGNOFF_JOBS=6` at c2afb81 in the same folder (record R48). R49 ran `make
signoff RUN_NAME=R49 THREADS=12 SIGNOFF_JOBS=6` at ef55f2f in that folder,
which found the lane current and rebuilt the top from synthesis (record
R49). R50 ran `make signoff RUN_NAME=R50 THREADS=12 SIGNOFF_JOBS=6` at
17b51bf in that folder (record R50): the place stage's new input hash
(commit 794077d) made both levels' place stages and the top's tree stage
run again, and each wrote a database equal to the one before, so the top
kept R49's global and detailed routes, and its repair stage (now with the
clock leaf split) and final stage ran again. The commits after
17b51bf change the power check's object folder, documents and records.
R51 ran `make signoff THREADS=12 SIGNOFF_JOBS=8`, with no run name, at
cf932f7 from a fresh clone into an empty build folder (record R51): the
lane's views came out equal to the committed ones and its command run
wrote rows equal to R48's; the top's flow had reached its global routing
stage when R51's `make signoff` stopped, and `make signoff-flow-deflate_scanner
THREADS=12` at ee304e5 (whose flow equals cf932f7's) in the same folder
took it on to its GDS (repair stage as in R50, setup +24.9 ps and hold
+5.6 ps on the flow's extraction), with no command run of the top.
R52 (record R52) ran the new clock transition check on R51's lane and
on R51's top, which had finished its flow by then, and tried a split of the lane's slow clock tree nets in the lane's repair
stage; the split brought the worst clock pin from 93.9 ps to 74.6 ps on
the flow's extraction but left the routed lane 8.4 ps short of setup and
5.2 ps short of hold, so it was not taken into the flow.
R53 (record R53) built the lane at commit 96c3e7d, whose global-route
stage splits slow clock nets on a first route (12 nets, 17 copies), from
an empty build folder (`make scanner_lane-views THREADS=12`), ran `signoff
run signoff/scanner_lane.toml --record -j 12` and the lane's checks on it,
and renewed `views/` from a release of the lane alone.
R54 (record R54) built the top at commit 305ed55 on R53's lane views in
R53's build folder (`make deflate_scanner-final THREADS=12`; the top's
stages up to global routing, built there on R53's views by the flow of
ad9a8fd, kept their stamps, so detailed routing was the first stage to
run), then ran `signoff run signoff/deflate_scanner.toml --record -j 10`
and `make signoff-checks-deflate_scanner` and
`make checks-clock-slew-deflate_scanner` on it, then the power check
alone (`make checks-power-final-deflate_scanner`).

- Lane (R53): **SIGNOFF PASS**, 29 items. Setup +18.4 ps at SS, hold
  +1.5 ps at FF; the project's clock transition check passes, worst clock
  pin 48.0 ps at SS, 41.7 ps at TT and 40.2 ps at FF, none of 18,594 over
  70 ps. R48's lane (SIGNOFF PASS, repeated in R49 to R51, setup +11.7 ps,
  hold +0.6 ps, `scan_en` to the scan flops' enables +2.29 ns at SS in
  shift mode) failed that check at 93.9 ps at SS (R51).
- Top (R54): **SIGNOFF PASS**, 29 items. Setup +15.6 ps at SS, hold
  +7.5 ps at FF; shift mode setup +4.34 ns at SS; the project's clock
  transition check passes, worst clock pin 52.1 ps at SS, 45.0 ps at TT
  and 43.6 ps at FF, none of 11,208 over 70 ps; worst data transition
  144.1 ps at SS; IR drop 0.301% (VDD) and 0.311% (VSS); drc, lvs,
  routing, crossings, levels, gatesim (24 of 24) and goals pass. Flat
  timing passes at SS and FF in both modes, core skew 95.6 ps at SS.
- Top (R50, on R48's lane views): SIGNOFF PASS, 29 items, setup +24.9 ps,
  hold +5.4 ps; R51's top from the same flow failed the clock transition
  check at 105.4 ps at SS, and R50's flat core skew read 106.5 ps.
- Top (R49): SIGNOFF FAIL on clocks (eleven clock pins of one leaf net at
  up to 100.4 ps against 60 ps at TT) and crossings (the reset inputs in
  shift mode, listed since commit 64bde8a); its other 27 items passed.
- R46 and R47 (records R46): on the RTL before the repairs, release 1.0's
  lane passed `signoff --release`, and its top failed on three data
  transitions; R47, R46's top repair and final stages again with the
  repair stage fix of commit 352eacb, ended SIGNOFF PASS. Their flat core
  skew read 105.4 and 107.1 ps against 100 ps.

Each figure in the table below names its run: R54 (commit 305ed55, the
top on R53's lane views with its register tree repeated), R53 (commit
96c3e7d, the lane with its clock nets split at global route), R51 (commit cf932f7, a
fresh clone: the lane, and the top's clock transition, read on R51's top
as its flow at ee304e5 left it), R50 (commit 17b51bf, the
repaired RTL, top; its lane is R48's), R49 (commit ef55f2f, the top's
placement and routing that R50 kept), R48 (commit c2afb81, the repaired
RTL, lane) or R46 (commit b7e3d8b, the RTL before the repairs).

## Targets and results

| Target | Limit | Measured (run) |
|---|---|---|
| Lane, whole `signoff run` | SIGNOFF PASS | R53: PASS, 29 items, rebuilt included (the committed views are R53's); record not applicable with `--record`, which wrote R53's rows. R48 and R51 (fresh clone): PASS, 29 items, on the layout before the clock split |
| Top, whole `signoff run` | SIGNOFF PASS | R54: PASS, 29 items (rebuilt not applicable at the top; record not applicable with `--record`, which wrote R54's rows). R50 (on R48's lane views): PASS, 29 items. R49: FAIL on clocks and crossings. R47 (RTL before the repairs): PASS, 30 items |
| Core clock at SS with long-life derates, lane placed with scan | 1,176 ps | R48: WNS -36.9 ps, TNS -234.1 ps at placement, ideal clocks |
| Core and fabric clock at SS, top placed with scan | 1,176 ps and 1,000 ps | R49 (placement kept from R48, and by R50): worst slack +0.03 ps, TNS 0 at placement, ideal clocks, with the setup margin of the lanes' clock pins |
| Lane routed, sign-off timing (SS, TT and FF, func and shift) | setup and hold at least 0 | R53: setup +18.4 ps at SS, hold +1.5 ps at FF; shift mode setup +2.30 ns at SS on `scan_en` to an SE pin (R48: +11.7 ps, +0.6 ps, +2.29 ns) |
| Lane clock transition | 70 ps on every clock pin at SS, TT and FF (`checks-clock-slew`; the command holds register clock pins to 60 ps at TT) | R53: worst 48.0 ps at SS, 41.7 ps at TT, 40.2 ps at FF, none of 18,594 clock pins over 70 ps (passes); register clock pins 35.5 ps at TT (command). R51 (layout of R48): 93.9 ps at SS, 14 pins over (failed) |
| Lane port skew | 58.8 ps from the mean | R53: port registers within 26.8 ps of the mean at SS, 17.9 ps at FF |
| Lane data transition | 150 ps | R53: worst 129.5 ps at SS |
| Lane static IR drop, each rail | 0.5% | R53: 0.373% (VDD), 0.374% (VSS) |
| Lane layout | no DRC, LVS, antenna violation | R53: `signoff` drc, lvs and routing pass; antenna not applicable |
| Lane cells | size check: 1.5 x 52,000 = 78,000, buffers and ties aside | R53: 75,318 (14,930 flip-flops) |
| Lane outline and utilization | square, 52%; die area goal 33,130 um2 | R53: 182.016 um square, 33,130 um2 (`signoff` goals passes); 54.7% after routing (R48: 55.0%) |
| Lane power at SS, workload | - | R53: 51.15 mW (`signoff` power, lane bench's activity; R48: 51.10 mW) |
| Top routed, sign-off timing (SS, TT and FF, func and shift) | setup and hold at least 0 | R54: setup +15.6 ps at SS, hold +7.5 ps at FF; shift mode setup +4.34 ns at SS. R50: `scan_en` at the fabric-clock scan flops hold +67.0 ps at FF, setup +5.41 ns at SS (read apart with OpenROAD on sign-off's database; not read on R54) |
| Top data transition | 150 ps | R54: worst 144.1 ps at SS (`place34761/A`) |
| Top clock transition | 70 ps on every clock pin at SS, TT and FF (`checks-clock-slew`; the command holds register clock pins to 60 ps at TT) | R54: worst 52.1 ps at SS, 45.0 ps at TT, 43.6 ps at FF, none of 11,208 clock pins over 70 ps (passes); register clock pins 43.3 ps at TT (command). R51, on R48's lane views: 105.4 ps at SS, 31 pins over (failed) |
| Top port skew | 50 ps | R54: fabric port registers 27.4 ps from the mean at SS |
| Top static IR drop, each rail | 1.5% | R54: 0.301% (VDD), 0.311% (VSS), fed at the plan's bumps |
| Top layout, `signoff` drc, lvs, routing and levels | no violation; the lane's own run passes on the same GDS | R54: pass |
| Top bench on the final netlist (`signoff` gatesim) | every run passes | R54: 24 of 24 |
| Top power at SS, workload | - | R54: 421.4 mW, each lane counted with the 51.15 mW of its own run (R53) |
| Flat timing across the hierarchy (`checks-flat`) | setup and hold at least 0 | R54 with R53's lane: setup +17.2 ps at SS; hold +10.2 ps at SS and +1.3 ps at FF in func mode, +25.4 ps at SS and +7.0 ps at FF in shift mode |
| Core skew across the hierarchy (`checks-flat`) | 100 ps | R54: func 95.6 ps at SS (passes) and 58.4 ps at FF, shift 76.6 and 39.7 ps. R50: 106.5 ps at SS (failed) |
| Idle-to-load standard-cell power (`checks-power`) | 15% | R54: 8.48% (14.20 mW idle, 167.42 mW workload, standard cells of the whole scanner at SS, 100% of pins annotated; run alone after the kernel stopped its first run for memory). R50: 8.39% |
| Sustained scan rate, `bench_bytes_per_cycle` | at least 16.0 | 16.000 at the ports, 196,608 bytes in 12,288 core cycles (`signoff` bench, commit c2afb81); 16.00 bytes per core cycle at the eight DFA engines on seeds 1 to 3 (`checks-rate`, RTL) |
| Top outline and channels | 2:1, channels at most 12 um | R54: 836.352 x 418.176 um, 11.904 um channels, spine 54.144 um, west column 60.672 um (`checks-figures`) |
| SLVT share | 32% of cells | lane 0.76% (R53), top 0.52% (R54) (`checks-slvt`) |
| Scan chains | one clock domain, at most 2,500 flops | lane (R53): 8 of 1,866 to 1,867 flops, 14,930 in all; top (R54): 72 chains of 577 to 1,867 flops, 128,174 in all; shifted through the final netlists (`checks-scan`) |
| Control outputs after reset, four-state | none unknown | lane final netlist 9 of 9 known (R53); top final netlist 2 of 2 (R54) (`checks-xprop`) |
| Clock trunk layers | M5-M6 lane, M6-M7 top, off them only pin access (1.0 um of a pin) | lane (R53) 32 of 142 trunk nets leave those layers, up to 4.7 um on M3; top (R54) 20 of 237, up to 10.4 um on M4 (R50: 9 of 208, 10.6 um) (`checks-trunk`, fails) |
| Lane bench, mutants | pass; 26 of 30 and 14 of 20 | R53: pass; 28 of 30, 19 of 20 |
| System bench, mutants | as above | R54 (commit 305ed55): pass; 27 of 30, 19 of 20 |
| Coverage of lines and branches | 90% | lane 98.9% and 97.3% (R53), top 97.0% and 94.7% (R54) |
| Lane clock gating | same outputs as with the group gates forced on, and each group gate closed when idle | R48: 12 of 12 lane bench runs equal on every cycle; every gate closed within its bound (`checks-gating`) |

## What is closed and what is open

Closed: the specification, interface and review documents; the Murphi models
of the reconcile protocol and of the fill pipeline (`make model`); the Python
reference model and generated vectors; the RTL of every unit at full size with
`DFA_STATES` = 16; the lane and system benches with their mutant draws;
constraints for both modes with the long-life setup; scan insertion and
stitching by location at both levels; both levels from their sources to
GDS, views and hand-off files in one `make signoff` run from a fresh clone
(R46, release 1.0) with `signoff run --release` at both levels; the lane
signed off with SIGNOFF PASS in whole runs (R34, R41, and R48 and R53 on
the repaired RTL, R53 also against the 70 ps clock transition limit) and with `--release` from a fresh clone, its views rebuilt
equal to the committed ones (R46); the repairs of five port-level defects
with a bench case each (commits 5a294c6 to 967c345); `scan_en` timed in
shift mode at both levels, met at the lane (R48) and at the top (R49 and
R50), where it also takes its budget on the fabric clock (hold at the
fabric-clock scan flops +67.0 ps at FF in R50); the top's whole
`signoff` runs, which passed on R34's lane (R39, R42), on R46's (R47) and,
on the repaired RTL, on R48's (R50) and on R53's (R54), R54 also against
the 70 ps clock transition limit and with flat timing and the core skew
across the hierarchy met; the
idle-to-load power ratio with its split between the top and each lane;
the project's own checks with their bad inputs; the release and picture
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
After R46: the repair stage places a transition buffer by its load pins'
shapes instead of their instances' origins (`flow/eco.tcl`, commit
352eacb). R47, R46's repair and final stages again with it, brought the
two lane inputs under the limit, and its new route left no other
transition over it.

RTL changes after R46 (record R48), each with a bench case that fails
before its mend: the lane counts the chunk releases still owed, so that a
late release frees only the next chunk after a chunk that ended before its
first write, and a start waits while three are owed; a carried header that
runs out of bits ends with `bad_header` only when the read passes
`hdr_bits`, else `bad_code`; `stored_remain` counts only under a carried
stored header (commit 5a294c6). At the top, the fill engine reads a copy's
source one piece a chunk over every chunk that it touches, each bounded by
its `out_len`; `core_rst_n` is also synchronized on `fabric_clk`, and
`stream_ready` and `result_valid` close after the third fabric sample of
either reset input, so that no beat is taken after a reset of the minimum
length (now 4.0 ns for both inputs) until both domains run (commit
7e82485). Shift mode now leaves `scan_en` free, so that its 4.0 ns budget
is timed against the 10 ns shift clock at both levels, and the lane's
Liberty views carry its arcs (commits e319705 and d13b672). The system
bench prints `bytes_per_cycle` to three decimals, rounded down, over the
core cycles between the writes of the window's first and last records
(commit 967c345). Record R49: the top's `scan_en` also takes its 4.0 ns shift budget
on `fabric_clk` (commit ef55f2f), so that shift mode times its setup and
hold at the four fabric chains' flops against that clock; the reset
inputs' crossings in shift mode are listed (commit 64bde8a); the place
stage's input hash includes the constraints that it copies (commit
794077d). Record R50: the top's repair stage first splits the clock leaves
that span over 50 um with their driver or whose clock pins read over 50 ps
on the routed wires (`flow/deflate_scanner/eco_leaves.tcl`, the stage's
global-route hook at the top, commit 17b51bf): the loads are cut into
groups of at most 40 um, the driver moves to its group's centre and each
other group gets a copy of the driver fed from the same gate. R49's leaf
was missed because OpenSTA's transition check listed no clock pin against
the constraints' 70 ps clock-path limit while the pin read 104 ps at SS,
so the hook reads each clock pin's slew. The power check's gate-level
bench builds from an empty object folder (commit 5259374). Record R53:
the lane's global-route stage routes once, reads every clock pin's slew
on that route and splits tree nets over 60 ps and leaves over 50 ps
before its own route and repairs (`flow/scanner_lane/route_global.tcl`,
commit 96c3e7d); a tree net's driver stays in place and its copies stand
beside it. The split procedures are shared with the top's leaf split
(`flow/clock_split.tcl`). Record R54: the top's detailed-route stage
repeats, on the global route, each clock tree net whose pins read over
55 ps on the router's estimate: a repeater of the driver's size midway to
each load group of at most 40 um, so that every load gains one stage, or,
where all groups lie within 30 um of the driver, copies beside it; the
shift of the top registers' mean arrival against the lane pins comes off
the top branch's shared delay chain, and each clock port whose loads read
over 55 ps gets a buffer next to its pin
(`flow/deflate_scanner/route_detail.tcl`, commits 5d25839 and 305ed55).

Open:

- Release of the repaired RTL: no `make signoff SIGNOFF_FLAG=--release`
  from a fresh clone has been run on it, and no whole `make signoff` from
  one has reached the top's sign-off: R51's (commit cf932f7) signed off
  the lane, and its top was taken on to its GDS without a command run.
  R54's top was built in R53's build folder from its global route on
  (its earlier stages there ran on R53's views by the flow of ad9a8fd,
  which for those stages equals 305ed55's); no release was written of it.
- Memory: in R54's checks, `make checks-power-final-deflate_scanner` ran
  beside the top's sign-off run (its drc) and a clock check, and the kernel
  stopped its Verilator build (exit 137), as `make signoff` asks it to
  stop a check first; run again alone, it passed (8.48%). `make signoff`
  runs them side by side in the same way, so it can meet the same stop.
- The top's clock repeats read slews on the router's estimate at 55 ps,
  with groups of 40 um and copies within 30 um of the driver; these bounds
  are set from R53's top (router's estimate 71.5 to 110.5 ps on the
  repeated nets, 47.3 ps after), not from a sweep. The stage reads no
  clock slew after its own edits on routed wires; the repair stage's leaf
  split and the clock transition check do. The hook repeats, unmerged, the
  split's nearest-group loop for dummy loads (`flow/clock_split.tcl`, whose
  edit would change both levels' global-route stage stamps).
- The leaf split of the repair stage acts before the stage routes every
  net again, so a leaf that the new route makes slow is not seen by the
  flow; R50's worst clock pin read 39.0 ps at SS on the stage's own
  extraction and 33.5 ps at TT in sign-off. The 50 ps, 50 um and 40 um
  bounds are set from R49's layout (nine leaves over 50 um, median 16.6
  um), not from a sweep.
- Transitions after the repair stage's route: in R46 one repeater input
  (a 92 um M2 hop driven by a BUFx2) rose from under the stage's 135 ps
  target to 169.9 ps in its new route of every net (157.5 ps with the
  final stage's SLVT driver); R47, the lane of R48 and the tops of R49 and R50 show no data transition
  over 150 ps, but the repair stage has no second round after its route,
  and the final stage changes no footprint.
- Core skew across the hierarchy: R54 meets it (95.6 ps at SS in func
  mode, from the top register `stream_buffer.read_binary[3]` at 1,019.2
  ps to lane 3's window bank SRAM at 1,114.8 ps), with 4.4 ps to spare;
  R50 read 106.5 ps, R49 105.7 ps and R46 105.4 ps. The eight lane pins lie
  within 0.6 ps (R54), and the lane of R53 spans 73.0 ps by its views
  (360.6 to 433.6 ps at SS), where R41's spanned 90.8 ps.
- Clock trunk layers (`checks-trunk`, `clock_trunk_layers` in
  `signoff/pending`): 32 of 142 lane trunk nets leave M5 and M6 outside
  pin access, up to 4.7 um on M3 (R53; R48: 39 of 141, 4.4 um), and 9 of 208 top trunk nets
  leave M6 and M7, up to 10.4 um on M4 on a repeater net of the top's
  register tree between two buffers 10.4 um apart on one row (R54, 20 of
  237; R50: 9 of 208, 10.6 um; R46: 12 of 265, 15.4 um). Three attempts: the router's clock layer range with the trunk rule (since R24), the
  top's lane taps rebuilt as buffered runs on M6 and M7 (R35 to R39), and
  5% instead of 25% of the trunk layers' tracks kept from global routing
  (R40 to R42), which took the longest misses from 35.5 and 47.6 um to
  10.0 and 4.0 um. The misses left are detailed-routing jogs and one lane
  run where the net's M6 guide lies over a supply strap; this OpenROAD's
  detailed router takes no layer range for one net.
- Memory: R46 used up to 46.0 GB of 47 GB, when the power check's
  Verilator build (about 16 GB) ran beside the top's sign-off run; R50 up
  to 44.0 GB with the power check, the top's sign-off run and a CI run
  side by side.
- Reset entry: simulation cannot show a metastable first sample, so the
  bench checks the port closing at set phases only; the bound of 4 fabric
  cycles for a first sample that resolves high, and the 4.0 ns minimum
  low time that follows from it, are derived in design specification 5.4,
  not measured. The bench also passes resets of 3 cycles of each clock,
  shorter than that minimum.
- A start of a lane chunk waits while three releases are owed. Whether
  a bench case holds a start at that bound was not checked.
- The lane's Liberty views hold one arc per check, written with the
  long-life late derates, so the top's hold on paths out of and into a lane
  reads 16 to 39 ps better with the views than flat (R36). The top's repair
  stage keeps 40 ps (slow) and 23 ps (fast) of extra hold on those paths
  (`ECO_BLOCK_HOLD_MARGINS`), from that measured gap; on R46's lane views
  that put 1,519 hold buffers on 636 inputs (R42 on R34's views: 24
  buffers). A chip timing the block with the views needs the same
  margins or flat timing.
- Spine placement by plan: placing the 91 per-lane spine and crossbar
  return registers of each lane over its column left every lane's
  registers within 18 um of its column but made the placement's reset path
  group worse (WNS -157.5 ps against -107.2 ps) with 705 slew misses
  against 658, so it was not taken in, and fences per lane stopped global
  placement from converging. The top's logic still gathers in the west
  half (`runs/images/top_final.png`).
- The repair stage routes the whole level again after its edits (21
  minutes at the top and 30 for the lane in R46), since a route of only
  the changed nets reached over a million violations in this flow.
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
  design check refuses a bench that reaches inside the design. The bench
  maps each record's arrival back to the core cycle of its write from the
  arrivals' phases; where the phases leave no single cut (a stalled
  stream), it counts one cycle more than the arrivals, so the figure can
  only read low. The rate at the DFA engines is the project's check
  `make checks-rate`.
- Streams with cross-chunk copies run at 0.43 to 0.93 bytes a cycle
  (design specification, section 8.3), and returning segment credits to the
  host is not implemented (review row DR-18).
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
- The top's abstract is written by `make deflate_scanner-views` (R38) but
  not released, and R46 did not build it.
- The architecture changes after the review (review rows CH-1 to CH-5) have not
  had an outside review.
- The lane's clock split reads slews on the router's estimate at its
  first global route, with targets of 60 ps (tree nets) and 50 ps
  (leaves) that leave the 20 to 35% by which that estimate read above
  sign-off's extraction in R51 and R52; the targets are not from a sweep,
  and no step after the global-route stage reads clock slews in the lane.
  Its hook ends with `estimate_parasitics -placement`, since the stage's
  first repair stopped with EST-0104 otherwise (record R53).

### Known issues

The sign-off command here holds clock pins to the 150 ps data limit
(`electrical`) and register clock pins to 60 ps at TT (`clocks`), not to
the specification's 70 ps at SS and FF; the project's clock transition
check stands in. Both levels meet it (R53 lane: 48.0 ps at SS; R54 top:
52.1 ps at SS), so no item passes the command while breaking a limit of
the specification. `runs/R52_clock_split.patch`, a clock split tried on
R51's lane and not taken into the flow, applies to the flow of commit
ee304e5; it is kept outside the build and CI.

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
lane's placement, and 35.5 minutes on 5259374 beside R50's top sign-off
run and its power check; 50.8 minutes on 23a12ea on six cores at a lower
priority beside R51's top flow; 30.6 minutes on e9c686f on six cores at
a lower priority beside a top flow. CI itself passed on the release commit
b7e3d8b in 1,144 seconds and on ee304e5 in 2,591 seconds.

Other targets:

| Target | What it does |
|---|---|
| `make scanner_lane-place`, `make deflate_scanner-place` | flow stages (`-synth`, `-floorplan`, `-global-place`, `-place`) into `build/LEVEL/` |
| `make LEVEL-cts`, `-global-route`, `-detail-route`, `-route`, `-final`, `-views` | the stages after placement (`flow/backend.mk`); `-route` ends with the repair of hold and transition on the routed database (`flow/eco.tcl`) |
| `make scanner_lane-abstract` | the lane's LEF and Liberty for the top, from its final database once it exists, else from its placed one |
| `make check-floorplan-LEVEL`, `make check-settings` | floorplan, scan and settings targets |
| `make signoff`, `make signoff RUN_NAME=NAME` | every level from its sources to GDS and views, `signoff` on the lane and then the top, and the project's checks on the final databases, the lane's beside the top's flow and the top's beside its command, then the release; prints a status line for each command and check, and ends with make's exit status 2 when any fails, as the open items below still make it do (both levels' `checks-trunk` and the top's `checks-flat` failed in R50, the lane's `checks-trunk` in R51 and R53; the top's `checks-clock-slew` fails on R51's top, and the lane's passes on R53's lane). Each level's clock transition check runs after its command run, whose extraction it reads (at `THREADS=12 SIGNOFF_JOBS=12` 4 hours 29 minutes from a fresh clone: the lane 1 hour 34 minutes to its views, the top 1 hour 33 minutes to its GDS and 60 minutes for its command run, R46; up to 46 GB of memory in use; outside CI; in R51, at `THREADS=12 SIGNOFF_JOBS=8` on a machine where each stage took longer than in R48, the lane took 3 hours 48 minutes to its views and 47 minutes for its command run). The release is named `RUN_NAME`, or `checkout-COMMIT` without it. `SIGNOFF_FLAG=--release` holds both command runs to the release bars instead of recording their figures |
| `make checks-power-activity` | workload and idle activity of the final netlists, for `make checks-power-deflate_scanner` (about 15 GB) |
| `make checks-selftest` and `make checks-*-LEVEL` | the project's own checks (four-state simulation, SLVT share, floorplan figures, clock-trunk layers, power ratio, scan shift, flat timing, clock transition). The clock transition check (`make checks-clock-slew-LEVEL`, `scripts/clock_slew.tcl`) stands in for the sign-off command, which cannot hold the 70 ps clock limit at SS and FF: it reads every clock pin at SS, TT and FF in both modes on the final database with the command's extraction |
| `make checks-gating` | the lane bench against a lane with its clock gates forced on, every port on every cycle, and a monitor that each gate of the gated lane closes within its bound once its group is idle (RTL, about 30 seconds; in CI) |
| `make checks-rate` | the system bench on the RTL with a probe bound into each lane's DFA engine, the workload on seeds 1 to 3, bytes per core cycle at the engines against 16.0 (about a minute; in CI) |
| `make release`, `make release RUN_NAME=NAME`, `make release-views` | the hand-off files of both levels (`RELEASE_LEVELS=scanner_lane` for the lane alone) with a manifest of sizes, SHA-256, run and commit into `build/release/`, and the lane's abstract into `views/` (`scripts/release.py`) |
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
