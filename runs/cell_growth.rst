Cell growth in the release 1.0 layouts
======================================

The layouts of release 1.0 (run 18, a clean ``make signoff`` of commit
f928efc) hold far more standard cells than synthesis gave. Almost all of the
difference is buffers and inverters that the router's timing-driven global
placement inserts at the partition's and the top's placement stage. Hold
repair and the clock trees add much less. This record breaks the growth down
by stage, origin, unit and kind of net.

The tables are made by ``flow/common/cell_growth.py``, which reads a level's
synthesized netlist and stage DEFs and takes pin directions from the LEF
views::

    python3 flow/common/cell_growth.py build/sort_partition
    python3 flow/common/cell_growth.py build/voxel_sorter \
        --lef build/sort_partition/views/sort_partition.lef

Cells are counted without taps, fill and decaps, and without SRAMs and the
partition's instances at the top, so each count is lower than the synthesis
log's by the 4 SRAMs of the partition and the 12 macros of the top. A cell is
added when its name is not in the synthesized netlist, and its origin is read
from the prefix that the router gives its name. Each added buffer or inverter
is traced back through added buffers and inverters to the cell or port that
drives its tree. That driver's unit is the first part of its instance name.
Unnamed synthesized logic (``_NNNNN_``) takes the unit of the nearest named
cell, found over nets of up to 64 pins with scan and clock pins left out.

Stages
------

``sort_partition``, 26,345 standard cells after synthesis:

======== ====== ======== ========= ===== ========== ==== ===== ======
stage    cells  rebuffer load_slew hold  clock tree port tie   other
======== ====== ======== ========= ===== ========== ==== ===== ======
5_gpl    26,337        0         0     0          0    0     0      0
6_place  45,671   19,909       170     3          0    0    49      0
7_cts    47,592   20,511       150 1,125        291   11    49      0
8_grt    49,092   21,494       149 1,650        291   11    49      0
final    49,092   21,494       149 1,650        291   11    49      0
======== ====== ======== ========= ===== ========== ==== ===== ======

Of the partition's final 21,494 ``rebuffer`` cells, 12,948 are inverters and
8,546 buffers. ``INVx1`` (7,956 at placement) and ``BUFx2`` (3,644) are the
most common masters. Placement also takes out 805 synthesized cells, 797 of
them inverters.

``voxel_sorter``, 16,260 standard cells after synthesis:

======== ====== ======== ========= ===== ========== ==== ===== ======
stage    cells  rebuffer load_slew hold  clock tree port tie   other
======== ====== ======== ========= ===== ========== ==== ===== ======
5_gpl    16,252        0         0     0          0    0     0      0
6_place  37,933   19,256     2,060     0          0    0   188    302
7_cts    38,761   19,346     2,017   264        467   49   188    306
8_grt    39,612   19,510     2,043   927        467   49   188    304
10_eco   39,613   19,510     2,043   927        467   49   188    305
final    39,613   19,510     2,043   927        467   49   188    305
======== ====== ======== ========= ===== ========== ==== ===== ======

Every ``rebuffer`` cell of the top is a buffer. The top's ``other`` cells are
256 gates and inverters that setup repair rebuilt (``remap``) and 46 buffers
on long wires (``max_length``).

Partition by unit and net
-------------------------

Added buffers and inverters of the final partition, by the unit of the tree's
driver (units under 400 cells left out). Fanout counts the cells behind the
tree and length is the half perimeter of the driver and those cells.

================= ===== ======== ===== ========== ====== ==========
unit              trees rebuffer hold  clock tree fanout length um
                                                  median median
================= ===== ======== ===== ========== ====== ==========
u_parameter_table 2,802    3,926   156          0      4        3.3
ports               286    1,900 1,088        160      1       15.3
u_scale_translate 1,581    2,861    11          0      2        2.8
u_point_generator 1,293    2,697    43          0      2        2.8
g_bank            1,091    1,913    82         48      3       13.3
g_lane              748    1,426    26          0      4        2.9
top-level logic     332    1,332    15          0      5       17.3
u_egress_stage      681    1,275    41          0      3        3.1
u_ingress_switch    680    1,143    46          0      4        3.2
u_ray_unit          398      854    28          0      3        3.9
u_scatter_stage     471      815    28          0      4        6.6
u_quantizer         371      690    70          0      2        3.5
u_pixel_queue       181      390    16          0      3        2.8
================= ===== ======== ===== ========== ====== ==========

By the kind of net that the tree drives:

============ ===== ======== ===== ========== ====== ==========
net          trees rebuffer hold  clock tree fanout length um
                                             median median
============ ===== ======== ===== ========== ====== ==========
clock            6        0     0        291    102       98.8
scan enable      2    1,490    52          0  3,118      204.7
clock enable     3        1     0          0      1       20.8
port           513      924 1,038          0      1       13.7
broadcast      226    2,102     6          0     49       30.9
arithmetic   1,744    3,952     0          0      1        1.9
long wire      141      638    11          0      5       73.2
logic        8,382   12,387   543          0      4        3.7
============ ===== ======== ===== ========== ====== ==========

