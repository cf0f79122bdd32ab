.. ----------------------------------------------------------------------------
.. R51_fresh_clone.rst  make signoff without a run name, from a fresh clone
.. ----------------------------------------------------------------------------

=======================================
R51 make signoff from a Fresh Clone
=======================================

R51 runs ``make signoff`` from a fresh clone of commit cf932f7 into an empty
build folder, without ``RUN_NAME``, on a machine whose build cache was
empty::

   make signoff THREADS=12 SIGNOFF_JOBS=8

The run started at 13:41 UTC. The release step names the run
``checkout-cf932f7fb2a1`` (the commit that make started on), since no
name was given; it had not been reached when this record was written.

Changes
-------

Commit cf932f7 gives ``RUN_NAME`` a default, ``checkout-COMMIT``, and
exports it to the sub-makes, so that ``make signoff`` and ``make release``
run without it; a name given on the command line is checked for its
characters before the flow starts. No input of either level's layout
changed: the commits since R50 change the power check's object folder,
documents and records.

Flow
----

.. table:: Lane stages of R51 at twelve threads

   ==========================  ==================  ==================
   Stage                       R51                 R48
   ==========================  ==================  ==================
   Synthesis to placement      26.5 min            17 min
   Clock tree                  20.5 min            12.3 min
   Global routing stage        25.0 min            17.6 min
   Detailed routing            64.8 min            46.4 min, 0 DRVs
   Repair stage                73 min              42 min
   Final stage and views       18 min              16 min
   ==========================  ==================  ==================

The lane's stages took 3 hours 48 minutes to its views (13:41 to 17:29),
longer than R48's on each stage. The repair stage made
R48's edits, line for line::

   eco.tcl: port register branch -44.9 ps from the mean of 14939 registers (latest corner), target -25.0 ps, 241 pins, chain of 9 buffers of 25.5 ps
   eco.tcl: port register branch +1 buffers, now -23.0 ps from the mean
   eco.tcl: 4 cells on paths under 10 ps of setup take the SLVT flavor
   eco.tcl: 278 hold buffers on 223 inputs
   wire_census: 6_final.odb: 90464 nets with wires, 4199469 entries, 149781 patches (routed: 90464, 4199469, 149781)

The lane's abstract and its three Liberty views are equal, byte for byte
(``cmp``), to the committed ``views/`` (R48's).

The top's flow started on these views at 17:30. Synthesis to placement took
27 minutes and the tree stage 14 minutes. Placement ends with a worst slack
of +0.03 ps and no negative slack in the flow's mode (ideal clocks), and the
tree stage put 3,930 hold buffers, both as in R48 and R49. The global
routing stage started at 18:19 and was still running when this record was
written; no later stage of the top ran in R51 before this record.

Sign-off
--------

The lane's command run (``signoff run signoff/scanner_lane.toml --record
-j 8``, 47 minutes beside the top's flow) ends::

   figures: synth_cells=83424 die_area_um2=33130 core_area_um2=32725 cell_area_um2=12879 wire_length_um=4.9155e+05 power_mw=51.096 period_ns=1.176 setup_slack_ns=0.011671 hold_slack_ns=0.000622 timed_endpoints=76210 exceptions=3 excepted_endpoints=0
   SIGNOFF PASS scanner_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record

With ``--record`` it wrote the lane's rows of ``runs/signoff.csv``; they
equal the committed R48 rows (``git diff`` shows no change). Its figures
are R48's: setup +11.7 ps at SS, hold +0.6 ps at FF.

The lane's checks in ``make signoff`` end as in R48: gating, SLVT, floorplan
figures, scan and four-state pass, and the trunk check fails (exit 2, the
trunk layers' pending row).

The top's command run and checks, and the release, had not run when this
record was written, so R51 gives no top sign-off; the top's figures stand
from R50.

CI
--

``.ci/run`` on a clean clone of cf932f7 with an empty ``HOME``, pinned to
three cores at a lower priority beside R51's lane flow, ran to its last
step in 69 minutes (``real 69m25.9s``) with no error line from make; its
exit status was not captured.
