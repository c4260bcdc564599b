Voxel sorter specification
==========================

The voxel sorter orders the frustum points of up to six cameras by the
bird's-eye-view cell that each point falls in. A frame is sorted in two
passes over the same points. Pass 1 counts the points of every cell in
histogram banks. A prefix sum turns the counts into start offsets. Pass 2
generates the same points again and writes each point's index to its sorted
position in the NPU's shared SRAM over four scatter channels. The end offsets
of all cells are then copied into the interval table, which the pooling engine
reads while the next frame is sorted.

The block runs at 1.0667 GHz (937.5 ps, one-eighth of an 8533 MT/s memory
pin rate) on ASAP7 at the SS corner (0.63 V, 100 C), from release 1.4; a
layout closed there also serves the 1.0 GHz part of release 1.3. It is one
top level, ``voxel_sorter``, holding four copies of one hardened partition,
``sort_partition``, named ``u_partition0`` to ``u_partition3``. Ports and
registers are listed in the interface description (*Voxel sorter interface*).

Frame sequence
--------------

A frame starts when ``frame_start`` is high in a cycle in which ``frame_busy``
is low. The frame controller then steps through these phases.

======== =========================================================== ==========================
phase    operation                                                   cycles (six cameras)
======== =========================================================== ==========================
load     the staging parameters are broadcast to all partitions       101 words, about 110
pass 1   points are generated, quantized and counted                 about 59,600 at 3.4 per cycle
prefix   bank words are read in cell order and counts replaced by     4,096 plus latency
         start offsets
pass 2   points are generated again, and each point's index is       about 59,600
         scattered to its position
copy     waits until the previous table is released, then copies      1,034 after the release
         end offsets into the interval table and clears the banks
done     waits until every scatter path is empty, then pulses         at most 9 after the copy
         ``frame_done``                                               ends
======== =========================================================== ==========================

``frame_busy`` is high from the assertion of ``rst_n`` until the clear that
follows reset has finished, and from an accepted ``frame_start`` through the
``frame_done`` pulse. ``frame_busy`` is low in the cycle after the
``frame_done`` pulse, and a ``frame_start`` in that cycle is accepted. A
``frame_start`` while ``frame_busy`` is high is ignored, and each such cycle
outside the core's reset increments the IGNORED_STARTS register (see
Resets). ``frame_parity`` toggles at every accepted ``frame_start``, so the
NPU can place alternate frames in alternate halves of its output area.

The interval table belongs to the pooling engine from ``frame_done`` until
it pulses ``frame_release``. The copy of the next frame waits for that
release. After reset the table counts as released.

Numbering and formats
---------------------

=================== ==================================================================
quantity            definition
=================== ==================================================================
camera k            0 to CAMERA_COUNT - 1, CAMERA_COUNT is 1 to 6
pixel (v, u)        row v 0 to 15, column u 0 to 43
depth bin d         0 to 47
point index p       ((k x 16 + v) x 44 + u) x 48 + d, 18 bits, at most 202,751
cell index c        cy x 128 + cx, for cx 0 to 127 and cy 0 to 95, 14 bits
bank word w         c / 3, field c mod 3, 4,096 words of three 18-bit fields
owning partition    w mod 4 (bits 1:0 of w)
bank in partition   (w / 4) mod 4 (bits 3:2 of w)
row in bank         w / 16 (bits 11:4 of w), 0 to 255
interval word a     c / 6 = w / 2, entry c mod 6, 2,048 words of six 18-bit end offsets
interval SRAM       a mod 8, row a / 8
=================== ==================================================================

A bank word holds field 0 (cell 3w) in bits 17:0, field 1 in bits 35:18 and
field 2 in bits 53:36 of its SRAM word. Bits 63:54 are written as zero. An
interval word holds entry e in bits 18e+17 to 18e. Counts, start offsets and
end offsets fit 18 bits, because a frame has at most 202,752 points.

All parameters are two's complement unless marked unsigned.

=============== ============ ======================= ===================================
value           width        unit                    notes
=============== ============ ======================= ===================================
m(i,j)          16, signed   2^-14                   camera matrix, row i, column j
t(i)            24, signed   2^-8 m                  camera translation, i = x, y, z
depth(d)        16, unsigned 2^-8 m                  depth table, 48 entries
ray(i)          24, signed   2^-14                   per pixel
ego(i)          24, signed   2^-8 m                  per point
X_MIN, Y_MIN    24, signed   2^-8 m                  lower grid bounds
Z_MIN, Z_MAX    24, signed   2^-8 m                  height bounds
CELL_SHIFT      4, unsigned  cell edge 2^CELL_SHIFT  0 to 15
                             in units of 2^-8 m
=============== ============ ======================= ===================================

Per pixel the ray unit forms, for i = x, y, z::

    ray(i) = m(i,0) * u + m(i,1) * v + m(i,2)

The sum is exact in 24 bits, because the magnitude is below 2^15 x 59.

