.. ----------------------------------------------------------------------------
.. runs.rst  Table of runs
.. ----------------------------------------------------------------------------

==============
Deflate Runs
==============

Each row is one run of the flow or of ``signoff`` that decided something. The
records beside this file give the tool's own lines, the diagnosis and the fix.
Timing is at SS with the long-life derates, ideal clocks and placement
parasitics unless a row says otherwise. A dash marks a figure that the run's
stage does not give.

.. table:: Runs

   ====  =====  =======  =================  ======================  ==========  =====  ========  ======  =====================
   Run   Level  Commit   Stage reached      WNS, ps                 TNS, ps     Hold   Overflow  DRC     Area
   ====  =====  =======  =================  ======================  ==========  =====  ========  ======  =====================
   R1    lane   f358e69  synthesis          -                       -           -      -         -       111,780 cells
   R3    lane   a1178e3  placement          -10.6 (7,496 untimed)   -11.2       -      -         -       87,048 cells, 50.0%
   R4    top    a1178e3  placement          -848 core, fabric met   -343,610    -      -         -       41,641 cells, 79%
   R5    lane   7cf2710  placement          -968                    -1,070,414  -      -         -       86,871 cells, 50.0%
   R6    both   94370d9  signoff function   -                       -           -      -         -       -
   R7    lane   7f512b8  placement          -272.6                  -17,996     -      -         -       86,509 cells, 50.0%
   R8    top    618a421  placement          -295 (func mode)        -           -      -         -       on 886 x 443 um
   R9    lane   618a421  placement (CI)     -596.8                  -           -      -         -       182 um, 51.1%
   R10   lane   d3488b1  placement          -240.3                  -10,895     -      -         -       86,509 cells, 50%
   R11   top    d3488b1  placement          -284.6 core, +49.5 fab  -3,337      -      -         -       836 x 418 um
   R12   lane   de134e4  placement          -42.4                   -436        -      -         -       88,266 cells, 50.0%
   R13   top    e95061a  placement          +32.6 core, +14.5 fab   0           -      -         -       43,157 cells, 78%
   R14   both   e95061a  signoff function   -                       -           -      -         -       -
   R15   both   d3488b1  scan, placement    -338.0 (lane)           -           -      -         -       54.4%
   R16   both   d3488b1  lane global route  -290 (repair off)       -           +10    0         -       566,788 um wire
   R17   lane   8e148a8  placement, scan    -62.5                   -250        -      -         -       55%
   R18   lane   5f7c862  placement, scan    -70.9                   -231        -      -         -       54%
   R19   lane   c920370  placement, scan    +3.0                    0           -      -         -       88,209 cells, 54%
   R20   top    c920370  placement, scan    -433.6 core, -16.9 fab  -6,679      -      -         -       78%
   R21   top    cdfd252  placement, scan    -5.1 core, -37.8 fab    -2,195      -      -         -       51,341 cells, 78%
   R22   lane   660660a  placement, scan    -15.7                   -51         -      -         -       88,322 cells, 54%
   R23   top    660660a  placement, scan    +27.2 core, +56.0 fab   0           -      -         -       52,111 cells, 78%
   R24   lane   c920370  detailed route     -66.8 (global route)    -1,300      -      0         4       56%
   R25   lane   3b3099c  GDS, signoff       -8.0 (signoff, SS)      -29.5       +6.4   0         0       56%, 13,078 um2 cells
   R26   top    660660a  GDS                -58.9 (final report)    -214        -      0         0       78%
   R27   lane   5432b42  GDS, signoff       +17.3 (signoff, SS)     0           +5.6   0         0       56%, 13,071 um2 cells
   R27   top    9308af6  GDS, signoff       +26.7 (final report)    0           -      0         0       78%
   R28   lane   017d6c9  GDS, signoff       +16.8 (signoff, SS)     0           +5.3   0         0       56%, 13,128 um2 cells
   R28   top    017d6c9  GDS, signoff       +6.8 (signoff, SS)      0           +7.9   0         0       79%
   R29   lane   04c6098  GDS, signoff       +24.1 (signoff, SS)     0           +5.1   0         0       56%, 13,157 um2 cells
   R29   top    4ec56f7  GDS, signoff       +13.0 (signoff, SS)     0           +0.02  0         0       79%
   R30   lane   359f143  synthesis, CI      -                       -           -      -         -       14,929 flip-flops
   R31   lane   359f143  GDS, signoff       +10.9 (signoff, SS)     0           -6.6   0         0       56%, 13,206 um2 cells
   R31   top    5badaf4  GDS, signoff       +2.5 (final report)     0           +4.0   0         0       79%
   R32   lane   7bd4445  GDS, signoff       -43.9 (signoff, SS)     -99.8       -12.4  0         0       55%, 12,906 um2 cells
   R32   top    311eeac  GDS, signoff       +22.0 (signoff, SS)     0           +7.1   0         0       78%
   R33   lane   d5da1bc  GDS, signoff       +9.5 (signoff, SS)      0           +2.5   0         30,113  55%, 12,914 um2 cells
   R33b  lane   65a7cb7  signoff layout     -9.0 (repair stage)     -63.3       +2.5   0         0       R33's detailed route
   R34   lane   7a73c3c  GDS, signoff       +15.1 (signoff, SS)     0           +5.3   0         0       55%, 12,930 um2 cells
   R35   top    298bb14  GDS, signoff part  +16.0 (repair stage)    0           +5.4   0         0       78%, on R33's lane
   R36   top    79d9f2d  GDS, signoff       +40.9 (signoff, SS)     0           +3.8   0         0       78%, on R34's lane
   R34r  lane   6955dc9  signoff --release  +15.1 (signoff, SS)     0           +5.3   0         0       R34's build
   R37   top    9a1a5bb  GDS, flat timing   +36.2 (repair stage)    0           +3.5   0         -       R36's detailed route
   R38   top    2ae5f9f  GDS                +29.9 (repair stage)    0           +4.3   0         -       R36's detailed route
   R39   top    75bf654  GDS, signoff       +39.2 (signoff, SS)     0           +4.3   0         0       78%, R38's layout
   R40   lane   50bf4b1  global route       +15.1 (global route)    -           -      0         -       stopped release
   R41   lane   9578b3a  GDS, signoff       +11.3 (signoff, SS)     0           +4.7   0         0       12,870 um2 cells
   R42   top    9578b3a  GDS, signoff       +22.6 (signoff, SS)     0           +4.2   0         0       78%, on R34's lane
   R43   top    60ac6a7  GDS, flat timing   +22.9 (final stage)     0           +4.8   0         -       R42's detailed route
   R44   top    f9ff8f2  GDS, flat timing   +19.6 (final stage)     0           +4.2   0         -       R42's repair stage
   R45   top    ebc9b52  GDS, flat timing   +26.0 (final stage)     0           +4.2   0         -       R42's repair stage
   R46   lane   b7e3d8b  GDS, signoff       +11.3 (signoff, SS)     0           +4.7   0         0       release 1.0, as R41
   R46   top    b7e3d8b  GDS, signoff       +30.1 (signoff, SS)     0           +1.6   0         0       release 1.0, 3 slews
   R47   top    352eacb  GDS, signoff       +26.0 (signoff, SS)     0           +3.5   0         0       R46's detailed route
   R48   lane   c2afb81  GDS, signoff       +11.7 (signoff, SS)     0           +0.6   0         0       repaired RTL, 12,879 um2
   R48   top    c2afb81  repair stage       +15.8 (global route)    0           -      0         -       repaired RTL, 78%
   R49   top    ef55f2f  GDS, signoff       +23.5 (signoff, SS)     0           +5.5   0         0       clock slew 100.4 ps
   R50   lane   17b51bf  signoff            +11.7 (signoff, SS)     0           +0.6   0         0       R48's layout
   R50   top    17b51bf  GDS, signoff       +24.9 (signoff, SS)     0           +5.4   0         0       R49's detailed route
   R51   lane   cf932f7  GDS, signoff       +11.7 (signoff, SS)     0           +0.6   0         0       fresh clone, = R48
   R51   top    cf932f7  GDS (no signoff)   +24.9 (repair stage)    0           +5.6   0         0       fresh clone, no command
   R52   lane   935c003  repair stage       -8.4 (final stage)      -27.6       -5.2   0         0       split tried, not kept
   R53   lane   96c3e7d  GDS, signoff       +18.4 (signoff, SS)     0           +1.5   0         0       clock split, 12,883 um2
   R54   top    305ed55  GDS, signoff       +15.6 (signoff, SS)     0           +7.5   0         0       clock repeats, 7,933 um2
   ====  =====  =======  =================  ======================  ==========  =====  ========  ======  =====================

