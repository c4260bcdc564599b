Spare cells
===========

Release 1.2 adds spare cells to the base layers of both levels, so that a
later change of the logic can be made in metal. The spare stage
(``flow/common/spares.tcl``) places groups of 16 RVT cells after placement,
as the specification's section on spare cells describes. The figures below
are from run 21, ``make signoff`` from a clean checkout of b580a30, read by
the own spare and utilization checks from its final layouts. Run 21's final
DEFs are equal, byte for byte, to those of the trial builds that the flow
was developed on.

Count and share
---------------

=========== ============== ============== ==========================
master      partition      top            block (partition four
                                          times and the top)
=========== ============== ============== ==========================
SDFHx1      104            110            526
INVx2       104            110            526
NAND2x1     104            110            526
NOR2x1      104            110            526
AOI21x1     52             55             263
OAI21x1     52             55             263
AOI22x1     52             55             263
OAI22x1     52             55             263
XOR2x1      52             55             263
BUFx4       52             55             263
TIEHIx1     52             55             263
TIELOx1     52             55             263
groups      52             55             263
cells       832            880            4,208
=========== ============== ============== ==========================

================================== =================== ===================
figure                             partition           top
================================== =================== ===================
spare area                         108.4 um2           114.7 um2
standard-cell area, spares in      4,771.8 um2         5,598.2 um2
share (limit 1.5% to 3%)           2.27%               2.05%
farthest register from a group     9.6 um              22.4 um
(limit)                            (30 um)             (40 um)
registers measured                 6,229               6,155
================================== =================== ===================

The stage planned 45 groups in the partition and 52 at the top from the
area share. The grid of bins is refined until as many bins hold registers,
and the last refinement gave 52 and 55 such bins. No register was left out
of reach of those groups, so none got a group of its own. The share lies
above the planned 2% because the refinement overshoots.

Positions
---------

.. image:: spares_sort_partition.png
   :width: 640

.. image:: spares_voxel_sorter.png
   :width: 640

Spare cells are red, registers blue and macros grey, drawn by
``make spare-pictures`` (``flow/reports/spare_picture.py``) from run 21's
final layouts. In the partition the groups cover the logic in a regular
pattern. At the top they stand in the north strip by the register file and
the AHB slave, along both channels and by the scatter stages at the east
edge. Some top groups stand where few or no registers are: between the
SRAMs of the north strip, on the rows along the south edge and in the west
half of the horizontal channel. A group goes to the register centroid of its
bin, and where that centroid falls on a macro the stage moves the group to
the nearest free rows, which is the likely cause (the anchors are listed in
``reports/spares.rpt``). Such groups count in the share but serve little,
which is a weakness of placing by bin centroids at a level whose logic sits
in narrow channels.

Effect
------

========================================= ============ ============ ============
figure                                    release 1.1  release 1.2  change
                                          (run 20)     (run 21)
========================================= ============ ============ ============
partition cells, spares in                27,264       28,048       +784
partition cells, spares apart             27,264       27,216       -48
top cells, spares in                      38,465       39,970       +1,505
top cells, spares apart                   38,465       39,090       +625
block cells, spares apart                 147,521      147,954      +433
block cells, spares in                    147,521      152,162      +4,641
partition cell area (um2), spares in      4,656.8      4,771.8      +2.5%
top cell area (um2), spares in            5,435.6      5,598.2      +3.0%
partition die (um2)                       15,018.6     15,224.3     +1.4%
top die (um2)                             113,158.8    114,542.3    +1.2%
partition utilization                     52.0%        52.03%
========================================= ============ ============ ============

The partition core was sized again with the spares counted, so its
utilization stays at 52%. The top's cells outside the spares grew by 625,
most of them repair buffers of the new placement.

At the typical corner, with the timer's default activity
(``make spare-power``), the spare cells of a partition draw 0.129 mW and
those of the top 0.132 mW, almost all of it internal power of the spare
flops, whose clock pins switch with the tree. Their leakage is 98 nW in a
partition and 104 nW at the top, 0.21% and 0.12% of the standard cells'
leakage. Sign-off's power figure of the partition, from the testbench's
workload, is 22.05 mW in run 21 against 21.58 mW in run 20.