Per point the scale-and-translate pipeline forms::

    product(i) = depth(d) * ray(i)                  (exact, 41 bits signed)
    scaled(i)  = product(i) >>> 14                  (arithmetic shift, rounds toward minus infinity)
    ego(i)     = saturate24(scaled(i) + t(i))       (25-bit sum clamped to -2^23 .. 2^23 - 1)

The quantizer forms::

    cx = (ego(x) - X_MIN) >>> CELL_SHIFT            (25-bit difference)
    cy = (ego(y) - Y_MIN) >>> CELL_SHIFT

A point is kept when 0 <= cx <= 127, 0 <= cy <= 95 and
Z_MIN <= ego(z) < Z_MAX. Every other point is dropped in both passes, so no
point wraps into a legal cell. A dropped point still counts as a processed
point for throughput. The bounds are half-open, so a point exactly on
X_MIN + 128 x 2^CELL_SHIFT, on Y_MIN + 96 x 2^CELL_SHIFT or on Z_MAX is
dropped. The division by three is done as ``w = (c * 21846) >> 16``, which is
exact for every c below 12,288.

Partition
---------

Each partition holds these units, in the order in which a point passes them.

=================== ==========================================================================
unit                function
=================== ==========================================================================
parameter table     active copy of the matrices, translations, depth table, bounds and phase,
                    written over the ``cfg_`` bus
pixel queue         four entries of pixel work, with a credit returned for each entry that leaves
ray unit            forms the three ray components of one pixel, once per pixel
point generator     steps the depth bin through 48 values from the pixel's start bin
scale-and-translate depth x ray + translation, three 16 x 24 products, one point per cycle
quantizer           bounds check, cell x and y, bank word, field, destination partition and bank
egress stage        a skid queue, then one registered lane to each destination partition,
                    sent only with a credit for that lane
ingress             four lanes in, each into a four-entry lane buffer with a credit returned
                    when an entry leaves, then a local switch into the bank queues
bank queue (four)   QUEUE_DEPTH entries each (4 in this design, see Sizes)
histogram bank      ``histogram_ram`` around one ``fakeram_256x64``; read-modify-write with
(four)              same-cell forwarding from the held word
scatter stage       a two-entry record queue per bank, round-robin onto the partition's
                    scatter output, sent only with a credit
table port          prefix and copy access to any bank word from the top
=================== ==========================================================================

Point generation
~~~~~~~~~~~~~~~~

A pixel work item carries the camera, row, column, start bin and the point
index of its depth bin 0. The partition generates 48 points for each item,
with depth bins start, start + 1 and so on, wrapping from 47 to 0. The point
index is the item's base index plus the depth bin. The generator issues a
point only when the egress skid queue has room for it and for every point
still in the pipeline, so the pipeline itself never stalls.

Histogram bank
~~~~~~~~~~~~~~

Each bank keeps one held word: a valid bit, its row and its 54 data bits.
Every cycle the bank takes at most one increment from its queue.

* When the increment's row equals the held row and the held word is valid,
  the bank adds one to the field in the held word and writes the result to
  the SRAM and to the held word in the same cycle.
* Otherwise the bank reads the row in this cycle. In the next cycle it takes
  the SRAM output, adds one to the field, merges the field into the word,
  writes the word back and loads it as the held word. This compare, 18-bit
  increment and merge complete in one cycle.

So a bank retires one increment a cycle to the held word, and one new word
every two cycles. In pass 2 the value of the field before the increment is
the point's position, and the bank writes the record (position, point index)
into its record queue. A bank stalls while its record queue has no room.

The held word is invalidated by every table-port write, by every write of
the phase word and while reset is asserted.

Table port
~~~~~~~~~~

The table port takes at most one operation per cycle: a read, a write, or a
read with clear. A read returns the word on ``table_read_data`` with
``table_read_valid`` exactly three cycles after the operation is on the
partition's pins. A read with clear also writes zero to the same word in the
next cycle. The top issues table operations only in the prefix and copy
phases, when no increment is in the banks, and never two operations to one
bank in consecutive cycles.

Top
---

=================== ==========================================================================
unit                function
=================== ==========================================================================
AHB slave           32-bit AHB-Lite on ``hclk``; local registers answer at once, register
                    file accesses wait for the handshake, and writes need a privileged
                    access
register file       ``clk`` domain; staging parameters, camera count, status and counters,
                    reached from the AHB side by a request and acknowledge handshake
frame controller    sequences the phases and drives ``frame_busy``, ``frame_done`` and
                    ``frame_parity``
dispatcher          partition j takes columns 11j to 11j + 10 of every row of every camera,
                    in camera, row, column order, with start bin 12j
crossbar            16 lanes, each a direct connection from a source partition's egress pin
                    register to a destination partition's ingress pin register, with its
                    credit line back
prefix unit         reads bank words in cell order, one per cycle, and writes start offsets back
copy unit           reads the four bank words 4i to 4i + 3 in one cycle (one from each
                    partition) with clear, and writes interval words 2i and 2i + 1