R6 ran ``signoff run --only lock,design,bench,coverage,mutants`` at both
levels: the lane passed every item (98.5% of lines, 97.3% of branches, 29 of
30 and 19 of 20 mutants), the top passed lock, design, bench and coverage
(96.2%, 94.7%) and caught 23 of 30 mutants against 26 needed, and 16 of 20
control mutants. The workload run printed 16.00 bytes a cycle.

R8 is described in the record of R4. R9 used CI's settings (global
placement without the timing-driven passes) on the resized 182.016 um lane,
and its floorplan check passed. R10 and R12 are described in the record of
R10, R11 and R13 in the record of R11, R17 to R19 in the record of R17,
and R20 in the record of R11.

R21 placed the top with the scan port constraints of cdfd252 on the RTL of
c920370 and the lane views of R19 (record R21). R22 and R23 placed both
levels on 660660a, the top on the views of R22's placed lane (record R22).
R24 took the R19 lane through the tree, global and detailed routing with the
trunk rule of 660660a (record R24); its DRC count is the detailed
router's after its iterations. R25 took the lane of 3b3099c from synthesis to
GDS and views and ran ``signoff`` whole on it (record R25); its timing and
hold figures are the command's, its DRC count the detailed router's. R26
took the top of 660660a, with the clock scripts committed beside its record,
through the tree, global and detailed routing (record R26). R27 built both
levels from synthesis to GDS in a clean clone and ran ``signoff`` whole on
each (record R27). The lane's timing figures are the command's, the top's
are from the flow's final report, and the top's sign-off figures are in
the record.