A net is a broadcast when 32 or more cells sit behind it, arithmetic when a
full adder, half adder, majority or XOR cell drives it, and a long wire when
its length is 60 um or more. Run 18's synthesis log reports no
large-fanout nets of its own, so the broadcast group is defined by fanout
alone. The largest single tree is the ``scan_enable`` port's (1,547 cells for
6,230 scan flops). The largest broadcasts are the configuration registers
``cfg_data_q`` and ``reset_q`` at the top of the partition (34 to 45
buffers each for 70 to 223 loads) and an unnamed net in
``u_parameter_table`` (45 buffers for 100 loads).

Most of the partition's ``rebuffer`` cells (12,387) sit on ordinary logic
nets of four loads within 4 um, and 3,952 more behind single-load adder
outputs. Neither is a wire that a 60 ps transition limit normally needs
buffered.

Top by unit and net
-------------------

==================== ===== ======== ========= ===== ====== ===========
unit                 trees rebuffer load_slew hold  fanout length um
                                                    median median
==================== ===== ======== ========= ===== ====== ===========
u_copy_unit            684    3,844       647    10      2        61.5
u_register_file      2,710    3,213        13   285      2         2.4
ports                  105    1,210       333    45      1        14.5
u_interval_read_port   591    1,296        99    74      2        46.6
u_channel0 to 3      2,192    3,517       396   204      2 7.8 to 18.0
u_scatter0 to 3      2,220    3,557       134   157      4  3.1 to 3.5
u_reset_synchronizer   346      882       195   100      1       217.1
u_prefix_unit          382      566        36    13      3         4.4
==================== ===== ======== ========= ===== ====== ===========

============ ===== ======== ========= ===== ========== ====== ==========
net          trees rebuffer load_slew hold  clock tree fanout length um
                                                       median median
============ ===== ======== ========= ===== ========== ====== ==========
clock           24        0         0     0        467     24       28.8
scan enable      2    1,065       286     9          0  3,142      413.4
clock enable    97       89         9     0          0      1       11.1
port           437    1,095        77   126          0      2       14.0
broadcast      137    1,177        48    22          0     37       33.6
arithmetic      84      134         4     0          0      1        2.3
prefix unit    327      457        32    13          0      3        4.9
long wire    1,806    7,773     1,465   200          0      1      201.8
logic        7,170    7,720       122   557          0      2        2.9
============ ===== ======== ========= ===== ========== ====== ==========

At the top, two fifths of the added cells drive long point-to-point wires
between the partitions, SRAMs and the interface units (median 202 um, one
load), where a 60 ps limit does call for repeaters. The other large group is short
logic nets, 3,213 of them in ``u_register_file`` at a median of 2.4 um.

Where each group is inserted
----------------------------

Timing-driven global placement inserts the ``rebuffer`` cells. It runs its
own repair after its first timing iteration, and that repair sets the size
of the growth at both levels::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 1325.366 um^2 (+30.63%)
    [INFO GPL-1013] Total timing-driven delta area: 1389.36 (+32.11%)
    [INFO GPL-9047] The area went into buffers and sizes for the clock and for
      limits of slew, load and fanout, which later steps then add less of.

At the top the same line reads ``+56.38%``. The later steps of placement
change little. At the partition, design repair after placement inserts 214
buffers (the ``load_slew`` cells), and setup repair removes 1,934 buffers and
inserts 1,561. At the top, design repair inserts 2,109 buffers for 909 slew
violations, and setup repair removes 2,343 and inserts 711.

The clock tree stage adds the clock buffers (291 in the partition, 467 at the
top) and most of the hold buffers, and its setup repair names its buffers
``rebuffer`` too::

    [INFO CTS-0018]     Created 291 clock buffers.
    [INFO RSZ-0059] Removed 1175 buffers.
    [INFO RSZ-0040] Inserted 1662 buffers.
    [INFO RSZ-0032] Inserted 1114 hold buffers.

Repair after global routing inserts the remaining 525 hold buffers of the
partition and 663 of the top. Of the partition's 1,650 hold buffers, 1,038
sit on input port nets.

Partition placement step by step
--------------------------------

To separate the steps, the partition's placement stage was re-run from run
18's ``5_gpl`` database in a scratch folder with the stage's own script split
at each step, on two threads. Timing is at SS with placement parasitics, and
violations are pins over the limits of transition, capacitance or fanout.
The re-run ends on run 18's count and slack exactly.

=============================== ====== =========== ========== ==============
after                           cells  worst slack  violating  violating nets
                                       (ps)         pins