interval table      eight ``interval_ram`` around ``fakeram_256x128``, or in the derivative
                    four ``interval_ram_wide`` around ``fakeram7_256x256``
interval read port  accepts a read while ``interval_ready`` is high and returns it exactly
                    three cycles later
scatter pipeline    for each partition, a credited hop into an eight-entry buffer, then a
                    two-entry output stage (output and skid registers) at the east edge,
                    whose buffer pop depends on registered state alone
=================== ==========================================================================

Parameters written over AHB go to the staging registers and take effect at
the next ``frame_start``. Register file accesses that arrive in the load
phase are held with wait states until the broadcast ends.

Only privileged software can change the configuration. A write whose
address phase has ``ahb_hprot[1]`` low (a user write) is illegal at every
offset, as are an access of another size than a word, an offset outside the
register map and a write to a read-only register. The slave decides this in
the address phase, so an illegal access ends with the two-cycle ERROR
response at once, starts no handshake and changes nothing, in every frame
phase and whether or not the core is in reset. Reads are served at either
privilege. The other ``ahb_hprot`` bits and ``ahb_hburst`` are not used. The
ID register gives the block version, with the major number in bits 31:16 and
the minor number in bits 15:0. The major number changes when software that
ran on the previous version can see a different result.

Block versions
~~~~~~~~~~~~~~

======= ============= ====================================================
version ID            change
======= ============= ====================================================
1.0     0x0001_0000   the block of releases 1.0, 1.1 and 1.2
2.0     0x0002_0000   configuration writes only from privileged software,
                      so a user write that used to succeed ends with ERROR
                      (release 1.3, made in metal on release 1.2)
======= ============= ====================================================

Prefix sum
~~~~~~~~~~

For word w with counts f0, f1 and f2 and running sum s (zero at word 0), the
prefix unit writes back s, s + f0 and s + f0 + f1, and carries
s + f0 + f1 + f2 to word w + 1. Reads go to partition w mod 4 in cycle w of
the phase, and each write is sent to its partition in a cycle in which that
partition has no read. The start offset of cell c is the number of kept
points in all cells below c, and its end offset is the start offset of cell
c + 1 (the total of kept points for the last cell).

Copy and interval reads
~~~~~~~~~~~~~~~~~~~~~~~

``interval_ready`` is low while the copy writes the table and during the
clear after reset, and high otherwise, also while the copy phase waits for
``frame_release``. The copy therefore never stalls and no read sees two
frames. ``interval_valid`` and ``interval_address`` need not be held. A read
is taken only at an edge at which ``interval_valid`` and ``interval_ready``
are both high. A read accepted in cycle n returns with
``interval_data_valid`` high and the word on ``interval_data`` in cycle
n + 3. Reads may be accepted in every cycle. The order of point
indices within one cell's interval is free, and the set is exact.

Credits
-------

Every valid/ready hop that crosses a partition's edge has registers at both
pins, so the ready loop is four cycles long. These hops run on credits
instead. The sender holds one credit for each entry of the receiver's buffer,
spends one for each transfer and gets one back for each pulse on the
registered credit line, which the receiver raises for one cycle when an
entry leaves its buffer.

============= ======================= ============================ =========
hop           sender                  receiver buffer              credits
============= ======================= ============================ =========
pixel work    dispatcher              pixel queue                  4
crossbar lane egress stage            lane buffer                  4
scatter       partition scatter stage top scatter buffer           8
============= ======================= ============================ =========

A sender's credit count returns to its reset value only after a reset of
both ends.

Resets
------

``rst_n`` is the core reset, asynchronous and active low. It enters a
``reset_synchronizer``, whose first two flops assert asynchronously and
release after two ``clk`` edges, followed by one more ``clk`` register. The
core logic and the port gates both use that registered reset, so every port
output changes only after a ``clk`` edge.

* A transfer at the first ``clk`` edge after ``rst_n`` falls completes as
  usual. From then on ``scatterN_valid``, ``interval_ready``,
  ``interval_data_valid`` and ``frame_done`` are low and ``frame_busy`` is high.
* The core logic resets synchronously from the next edge. A read accepted
  before that is not returned, and a frame in progress is abandoned.
* After ``rst_n`` rises, ``clk`` edges are counted from the first one at
  which the synchronizer samples ``rst_n`` high, which is edge 1. The top's
  logic leaves reset after edge 3. The partitions' logic leaves reset after
  edge 6, because the reset takes two stages to each partition and a register
  at its pin. The histogram banks clear their 256 rows at edges 7 to 262,
  and the interval SRAMs theirs at edges 5 to 260. The partitions' idle
  status returns through three registers and the frame controller waits for
  eight quiet cycles in a row, so ``frame_busy`` falls and ``interval_ready``
  rises at edge 273. A ``frame_start`` sampled at edge 274 is the first that
  is accepted. One sampled at edges 4 to 273 is ignored and counted in
  IGNORED_STARTS, and one sampled earlier is ignored.
