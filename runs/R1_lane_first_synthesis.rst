.. ----------------------------------------------------------------------------
.. R1_lane_first_synthesis.rst  First synthesis of the lane
.. ----------------------------------------------------------------------------

=================================
R1 Lane First Synthesis
=================================

The lane RTL of commit f358e69 was synthesized at the slow corner with
``DFA_STATES`` = 16 (``make scanner_lane-synth``, Yosys with ABC, LVT and
RVT). Yosys's statistics (``reports/synth_stat.txt``) read::

   111780 1.85E+04 cells
    15420  4.5E+03   DFFHQNx1_ASAP7_75t_L
   Chip area for module '\scanner_lane': 18545.387960

The plan counted 26,000 instances, 5,100 flip-flops and 4,300 um2 of
standard cells. A generic synthesis of each unit showed where the cells were:
the table builder (29,016, most of it a 288-entry symbol list in flip-flops
with three read ports), the back-reference queue (16,189, a 64-way head
multiplexer and comparators against all 64 entries), the feed buffer and the
header parser (about 6,000 each) and the copier (8,084).

The fix was an area pass on the units that carried the most logic per stored
bit (the design specification, section 9, lists each change). The storage
itself stayed as specified. The table below compares the two syntheses.

.. table:: Lane synthesis before and after the area pass

   ============================  =============  ==========================
   Figure                        R1 (f358e69)   R3 (a1178e3)
   ============================  =============  ==========================
   Cells                         111,780        87,048
   Flip-flops                    15,420         14,761
   Cell and SRAM area, um2       18,545         16,077
   ============================  =============  ==========================

The lane remains over three times its planned size, and ``DFA_STATES`` = 12
would save only about 1,500 cells. The floorplan was sized from R1's cell
area (194.5 um a side at 52%), which still holds for R3. Not checked here:
timing, and the generic counts of the units that were not changed.
