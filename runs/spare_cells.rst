Spare cells
===========

Both levels carry groups of 16 RVT spare cells in their base layers, so
that a later change of the logic can be made in metal. The spare stage
(``flow/common/spares.tcl``) places them after placement, as the
specification's section on spare cells describes. Release 1.2 added them,
and release 1.3 used seven of them for its change in metal.

Release 1.4
-----------

In release 1.4 the groups follow the register density. Release 1.2's stage
put a group at the register centroid of each bin of a grid, and it took its
registers from the timer, which counts the SRAMs and the partitions as
registers too. Their centres lie on macros, so those groups were moved to
the free rows beside them, where there may be no flop: on release 1.3's top
placement, 8 groups had 0 to 3 registers within 10 um. The stage now leaves
the macros out, splits the flops into one cluster for each planned group by
k-means, and puts each group at the flop nearest its cluster's centroid. A
cluster of fewer than 20 flops gives its group to the largest cluster, and a
register still out of reach gets a group of its own at the flop near it that
has the most flops within 10 um. Each group takes the spot within 3 um of its
anchor that covers the fewest placed cells. On the trial placements that
the stage was developed on, the legalizer then moved about half as many
cells as with release 1.2's stage (750 instead of 1,473 in the partition,
669 instead of 1,044 at the top). The own spare check
counts the registers within 10 um of every group and fails below 10, and
``make test-own-checks`` shows it failing on a layout with one group moved
onto empty rows above an SRAM.

The figures are from run 29, ``make signoff`` from a clean checkout of
fca837d, read by the own spare check from its final layouts:

================================== =================== ===================
figure                             partition           top
================================== =================== ===================
groups                             45                  54
cells                              720                 864
spare area                         93.8 um2            112.6 um2
standard-cell area, spares in      4,704.9 um2         5,397.9 um2
share (limit 1.5% to 3%)           1.99%               2.09%
farthest register from a group     15.6 um             30.2 um
(limit)                            (30 um)             (40 um)
fewest registers within 10 um of   56                  46
a group (least allowed 10)
registers measured                 6,229               6,155
================================== =================== ===================

The block holds 4 x 720 + 864 = 3,744 spare cells, against 4,208 in
releases 1.2 and 1.3. The share now matches the planned 2%, where the grid's
refinement overshot it, and the registers stand farther from the nearest
group, within the reach limits.

.. image:: spares_sort_partition.png
   :width: 640

.. image:: spares_voxel_sorter.png
   :width: 640

Spare cells are red, registers blue and macros grey, drawn by
``make spare-pictures`` (``flow/reports/spare_picture.py``) from run 29's
final layouts. At the top every group stands among registers: in the north
strip by the register file and the AHB slave, along both channels and by the
scatter stages at the east edge. No group stands between the SRAMs or along
the south edge.

At the typical corner, with the timer's default activity and the clock at
937.5 ps (``make spare-power``, on run 29's layouts), the spare cells of a
partition draw 0.119 mW and those of the top 0.134 mW, almost all of it
internal power of the spare flops, whose clock pins switch with the tree.
Their leakage is 85 nW in a partition and 102 nW at the top, 0.16% and
0.11% of the standard cells' leakage.

Release 1.2
-----------

The figures below are from run 21, ``make signoff`` from a clean checkout
of b580a30, read by the own spare and utilization checks from its final
layouts. Run 21's final DEFs are equal, byte for byte, to those of the
trial builds that the flow was developed on.

Count and share
~~~~~~~~~~~~~~~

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
~~~~~~~~~

The pictures of run 21's final layouts were replaced by run 29's. In the
partition the groups cover the logic in a regular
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
~~~~~~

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