* ``rst_n`` must stay low for at least 16 ns, four ``hclk`` cycles and eight
  ``clk`` cycles, with ``clk`` running. The ``clk`` cycles cover the
  synchronizer, the two reset stages to each partition and the clock gates'
  latches, and the ``hclk`` cycles the AHB side's notice of the reset. A
  shorter pulse can let a register access cut by the reset land after it, or
  let the partitions hand the top records and credits during the clear.

``hresetn`` is the AHB reset, active low, asserted and released in step with
``hclk``, and used directly as the AHB domain's synchronous reset. An access
in the first cycle after its release is served. It must stay low for at
least four ``hclk`` cycles and four ``clk`` cycles, so that the core drops
the acknowledge of a cut access before the first access after the release.
The AHB side's copy of the core's reset state is not cleared by
``hresetn``, so that access sees the core as it is.

* A reset of one domain alone leaves the other running. Each domain's reset
  state reaches the other through a ``bit_synchronizer``.
* While the core is in reset, every register file access ends with an ERROR
  response. AHB local registers still answer.
* The handshake's address, write data and read data are held in capture
  registers that no reset clears. A register write in flight when
  ``hresetn`` asserts is either done in full with the captured address and
  data, or not done at all. A register access in flight when ``rst_n``
  asserts ends with ERROR unless its acknowledge had already been raised
  before the core reset, in which case it ends with OKAY and the data
  captured before the reset.
* Every ``clock_gate`` is held open while its domain's reset is asserted,
  so a synchronous reset reaches the flops behind it.

Clocks and test
---------------

``clk`` runs at up to 1.0667 GHz (937.5 ps) and ``hclk`` at up to 400 MHz,
asynchronous to each other and with no phase or frequency relation. Each
reset's minimum length is therefore given in cycles of both clocks (see
Resets).
Logic uses reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. The modes are ``func`` and ``shift``. In ``shift`` both
clock ports run at 100 MHz and ``scan_enable`` and ``test_mode`` are held
high. Every flop but those of the reset synchronizers and the unused spare
flops (see Spare cells) is on a scan chain of one clock domain. Chains hold at most 1,000 flops. A partition has eight
chains, which come out to their own top ports (``scan_in`` bits 8j to
8j + 7 for ``u_partitionj``), and the top has eight of its own (bits 32 to
39, of which bit 39 is the ``hclk`` chain). Scan flops are swapped in after
the floorplan and stitched by location after a first global placement. In
``test_mode`` the reset synchronizers are bypassed, so ``rst_n`` reaches the
logic directly.

Clock gates (``clock_gate``, an ICG cell with its test enable driven by
``test_mode`` or ``scan_enable``) cover the point generator, each bank
pipeline and the register file's write groups. Synthesis also turns every
register enable shared by eight bits or more into an ICG cell, such as those
of the parameter table's words and the FIFO entries, and the scan stage
drives the test enable of each such gate from ``scan_enable``. In functional
mode these gates open exactly where the RTL's enable is true, so the design's
behavior at its ports is unchanged. Synchronizers stand behind
``bit_synchronizer``.

Throughput
----------

A two-camera frame has 67,584 points, or 16,896 cycles per pass at the peak
of four points per cycle. The required average of 3.4 points per cycle over
both passes allows 39,755 cycles for both passes together, so stalls may cost
at most 15%. PASS1_CYCLES and PASS2_CYCLES count each pass from the first
pixel dispatched to the cycle in which the pass is seen to be empty, pass 2
including the drain of the scatter paths. The testbench's workload run reads
them and prints ``FIGURE points_per_cycle``.

The 3.4 points per cycle are measured on the testbench's case ``workload``,
a road scene seen by two cameras, on which 49,729 of the 67,584 points are
kept. Both cameras are pinholes of 44 by 16 pixels with a focal length of 32
pixels, which gives a field of view of about 69 by 28 degrees. Both stand
1.5 m above the road and are pitched 2 degrees down, and ego height 0 is at
the cameras. The front camera stands 1.8 m ahead of the ego origin at a
heading of 0 degrees, and the front-left one 1.5 m ahead and 0.9 m to the
left at 55 degrees. The depth table steps geometrically from 1 m at bin 0 to
60 m at bin 47. The grid has 0.5 m cells (CELL_SHIFT 7) from X_MIN = -8 m
and Y_MIN = -24 m, so it covers x from -8 m to 56 m and y from -24 m to
24 m, and the height window runs from Z_MIN = -2 m to Z_MAX = 4 m.

Pass 1 runs near the peak because four increments a cycle over 16 banks
load each bank to 0.25 of a cycle, against a capacity of 0.5 new words and
1.0 increments to the held word. Pass 2 is bounded by the scatter channels,
each of which takes one record a cycle. Consecutive bank words go to
different partitions, so any local cluster of points is shared by all four
channels.