R14 ran ``signoff run --only lock,design,bench,mutants`` at both levels on
e95061a: both passed, the lane with 30 of 30 mutants and 19 of 20 control
mutants, the top with 26 of 30 and 18 of 20, and the workload printed 16.00
bytes a cycle with 35.4 s of RTL simulation for the top's twelve runs.

R16's hold figure is the flow's own after the lane's tree (FF, placement
parasitics).

R28 ran ``make signoff`` in a clean clone of 017d6c9 (record R28). The
lane's figures are the command's; the top's are from the flow's final
report, hold over its slow and fast corners. The top's ``signoff`` run and
its checks ended in a later session, on the same databases (record R28);
the top row's figures are then the command's.

R29 rebuilt the lane with the rows clear of the north SRAM grid's halo and
ran its ``signoff`` and checks (record R29). The top's flow on that lane
was built on 4ec56f7 to GDS, and its whole ``signoff`` run is OPEN with 27
items passed (drc: M6.W.3 at the lanes' clock pins; levels: the lane run is
open); its figures are the command's, hold at FF.

R30 gated the lane's front and back unit groups (record R30): a CI run and
a power ratio estimate on the lane's synthesized netlist with R29's top
(20.3% against R28's 83.1%, a figure that R31 found to rest on 13.8% of pins annotated); no flow run.

R31 ran ``make signoff`` on the RTL of the freeze (record R31): the lane's
``signoff`` run fails slack (hold -6.6 ps at FF on the fill port) with size
and rtl open; the top's run fails gatesim, on a bench lock that a later
commit corrects, with levels open and 27 items passed, drc among them. The lane's
figures are the command's, the top's setup figure is the flow's final report
and its hold the command's (FF). The idle-to-load power ratio passed at 7.81%,
flat setup and hold passed, and the core skew across the hierarchy failed in
func mode (138.4 ps at SS).

R32 rebuilt the lane on the RTL after the freeze (record R32: clock gates on
the feed buffer's entries, names for the reference queue's stages and the
copier's last word). Its ``signoff`` run passes size (75,594 logic cells)
and rtl, fails electrical (scan enable slew 153.9 ps against 150 ps) and
leaves slack open (hold -12.4 ps at FF at the port registers; setup
-43.9 ps on three scan_in paths, from a flow constraint reverted after the
run). Its figures are the command's. The top was built on R32's lane views
at commit 311eeac (record R33, section on the top): its whole ``signoff``
run fails electrical on two pins (162.8 ps) with levels open and 27 items
passed, slack, clocks, drc, lvs and routing among them; its figures are
the command's.

R33 rebuilt the lane with the port registers' tree branch ahead of the mean
and a repair stage on the routed database (record R33). Its ``signoff``
run passes slack and electrical and fails routing, drc and lvs, from the
repair's extraction, which dropped the router's patches before the
database was written (DRC column: the command's routing markers), and
clocks (port skew 66.6 ps at SS). Its figures are the command's.

R33b took R33's detailed route through the repair and final stages of
commit 65a7cb7 (record R33b): ``signoff run --only routing,drc,lvs``
passed every item of the three, so the patches that R33 lost are kept.
The census of ``flow/wire_census.tcl`` fails on R33's own sequence.

R34 rebuilt the lane from its tree (record R34) with the stray port
register moved to a leaf and the port register branch set on the routed
wires. Its whole ``signoff`` run ends SIGNOFF PASS with 28 items passed,
goals included (port skew: the 431 port registers lie 40.0 ps before to
26.4 ps after the register mean at SS). Its figures are the command's.

R35 took the top on R33's views from its placement through the new tree
(groups balanced on the lanes' sink mean, a buffer at each lane pin), both
routes, the first repair stage at the top and the final stage (record
R35). A partial ``signoff`` run passed slack, clocks, lvs and routing, and
electrical kept one pin at 150.7 ps at the input of a repair buffer. Flat
setup passed at SS (+9.5 ps) and flat hold read -3.7 ps; the core skew read
146.8 ps, from R33's stray port register to a window bank SRAM.

R36 built the top on R34's views from its placement of commit c956a1e,
its repair stage and final stage at 79d9f2d (record R36). Its whole
``signoff`` run passed 28 checks, electrical, drc and goals among them,
and failed levels, which ran before R34's lane report had been put beside
the top's; a run of levels alone then passed. Flat timing failed hold
(-10.8 ps at SS, -6.0 ps at FF, lane summary registers to the stitcher)
and the core skew at SS in func mode (115.3 ps). Its figures are the
command's, hold at FF.

R34r ran the lane's ``signoff`` with ``--release`` on R34's build, with
R34's views committed in ``views/`` and the ``[[rebuilt]]`` entries in the
lane's configuration: SIGNOFF PASS with 30 items passed, rebuilt and record
among them.

R37 and R38 took R36's detailed route through a new repair stage (record
R37): the lane pins brought to one arrival and a hold margin on the lanes'
paths. R37's flat timing passed setup and hold at SS and FF in both modes
and missed the core skew at SS in func mode by 1.4 ps; its sign-off run
failed electrical (3 pins at 150.9 to 151.7 ps at SS) and was stopped
before drc. R38 sized each lane pin's driver as well, which left the pins
within 0.6 ps; its final report kept two pins at 151.0 and 151.6 ps, and
its sign-off run was stopped. Figures of both are the repair stage's.

R39 is R38's database with its final stage run again at 75bf654, in which
the drivers of three pins over 145 ps took the SLVT flavor (record R37).
Its whole ``signoff`` run, with R34's lane report in place from the start,
ends SIGNOFF PASS with 29 items passed, levels and goals among them, so
both levels are signed off on one build (R34 and R39). Flat timing with
R34's lane passes at SS and FF in both modes (core skew 98.7 ps at SS in
func mode), and the idle-to-load power ratio reads 8.60%. A first sign-off
run of R39 ended in errors in drc, ir and mutants when the disk filled, and
was made again. Its figures are the command's, hold at FF.

R40 started release 1.0 from a fresh clone of 50bf4b1 at twelve threads
and was stopped in the lane's detailed routing, once a global route from
R34's tree had shown why the lane's trunk nets leave their layers (record
R40): the router's overflow rounds took the trunk rule off 15 nets, and
with 5% instead of 25% of the trunk layers' tracks kept from the router
none lost it. Its placement and global route figures equal R34's at eight
threads, but its route guides and first detailed-routing pass do not.

R41 is the lane with that change, from R40's tree (record R41): SIGNOFF
PASS with 29 items passed, the rebuilt check on its own views among them,
and the longest trunk miss down from 35.5 to 10.0 um. Its figures are the
command's, hold at FF.

R42 is the top from its sources with the same change, on R34's lane views
(record R42): SIGNOFF PASS with 29 items passed, levels and goals among
them, and the top's longest trunk miss down from 47.6 to 4.0 um. Flat
timing with R34's lane meets setup and hold and misses the core skew at SS
in func mode (100.3 ps). R43 ran R42's repair and final stages again with
the lane pins timed at a probe copy of the lane's root buffer; its flat
core skew read 101.3 ps, and the change was taken back. Figures of R42 are
the command's, hold at FF; those of R43 the final stage's, in flow mode.

R44 and R45 ran R42's final stage again with the lane clock pins trimmed
by cell flavor on the routed wires (record R42). R44 brought all eight pins
to one later arrival and read a flat core skew of 103.2 ps; R45 brings each
pin nearest the earliest one and reads 98.3 ps at SS in func mode. Neither
has had a sign-off run; their figures are the final stage's, in flow mode.

R46 is release 1.0, ``make signoff`` with ``SIGNOFF_FLAG=--release`` from a
fresh clone of b7e3d8b in 4 hours 29 minutes (record R46). The lane
repeats R41 and passes with ``--release``; the top fails on three data
transitions and on the record check's excepted endpoints (R42's row came
from R34's lane), and flat timing fails on the core skew (105.4 ps) and on
one hold path at FF in shift mode. R47 runs R46's repair and final stages
again with the transition buffers placed by their load pins (commit
352eacb): its whole command run ends SIGNOFF PASS, and its flat core skew
reads 107.1 ps; its figures are the command's.

R48 builds both levels on the repaired RTL (commits 5a294c6 to c2afb81),
the lane from a fresh clone and the top by ``make signoff`` in the same
build folder. The lane ends SIGNOFF PASS once ``views/`` holds its new
views (record R48). The top's flow had reached the detailed route of
its repair stage when the record was committed, and no sign-off run of it
was made.

R49 builds the top again on R48's lane, with ``scan_en``'s shift budget on
both clocks (commit ef55f2f), by ``make signoff`` in R48's build folder
(record R49). The lane's command run repeats R48's SIGNOFF PASS. The
top's whole run fails on clocks (eleven clock pins of one leaf net over
60 ps at TT) and on crossings (the reset inputs in shift mode, listed by
commit 64bde8a, after which the crossings check passes on the same
build).

R50 repeats R49's top from its repair stage on, which now splits the clock
leaves that span over 50 um or read over 50 ps (commit 17b51bf, record
R50), by ``make signoff`` in the same build folder. Both levels end SIGNOFF
PASS, the lane on R48's layout and the top with its worst clock pin at 33.5
ps at TT.

R51 runs ``make signoff`` without a run name (commit cf932f7) from a fresh
clone into an empty build folder (record R51). The lane ends SIGNOFF PASS
with R48's figures and views equal to the committed ones; the top's flow
had reached its global routing stage when the record was committed, and
no sign-off run of the top was made in R51. The same flow at ee304e5 in
that folder later took the top on to its GDS, with no command run; its
figures are the repair stage's, on the flow's extraction.

R52 runs the new clock transition check (commit 6844832) on R51's lane,
where 14 clock pins read over 70 ps at SS, up to 93.9 ps, and runs the
lane's repair stage again with a split of its slow clock tree nets
(commit 935c003, not on main; record R52). The worst clock pin fell to
74.6 ps at SS on the flow's extraction, but the routed lane missed setup
and hold, so the split was not taken into the flow. Its figures are the
final stage's, both corners on the flow's extraction; TNS is the repair
stage's.

R53 builds the lane at commit 96c3e7d, whose global-route stage splits the
clock nets that read over their targets on a first route, from an empty
build folder, and runs the lane's whole sign-off on it (record R53): SIGNOFF
PASS with 29 items, and the clock transition check passes with its worst
clock pin at 48.0 ps at SS, where R51 read 93.9 ps.

R54 builds the top on R53's lane views at commit 305ed55, whose
detailed-route stage repeats the register tree's long nets and buffers the
clock ports, in R53's build folder from its global route on, and runs the
top's whole sign-off and its checks on it (record R54): SIGNOFF PASS with
29 items, the clock transition check passes with its worst clock pin at
52.1 ps at SS (R51's top: 105.4 ps), and flat timing passes with a core
skew of 95.6 ps at SS (R50: 106.5 ps).