=============================== ====== =========== ========== ==============
global placement (``5_gpl``)    26,337     -25,844     46,304          5,468
timing-driven global placement  45,778       +26.6        439
design repair                   46,041        -9.7          4
setup repair                    45,671       +45.5          0
=============================== ====== =========== ========== ==============

Before the timing-driven placement the worst slack is a single net's doing.
The ``scan_enable`` port drives 6,230 scan-enable pins unbuffered, at a
transition of 48 ns, and the worst endpoints are those pins::

    u_point_generator.point_ray[27]$_DFF_P_/SE (SDFHx2_ASAP7_75t_R) -5298.74 20545.01 -25843.75 (VIOLATED)

Only 2,047 of 27,734 nets had negative slack at their driver. Each tree of
the 20,129 buffers and inverters that the timing-driven placement inserted
was traced to its net in ``5_gpl`` and that net's state before the step:

====================================== ========== =======
net before timing-driven placement     cells      share
====================================== ========== =======
no violation, slack 0 or more           9,063      45.0%
no violation, negative slack              353       1.8%
violation, slack 0 or more              9,620      47.8%
violation and negative slack            1,093       5.4%
====================================== ========== =======

Of the 9,620 cells on violating nets with positive slack, 1,673 are the
``scan_enable`` tree and 5,978 sit on nets whose worst transition was 60 to
120 ps.

A second re-run repaired the design limits on ``5_gpl`` before the
timing-driven placement. Design repair alone met every limit with 7,798
buffers and 49 tie cells (34,184 cells, worst slack -343 ps). The
timing-driven placement that followed still spent the same share of area
(``+29.97%``) and ended at 45,237 cells with +36.1 ps. The growth therefore
does not follow from the limits, nor from the missed clock that the scan
enable causes before the first timing iteration.

What was not established
------------------------

The state of each net before the timing-driven placement is taken from the
finished ``5_gpl`` placement, while the placement's own repair runs on the
spread of its first timing iteration, so the shares above are close but not
exact. Whether the partition's ``rebuffer`` cells on non-violating nets buy
setup slack that sign-off needs was not measured. The same split was not run
at the top, so the top's long-wire repeaters were not checked against the
limits they serve. The script was seen to stop with exit status 1 on a DEF
cut off at line 180,000 ("file ends inside a section") and on one with a
garbled net line ("unparsed net").

The growth that matters is the timing-driven placement's repair. In the
partition it is about 9,000 buffers and inverters on short logic and adder
nets that met every limit and had slack. At the top the likely counterpart
is the 7,720 ``rebuffer`` cells on short logic nets, 3,213 of them in
``u_register_file``, which this record did not check. The scan-enable trees,
the long wires at the top, the clock trees and the hold buffers are needed
by limits or by the clock and are a small share. The record
"Partition, first placement" puts the partition's buffers behind full-adder
carry outputs. The breakdown above finds fewer than 4,000 of them there.

Release 1.1
-----------

Release 1.1 changed the synthesis and the placement and repair steps
(``runs/area_recovery.rst``). The same script on the layouts of run 20, the
``make signoff`` from a clean checkout of commit 50ab4a8, gives:

``sort_partition``, 20,729 standard cells after synthesis:

======== ====== ======== ========= ===== ========== ==== ===== ======
stage    cells  rebuffer load_slew hold  clock tree port tie   other
======== ====== ======== ========= ===== ========== ==== ===== ======
5_gpl    20,721        0         0     0          0    0     0      0
6_place  23,804        0     3,032     2          0    0    49      0
7_cts    26,187        0     3,137 1,785        293  202    49      0
8_grt    27,264        0     3,362 2,637        293  202    49      0
final    27,264        0     3,362 2,637        293  202    49      0
======== ====== ======== ========= ===== ========== ==== ===== ======

Of the 2,637 hold cells, 2,613 are the delay cells ``HB1xp67`` to
``HB4xp67``. Routing adds no cell.

``voxel_sorter``, 14,255 standard cells after synthesis:

======== ====== ======== ========= ===== ========== ==== ===== ======
stage    cells  rebuffer load_slew hold  clock tree port tie   other
======== ====== ======== ========= ===== ========== ==== ===== ======
5_gpl    14,247        0         0     0          0    0     0      0
6_place  35,340   18,908     1,848     0          0    0   204    269
7_cts    36,233   18,907     1,854   480        437   23   204    243
8_grt    37,797   19,037     1,885 1,770        437   23   204    356
10_eco   38,465   19,037     1,885 2,424        437   23   204    370
final    38,465   19,037     1,885 2,424        437   23   204    370
======== ====== ======== ========= ===== ========== ==== ===== ======

The top's routed ECO stage adds 654 hold buffers after its slew rounds, and
14 repeaters on the tree during them. The top still keeps the
timing-driven placement's repairs, so its ``rebuffer`` cells remain the
largest group. With each partition counted four times the block holds
147,521 standard cells, against 235,981 in release 1.0.