Sizes
-----

``QUEUE_DEPTH`` is the depth nearest the planned size of 24,000 cells per
partition among the depths at which the workload holds 3.4 points per cycle.
The synthesized partition, with every register kept in its written polarity,
holds more cells than planned at every depth, so the smallest accepted depth
is nearest.

============= ========================= ============================
depth         partition cells (synth)   workload points per cycle
============= ========================= ============================
4             26,349                    3.77
8             28,519                    3.81
16            not synthesized           3.83
============= ========================= ============================

The top holds about 15,400 cells after synthesis, against the plan's 14,000.
About 6,000 cells at each level are inverters behind the flops, because
every ASAP7 flop with a scan twin has only an inverted output.

Floorplan
---------

The top is a 1.5:1 rectangle. The four partitions sit in a 2x2 array with
12 um channels: ``u_partition0`` southwest, ``u_partition1`` southeast,
``u_partition2`` northwest and ``u_partition3`` northeast, in orientations N,
FN, FS and S, so every partition's crossbar, table and clock pins face the
crossing of the channels. A north strip above the array holds the eight
interval SRAMs in mirrored pairs, the interval read logic, the prefix and
copy units and, at its west end, the register file and the AHB slave. The
interval port is on the north edge, AHB and frame control on the west edge,
the scatter channels on the east edge and ``clk`` at the southwest corner.

A partition is sized for 52% utilization, counting standard cells, taps and
macros over the core area. Its four SRAMs stand unrotated along the outer
long edge in two mirrored pairs, pins on M4 facing the bank logic.
Partitions route on M1 to M6 and the top on M1 to M7. Top signals cross a
partition only on M7. The partition's grid is M1 and M2 rails with M5 and M6
straps, and the top adds M7 straps and an M8 and M9 mesh fed from bump
sites. The static drop limit of 3% is shared as 1% in the partition and 2%
at the top.

Clock tree and budgets
----------------------

The top trunk runs on M6 and M7 from the southwest corner to the channel
crossing and splits to the four partition clock pins, with branches to the
north strip and the east scatter stages. Inside a partition the trunk runs
on M5 and M6 from the corner pin to the cluster buffers. The planned
insertion delay is 170 ps to a partition's clock pin and 230 ps inside it,
400 ps in all, against a limit of 595 ps, with skew of at most 100 ps over
the registers of all levels.

Port budgets count from the mean clock arrival. The derate on the clock path
that a port register does not share with the mean reference costs about 16%
of that unshared latency, so port registers sit on short branches within
50 ps of the mean arrival.

A partition's ports are registered at their pins, and three fifths of the
period lie outside them (562.5 ps), so that each side of a hop between
partitions keeps 345 ps after uncertainty and the top keeps 217.5 ps for the
channel wire and the skew between partition clock pins. The scan ports meet
the top's ports instead, and 630 ps lie outside them: the top's port budget
of 500 ps, about 80 ps of channel wire and buffers, and the 50 ps by which
the top's registers are clocked after the partition's.

SLVT cells are at most 25% of the cells. A crossbar lane crosses the channel
crossing in one cycle, from a register at the source partition's pin to one
at the destination partition's pin. The table, configuration and pixel
buses take two registered stages through the vertical channel to the north
strip.

Grade
-----

The grade is applied by ``constraints/grade.tcl``, which the constraints of
every mode at both levels read after their clocks. It sets derates,
transition limits and clock uncertainty over the installed kit, and each of
them can only tighten what the kit's views give. Its numbers are in ps, the
time unit of the kit's libraries, which are read before the SRAM views in ns.

Sign-off requires 5% OCV, early and late, on cell and net delays. The grade
adds a late derate of 1.06 for setup at SS and an early derate of 0.96 for
hold at FF, each multiplied onto the OCV, so setup at SS is timed with late
delays of 1.05 x 1.06 = 1.113 and hold at FF with early delays of
0.95 x 0.96 = 0.912. Sign-off times one corner at a time and names its role
in ``SIGNOFF_ROLE``, and the script then puts the grade only on the side that
the corner checks. The flow's sessions name no role and load one or both
corners, so they take both graded derates, which is never looser than
sign-off.

================================ ======= ======= ========== ==========
session                          late    early   SRAM late  SRAM early
================================ ======= ======= ========== ==========
sign-off, slow corner            1.113   0.95    1.166      0.90
sign-off, fast corner            1.05    0.912   1.10       0.864
sign-off, typical corner         1.05    0.95    1.10       0.90
flow, no role                    1.113   0.912   1.166      0.864
================================ ======= ======= ========== ==========

The SRAM views exist only at the typical corner (0.7 V, 25 C) and do not
change with the corner, so sign-off requires 10% instead of 5% on instances
that have only a typical view. The script takes those cells from the
Liberty files that state the kit's typical conditions (0.7 V, 25 C) and
whose first cell no other Liberty file in their folder holds, never by name,
and sets the derate on them with the same grade on top. It stops when an
SRAM of the design has only a typical view and no such derate. The interval
SRAMs of both products, ``fakeram_256x128`` and ``fakeram7_256x256``, and
the partition's ``fakeram_256x64`` are found that way. A ``fakeram_256x64`` read of
218 ps in its view is therefore timed at 254 ps for setup at SS and at 188 ps
for hold at FF. The derates act on delays and not on the libraries' setup and
hold checks, so the SRAM's 50 ps setup and hold stay as its view gives them.
Figures of SRAM paths are estimates.

On a path whose launch and capture clocks share their whole tree, the late
derate leaves (937.5 ps - 30 ps - setup time) / 1.113 for the data path's
underated delay, about 788 ps behind a ``DFFHQNx1`` with its 30 ps setup time
at SS. Clock latency that the two ends do not share costs 1.113 - 0.95, or
16% of its length, for setup at SS (the port budgets above), and
1.05 - 0.912, or 14%, for hold at FF.

The maximum transition is 60 ps on every net (``set_max_transition`` on the
design) and 40 ps on clock paths (``-clock_path`` on every clock), at every
corner, of which SS binds. The kit's Liberty limits are 320 ps on the
standard cells' pins and a default of 227 ps in the SRAM views. The timer
holds each pin to the smaller of its Liberty limit and the constraints'
limit, so the script can tighten a Liberty limit but never loosen it. In a
three-cell session a design limit of 1,000 ps left the Liberty's 320 ps in
force. With the grade's own settings the same session held the clock tree's
pins to the design's 60 ps and not to the clock-path limit, so the own clock
tree check measures the slew at every pin of the clock tree against 40 ps,
in each mode at the slow, typical and fast corners, which are the corners
that sign-off times. On release 1.6's layouts (run 62) the worst pin reads
31.9, 25.9 and 24.2 ps in the partition, 33.7, 29.5 and 28.0 ps flat in the
base and 32.3, 28.1 and 27.1 ps flat in the derivative, at SS, TT and FF in
both modes. The script sets no capacitance or fanout limit, so the Liberty's
limits stand.

The uncertainty is 30 ps for setup and 8 ps for hold on every clock, in both
modes. The kit sets none. Clocks are propagated in sign-off and after the
clock tree in the flow, so skew is timed from the tree itself and the
uncertainty is margin for what the extracted layout does not show, such as
the jitter of the clock source. Hold compares two paths launched by the same
edge, where jitter between edges does not enter, so its margin is the
smaller.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a later change
of the logic can be made in the metal layers alone. The cells stand in
groups. A group is the same at both levels:

============= ======= ==============================================
master        count   use
============= ======= ==============================================
``SDFHx1``    2       flip-flops, with or without scan
``INVx2``     2       inversion
``NAND2x1``   2       two-input gates
``NOR2x1``    2       two-input gates
``AOI21x1``   1       and-or-invert
``OAI21x1``   1       or-and-invert
``AOI22x1``   1       and-or-invert
``OAI22x1``   1       or-and-invert
``XOR2x1``    1       parity and compare
``BUFx4``     1       repeater or a stronger driver
``TIEHIx1``   1       a constant one for a change
``TIELOx1``   1       ties every input of the group
============= ======= ==============================================

The group holds 16 cells and 2.085 um2. Every cell is RVT, the kit's
highest threshold voltage, because spares leak for the life of the part and
most of them are never used. An RVT gate is slower than the LVT and SLVT
cells of the critical paths, so a change is made on paths that have the
slack for it, and its slack is timed before release.

Every input of a group is tied to the group's ``TIELOx1``, and every output
is left open. The flops' ``SE``, ``SI`` and ``D`` are tied low like the
other inputs, and they are on no scan chain. Their clock pins hang on the
root net of a clock, so that the tree builder balances them with the other
registers and the timer clocks them. The first flop takes the clock of most
registers within reach of the group. The second takes the other clock when
a register of it is within reach, and the same clock otherwise. In a
partition both flops are on ``clk``. At the top the groups at the west end
of the north strip, near the AHB slave and the register file, carry one
flop on ``hclk``.

Groups follow the register density. The spare stage runs after
timing-driven placement and its repairs, before the clock tree. It splits
the level's flops (not the SRAMs or partitions, which the timer also counts
as registers) into one cluster for each planned group by k-means, and puts
each group at the flop nearest its cluster's centroid, so dense logic gets
more groups and an area without flops gets none. A cluster of fewer than 20
flops gives up its group to the largest cluster. A register that is still
farther than 80% of the reach from every group then gets a group at the
flop within that distance of it that has the most flops within 10 um. Each
group takes, within 3 um of its anchor, the spot of two abutting rows that
no tap, macro or blockage holds and that covers the fewest placed cells, and
is fixed there. The legalizer then moves the cells that
the group covers to the nearest free sites, and the clock tree, repair,
routing and fill keep the group as placed. The planned number of groups is
2% of the level's standard-cell area as expected after routing, which is the
placed area grown by the share that the tree and the later repairs added in
release 1.1 (1% in a partition and 5% at the top). At the top, registers
stand only in the channels, the north strip and the west end, so the groups
stand there too. The own spare check requires at least 10 flops within
10 um of every group.

========================================= ============= ==============
requirement                               partition     top
========================================= ============= ==============
spare area, share of standard-cell area   1.5% to 3%    1.5% to 3%
distance from any register to a group     at most 30 um at most 40 um
========================================= ============= ==============

The own spare check measures both figures on the final layout of each level.
The partition core is sized with the spares counted, at 52% utilization.

A spare flop is put into use in ``clk`` by connecting its ``D`` and ``QN``
in metal and leaving its clock pin where it is, so the tree and its limits
are as signed off. Scan is kept by connecting ``SE`` to the ``scan_enable``
net of a neighbouring flop and splicing the flop into the nearest link of a
chain of the same clock domain: ``SI`` takes the net of the link, and the
next flop's ``SI`` takes the spare's ``QN``. The chain grows by one flop,
must stay within 1,000 flops, and its inversion changes, so the own scan
check traces and shifts it again and the test patterns are generated again.
A flop in ``hclk`` is taken from a west-end group. Elsewhere its clock pin
moves from its ``clk`` leaf net to the nearest ungated ``hclk`` leaf net,
which exists only near the west end. That changes both trees, so the own
clock check and sign-off's clock checks must pass again before release. A
flop that is not spliced into a chain is a non-scan flop, and the change
must list it. The own scan check accepts spare flops off the chains only by
their instance names (``spare_*``).

A change that needs more than the groups within reach of its logic hold, or
a cell that no group holds, cannot be made in metal alone, and the release
that carries it is an all-layer release.

Changes in metal
~~~~~~~~~~~~~~~~

A metal-only change alters V1 and the layers above it. The router lays no
wire on M1, so a change reaches the pins of the spares and of the logic
through V1. The base layers are M1 and every layer under it, by the numbers
of the kit's KLayout layer properties:

============ ================================================================
layer        name
============ ================================================================
1/0          well
2/0          fin
7/0          gate
10/0         gate cut
11/0         active
12/0         N select
13/0         P select
16/0         LIG (local interconnect to the gate)
17/0         LISD (local interconnect to source and drain)
18/0         V0
19/0         M1
88/0         SDT
97/0         SLVT marker
98/0         LVT marker
============ ================================================================

A release made in metal keeps every instance, its master and its place,
the fill and the pins of the release it changes, and its base layers equal
that release's. The partition is not changed by a change at the top.

Block version 2.0 (release 1.3) is made in metal on release 1.2's top, with
seven spares of three groups at the west end of the north strip:

* ``ahb_hsize[0]`` enters only the word-access decode, which needs it low.
  Behind its port buffer it is forced high for a write with
  ``ahb_hprot[1]`` low, by an inverter on ``ahb_hprot[1]``, an AOI21 with
  ``ahb_hwrite`` and an inverter, so a user write fails the decode and
  takes the existing ERROR response.
* Bit 16 of the read-data register took the ID through an OAI22 that
  selects between "offset is ID" and the register file's data by the
  waiting flag. That input is tied high by a group's TIEHI, so bit 16 reads
  0 at the ID. Bit 17 gets a copy of the select with its own data (an
  OAI22 and an inverter) and a NAND2 of ``hresetn`` and the register's load
  term, so it loads the ID where bit 16 did.

Derivative ``voxel_sorter_w``
-----------------------------

``voxel_sorter_w`` is the block for an SoC whose memory set has no 256x128
macro. It is the base block with the interval table held in four
``fakeram7_256x256`` instead of eight ``fakeram_256x128``, so it holds 20
SRAMs. Its function, ID, register map, ports, port budgets, clocks, test
modes and targets are the base's. Both products come from one RTL source.
The top's one-bit parameter ``WIDE_INTERVAL_RAM`` reaches the interval table,
and ``voxel_sorter_w`` instantiates ``voxel_sorter`` with it set as
``u_voxel_sorter``, so the derivative's inner instance names carry that
prefix. The hardened partition is the same layout with the same views in both
products.

Table mapping
~~~~~~~~~~~~~

========================= ============================ ================================
                          base                         derivative
========================= ============================ ================================
SRAM of word ``a``        ``a[2:0]`` of eight          ``a[2:1]`` of four
row                       ``a[10:3]``                  ``a[10:3]``
bits of the word          107:0, 127:108 zero          even word 107:0, odd word
                                                       215:108, 255:216 zero
copy write of words 2i    two SRAMs ``2(i mod 4)`` and one SRAM ``i mod 4``, one
and 2i + 1                ``2(i mod 4) + 1``, row      256-bit word at row ``i / 4``
                          ``i / 4``
clear after reset         all eight at each row        all four at each row
read                      SRAM ``a[2:0]``              SRAM ``a[2:1]``, half ``a[0]``
========================= ============================ ================================

The macro has no write mask, so every write is a whole word, and the copy
unit's pair write gives one. The read selects the SRAM and the half from the
registered address, so the output multiplexer is still eight 108-bit words
into one, and an accepted read returns in exactly three cycles in both
products. The table is closed to reads during the copy and the clear in both.

Floorplan and power
~~~~~~~~~~~~~~~~~~~

The derivative is a drop-in for the base. It keeps the outline
(414.288 x 276.48 um), every pin's layer, shape and place, the bump sites,
the M8 and M9 mesh, the partitions' places and orientations and the 12 um
channels. Only the north strip changes. Its four SRAMs of 33.25 x 84 um stand
in two mirrored pairs with their pins facing a shared channel, and the read
multiplexer and the copy path lie between them.

Each 256x256 SRAM serves the traffic of two 256x128 SRAMs, and the kit gives
both macros the same energy for each access, so the analysis takes 10 mW for
each, and the top's interval SRAMs draw 40 mW as in the base. The drop limit
stays 3% a rail, 1% in the partition and 2% at the top.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean ``clk`` arrival at the block's
registers, and the derivative's tree is built anew with four SRAM clock pins
instead of eight. An SoC closed on the base's views must lose nothing, so in
every corner each port arc of the derivative's timing model lies within 5 ps
of the base's in the direction that costs the SoC: a later clock-to-output or
a larger setup requirement on the setup side, and an earlier clock-to-output
or a larger hold requirement on the hold side. The tree's latency target is
set for that.

Port boundary (release 1.6)
---------------------------

Release 1.6 reissues both products with their port timing set by the
boundary, not by where placement draws the logic. In release 1.5 each port
arc followed its own register, buffers and clock branch, and the derivative's
timing models differed from the base's by up to 280 ps
(``runs/port_boundary.rst``). The function, the cycle behaviour at every
port (``doc/interface.rst``), the budgets, the outline, every pin, the bump
sites, the grid, the partitions and every earlier target stay as in release
1.5. Both products' timing models change, so release 1.6 is a new timing view
for chip integration, not a timing drop-in for release 1.5.

Port cones
~~~~~~~~~~

An input's cone is the logic from its pin to the first registers it reaches,
an output's the logic from the last registers that drive it to its pin;
clock gates and macros end a cone as registers do. The cone holds only what
the interface needs within one cycle: the AHB address-phase decode that gives
``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` with no wait state on a
local read, the frame accept gate that sets ``frame_busy`` and
``frame_parity`` the edge after ``frame_start``, the scatter output stage's
hold control, the reset forcing of the outputs, the port buffers and any
hold buffers. Those registers stand within 25 um of their pins, pin centre
to register origin in the final DEF.

The frame pins and chain 39's scan pins lie on the west edge beside
``u_partition2``, in the band that has no rows (design review C-2). Their
cones stand in the nearest rows of the strip's west end, and their distance
is reported instead of held to 25 um. The partitions' chains cross the top
through port buffers and repeaters only. ``scan_enable``, ``test_mode``,
``rst_n`` and ``hresetn`` are distributed by buffer trees, not cones.

The scatter output stage is a two-entry stage, so that ``scatterN_ready``
ends at the stage's registers: the buffer pops whenever it holds a record
and the skid register is empty, the ready pin steers only the output and
skid registers, and a channel still moves one record a cycle while ready is
high, with the eight credits unchanged.

Placement
~~~~~~~~~

Each interface's cones stand in one exclusive placement region at its pins,
the same boxes in both products and at most about 60% full:

========= =====================================================================
interface region
========= =====================================================================
scatter   the east edge margin beside the scatter pins and the east end of the
          horizontal channel
interval  the band between the SRAMs and the north edge, under the pins
AHB       the strip's west end at its pins
frame     the lowest rows of the strip's west end
========= =====================================================================

Each top chain's first and last flop stands within 25 um of its scan pin on
the north edge, in a box of the north band under the pin where the flop
nearest the pin after global placement stands farther.

Port clocks
~~~~~~~~~~~

Every minimum port budget is 0 ps at the mean clock arrival. An input
register beside its pin needs its clock early at FF for hold, an output
register late. So the input registers and the output registers of each
interface are clocked as two groups, each by leaf buffers of its own, fed
from the tree where the group's arrival comes nearest its target inside
sign-off's port window. The targets are set on the base. The derivative's
groups are fed where they come nearest the base's arrivals, and its routed
ECO brings its mean ``clk`` arrival and each group's arrival at SS and FF
nearest the base's of the same build. Each group's arrival is the same in
both products within 3 ps at SS, TT and FF, the mean of each clock within 5
ps, and every port arc and each clock pin's tree path of the derivative's
models within 5 ps of the base's. Each product meets flat setup at SS with
at least 10 ps and flat hold at FF.
