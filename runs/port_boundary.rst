Port boundary of release 1.5
============================

Release 1.6 holds the first and last registers of every functional port
within 25 um of its pin and balances their clocks by interface and side
(specification, "Port boundary (release 1.6)"). This record measures where
release 1.5 stands against that rule. The layouts are run 39's (release 1.5,
``make signoff`` from a clean checkout of commit afbea86), for the base top
``voxel_sorter`` and the derivative ``voxel_sorter_w``. The distances come
from ``make check-port-distance`` and the clock arrivals from ``make
port-clocks``, both read on run 39's final DEFs and views. The full tables are
in ``port_boundary_voxel_sorter.txt`` and ``port_boundary_voxel_sorter_w.txt``,
which hold the output of ``checks/port_distance.py`` and the group lines of
``flow/reports/port_clocks.tcl`` as they were generated.

Distance to the port registers
------------------------------

An input's cone runs forward from its pin to the first registers it reaches,
and an output's backward from its pin to the last registers that drive it.
The distance is measured from the pin's centre to the register's origin. Of
the 113 AHB ports, 35 inputs connect to nothing in either product
(``ahb_haddr[31:12]``, ``ahb_hburst``, ``ahb_hprot[0]``, ``ahb_hprot[3:2]``,
``ahb_htrans[0]`` and ``ahb_hwdata[31:24]``), and they are not counted below.

===================== ===== ================================= =================================
interface             ports base: over 25 um, worst           derivative: over 25 um, worst
===================== ===== ================================= =================================
AHB                   78    31, 33.6 um (ahb_hwdata[19])      78, 85.1 um (ahb_hwdata[4])
interval              122   41, 159.1 um (interval_ready)     62, 96.3 um (interval_data[8])
scatter               152   103, 165.4 um (scatter3_valid)    91, 190.7 um (scatter2_ready)
scan chains 32 to 38  14    12, 255.6 um (scan_in[36])        11, 244.7 um (scan_in[35])
===================== ===== ================================= =================================

The check fails 187 of the 476 ports in the base and 242 in the derivative.
The table below gives each port group's worst distance, the largest cone in
cells and levels, and the largest box around a cone's cells and registers.

===================== ===== ====================================== ======================================
port group            ports base: worst um, cells, levels, box um   derivative: worst um, cells, levels, box
===================== ===== ====================================== ======================================
ahb_haddr             12    32.8, 71, 12, 33 x 6                   72.2, 71, 15, 59 x 6
ahb_hsel, htrans,     8     33.0, 57, 10, 33 x 8                   72.4, 60, 14, 72 x 6
hready, hwrite,
hsize, hprot[1]
ahb_hwdata            24    33.6, 2, 2, 12 x 1                     85.1, 5, 5, 69 x 2
ahb_hrdata            32    32.6, 4, 4, 30 x 2                     72.1, 8, 8, 62 x 3
ahb_hreadyout         1     4.3, 3, 3, 1 x 1                       57.1, 8, 8, 56 x 1
ahb_hresp             1     4.1, 3, 3, 1 x 1                       57.0, 6, 6, 54 x 1
interval_address      11    13.7, 8, 8, 4 x 2                      13.1, 8, 8, 4 x 12
interval_valid        1     14.6, 21, 10, 4 x 14                   12.9, 85, 11, 7 x 12
interval_data         108   67.2, 4, 4, 3 x 63                     96.3, 9, 9, 21 x 92
interval_data_valid   1     96.0, 24, 15, 8 x 269                  94.2, 23, 14, 12 x 267
interval_ready        1     159.1, 27, 13, 133 x 274               94.2, 26, 15, 61 x 274
scatterN_data         144   108.7, 8, 8, 98 x 3                    116.5, 8, 8, 101 x 3
scatterN_valid        4     165.4, 33, 21, 211 x 173               171.8, 33, 19, 209 x 175
scatterN_ready        4     144.9, 68, 12, 41 x 44                 190.7, 60, 14, 27 x 52
scan_in 32 to 38      7     255.6, 10, 10, 90 x 179                244.7, 13, 13, 61 x 152
scan_out 32 to 38     7     162.5, 8, 8, 61 x 150                  144.8, 6, 6, 58 x 131
===================== ===== ====================================== ======================================

Placement drew the port registers toward the logic that they feed or that
feeds them. The AHB slave stands about 33 um from its pins in the base and
72 um in the derivative. In the base, the 31 AHB ports that fail are the 20
address-phase inputs, whose decode reaches registers up to 33.0 um away, and
11 data bits. In the derivative every AHB port fails. The scatter valids reach
back to a shared register of the reset synchronizer (``port_register_n[2]``,
165.4 um), and so does ``interval_data_valid`` (``port_register_n[1]``,
96.0 um). ``interval_ready`` of the base reaches the frame controller,
159.1 um away. The scatter ready cone holds 15 registers (the buffer's read
index, count and empty flag, the valid, the partition credit and five clock
gates), at up to 144.9 um in the base and 190.7 um in the derivative. The first and last flops of the
top chains 32 to 38 stand with the logic of their chains, up to 255.6 um
from the scan pins.

Ports reported but not judged
-----------------------------

The frame pins and chain 39's scan pins face the west band without rows, so
their distance is reported only (design review DR-15).

=============== ===== ============================ ============================
ports           count base: worst                  derivative: worst
=============== ===== ============================ ============================
``frame_*``     5     162.3 um (frame_start)       200.2 um (frame_busy)
scan_in[39],    2     48.8 um (scan_in[39])        133.7 um (scan_in[39])
scan_out[39]
=============== ===== ============================ ============================

The 64 scan ports of chains 0 to 31 reach the partitions through buffers and
inverters alone in both products, with at most 5 cells (base) and 6 cells
(derivative) between pin and partition, so they pass. The four distributed
inputs are reported with their trees. Levels are the longest chain of cells
from the pin to a register, a partition or an SRAM, and ``scan_enable`` and
``test_mode`` also reach the four partitions.

============= ========= ======== ======== ========= ========= ======== ======== =========
port          base                                  derivative
------------- ------------------------------------- -------------------------------------
\             registers cells    levels   farthest  registers cells    levels   farthest
============= ========= ======== ======== ========= ========= ======== ======== =========
scan_enable   6,528     1,183    31       275.7 um  6,528     1,312    35       297.7 um
test_mode     2,562     1,284    32       275.0 um  2,562     1,386    33       297.0 um
rst_n         2,564     1,253    34       274.5 um  2,564     1,349    32       296.5 um
hresetn       41        59       10       36.9 um   41        61       13       98.0 um
============= ========= ======== ======== ========= ========= ======== ======== =========

The check counts every cell on the path, so the derivative's ``scan_enable``
tree of run 39 (run 32's layout) reads 35 levels, where the derivative's
record counts its 34 buffers without the OR2 on the same path.

Clock arrival at the port registers
-----------------------------------

``make port-clocks`` reads the late rising arrival at the clock pin of every
register that the distance check lists for a judged or reported port, at SS,
TT and FF in the functional mode, on run 39's final DEF and the hand-off
parasitics of each corner. Each arrival is given against the mean arrival of
its clock as the port budgets count it. At SS that mean is 410.0 ps (base)
and 409.4 ps (derivative) for ``clk``, and 82.6 ps (base) and 130.7 ps (derivative) for
``hclk``; at FF it is 247.2 ps for ``clk`` in both and 46.6 and 76.4 ps for
``hclk``. The table gives each group's mean offset and its range in ps. A
register that serves several ports of one group is counted once there.

========= ====== ==== ======================= ======================= ======================= =======================
interface side   regs SS base                 SS derivative           FF base                 FF derivative
========= ====== ==== ======================= ======================= ======================= =======================
AHB       input  71   +9.4 (-5.4 to +15.9)    +13.6 (+0.1 to +20.2)   +4.5 (-3.4 to +8.3)     +6.8 (-0.4 to +11.0)
AHB       output 34   +7.8 (+6.9 to +8.6)     +11.7 (+10.3 to +13.0)  +3.5 (+1.7 to +4.3)     +5.7 (+4.7 to +7.0)
frame     input  36   +46.4 (+36.2 to +58.1)  +35.5 (+26.4 to +44.5)  +28.5 (+23.7 to +39.2)  +23.9 (+20.5 to +25.7)
frame     output 4    +53.4 (+45.4 to +58.1)  +35.1 (+26.5 to +38.9)  +34.9 (+29.7 to +39.2)  +22.5 (+19.1 to +25.5)
interval  input  12   +28.2 (+27.5 to +28.5)  +28.6 (+27.4 to +31.5)  +18.1 (+17.3 to +18.4)  +16.4 (+15.7 to +17.9)
interval  output 111  +36.7 (+27.5 to +40.6)  +51.2 (+30.6 to +64.4)  +22.6 (+14.5 to +26.0)  +28.9 (+17.5 to +35.0)
scan      input  8    +36.1 (+7.1 to +60.2)   +42.0 (+16.1 to +57.6)  +19.0 (+2.5 to +35.8)   +20.6 (+9.6 to +37.1)
scan      output 8    +36.7 (+14.5 to +63.2)  +38.0 (+12.4 to +57.5)  +20.8 (+7.1 to +36.9)   +23.3 (+7.6 to +34.9)
scatter   input  60   +26.5 (+1.7 to +47.8)   +18.3 (-16.0 to +46.8)  +8.8 (-3.6 to +20.0)    +7.8 (-7.3 to +18.7)
scatter   output 149  +34.8 (+25.5 to +44.7)  +22.9 (+9.1 to +46.5)   +14.0 (+6.8 to +18.1)   +11.5 (+5.7 to +19.3)
========= ====== ==== ======================= ======================= ======================= =======================

The frame input group of the derivative holds 37 registers. The scan groups
hold the first and last flops of chains 32 to 39, which are clocked by
``clk`` and ``hclk``. Every group of release 1.5 is later than its clock's
mean on average. At SS only the interval inputs (+28.2 and +28.6 ps) and the
scan outputs (+36.7 and +38.0 ps) are the same in both products within 3 ps.

scan_enable tree of run 40
--------------------------

Run 40 held the derivative's port cells at the base's places, and its
``scan_enable`` tree came out 53 levels deep against the base's 31. It was
rebuilt here with ``make views-partition final-top`` and then ``make final-w
voxel_sorter_w_FLOW_SETTINGS=flow/voxel_sorter_w/settings_port_places.tcl``
at ``THREADS=4``. The rebuilt partition and base top equal run 39's final
DEFs, the derivative equals run 40's final DEF (from the components on), and
the flow held 635 port cells and placed 438 port buffers as in run 40. The
port distance check read the tree at every stage, and the clock tree stage
was rerun on the saved placement with a DEF written after each of its steps:

=============================== ====================== ======================
step                            base: levels, cells    run 40: levels, cells
=============================== ====================== ======================
placement (``6_place``)         23, 1,062              23, 1,038
clock tree built                23, 1,062              23, 1,038
``repair_design``               23, 1,080              23, 1,039
``repair_setup``                30, 1,176              53, 1,284
``repair_hold``                 31, 1,177              53, 1,286
final                           31, 1,183              53, 1,286
=============================== ====================== ======================

The tree grows in ``repair_setup`` of the clock tree stage. Before that
step, the stage cuts the setup checks from ``scan_enable``, so the tree's
nets have no required time, and the repair's buffering rounds rebuild them
for area. They replace the fanout tree by chains of BUFx3 and BUFx5 cells,
most of which drive five to seven scan enables and the next buffer. In run
40's step, 280 buffers were added to the tree and 35 removed, and 5,089 of
its 6,532 endpoint pins got a new driver. In the base, 101 were added and 5
removed, and 2,286 pins changed driver. The base's repair kept one
buffering round, after which setup read +0.6 ps, and took a second one back.
Run 40's kept four (rounds 2, 4, 6 and 19), because the path to ``u_scatter0.u_buffer.empty`` stayed near -17 ps
with the port cells held. The depth that each product gained (7 and 30
levels) follows the number of rounds, but the rounds were not measured one
by one.

The deepest path of run 40's tree leaves the port buffer at (206.0, 1.6) um,
climbs to y = 75 um, runs 25 buffers east along the channel at y = 90 um to
the east edge, and climbs 22 more along it to the scan enables of
``u_scatter3.u_buffer.storage`` at y = 168 um. The base's deepest path takes
the same route with 16 and 10 buffers. Hold buffers are not the cause (2 on
the deepest path and 9 in the tree), nor is ``repair_design`` (one buffer
added, depth unchanged), nor the port cells held during placement (23 levels
at placement in both products).

With the tree's 1,026 nets kept dont_touch during ``repair_setup`` alone,
in a copy of the stage script that was not committed, run 40's tree stayed
at 23 levels and 1,049 cells through the stage. The repair then ended at
-13.6 ps with 2 failing endpoints, against -7.8 ps with 4 when the tree was
free, so keeping the tree is not free at this stage. The planned tree of
release 1.6 must therefore be kept from ``repair_setup``, or be given a setup
requirement in that step, and its effect on the repair must be measured on
the new layout.

Not run
-------

Sign-off was not run on these layouts. The clock arrivals are the late rising
arrivals at each corner, read in openroad, the timer that sign-off uses. The
reruns of the clock tree stage stopped at the stage's end and were not
routed. The timing of the ``scan_enable`` tree itself (run 40's derivative
record gives 1,831 ps at SS to the AHB slave) was not measured again.

Trials toward release 1.6 (runs 41 to 49)
=========================================

The port boundary was built up in trial runs at ``THREADS=4`` to ``8``, each
judged at global routing and then routed. Runs 42 to 45 ran in copies of the
build with one setting changed (``voxel_sorter_FLOW_SETTINGS``). Their
figures are the flow's own unless marked sign-off.

Regions and routing (runs 41 to 45)
-----------------------------------

With release 1.5's scatter stage, exclusive regions for all four interfaces
left detailed routing without convergence: run 41 (regions and port clock
groups) stood at 1,435 to 1,458 violations after four rounds, most of them
shorts on M7, M5 and M3, and run 42 (regions alone) at 5,882, of which 3,907
lay in the vertical channel between the northern partitions (x = 200 to 220
um, y = 140 to 160 um). Both were stopped. Run 43 (clock groups, no regions)
routed clean, as did run 44 (frame and AHB regions) and run 45 (the interval
region, with the two-entry scatter stage). With the two-entry stage all four
regions route clean (runs 46 to 49): the old stage's ready cone brought the
scatter buffer's pointers and flags into the east region, and with them the
buffer's wiring to the channel.

Port clock groups (runs 43, 46 and 47)
--------------------------------------

Each interface's input and output registers were hung on leaf buffers of
their own, fed from the tree net whose arrival came nearest a target at the
clock tree stage (``port_clock_groups``). At the clock tree stage the
estimate met the targets within 1 to 14 ps, but after routing the groups
stood up to 84 ps from them (run 46: ``frame_in`` 568.9 ps at SS against a
mean of 485.2 ps). Run 47 chose each leaf's feed again in the routed ECO on
the extracted tree and trimmed each leaf's size and threshold voltage; the
groups still ended 18 to 37 ps late, the ECO's reroute moved the mean clk
arrival to 523.2 ps, and the hold repair that followed put 17 hold buffers in
series on ``interval_valid``, which then missed setup by 113.3 ps. In run
43's derivative the groups came within 4.2 to 23.8 ps of the base's. The
groups are off (``port_clock_groups 0``); their code stays for a later round.

Chain ends (run 46)
-------------------

The top chains' ends at their north-edge pins add sinks to the clock tree
where none stood: the tree's latency at the clock tree stage was 257 to 501
ps in run 46 against 218 to 451 ps with the ends left where placement put
them (a copy of run 46 with ``chain_end_bits`` empty, stopped at the clock
tree), and 244 to 475 ps without the scatter region. In run 46 a chain end
took a register of the scatter region (``port_register_n[2]``) to the north
edge, and the valid outputs missed by 82.6 ps at global routing; since then a
port region's register serves a chain end only within reach of its pin.

Pins (run 48)
-------------

Run 48 found the base's pins placed anew by the pin placer: ``scan_in[39]``
stood at y = 177.13 um against release 1.5's 141.71 um. Both products now
place every pin from release 1.5's committed LEF, and ``make
check-dropin-lef`` passes on both (run 48).

Scatter clock gates (runs 48 and 49)
------------------------------------

In run 48 the derivative's ready paths missed by 20.6 ps at the enables of
the clock gates in front of the output stage's data registers, whose setup
is 70 ps at SS, behind three hold buffers that the routed ECO had put on the
ready net. Synthesis now keeps those registers' hold multiplexers (run 49).
Run 49's sign-off of slack and clocks alone (``signoff run --only
slack,clocks``) passed on both products: setup +22.1 ps (base) and +22.9 ps
(derivative) at SS, hold +7.3 and +8.1 ps at FF, clock latency 473.0 and
477.2 ps, skew 57.0 and 70.2 ps, port skew 27.2 ps (base). Its port distance
check failed 6 interval ports in the base and 3 in the derivative: the frame
region had taken ``interval_ready``'s register, which also ends the
``frame_start`` cone, and the interval region reached 27 um west of the data
pins. The frame region now comes first, so a register shared with another
interface goes to the other, the interval region spans x = 204 to 258 um,
and the interval copy of the registered reset stands alone between the
interval pins' ends.

Runs 50 to 52
-------------

Run 50 gave the frame region's registers to the interval region where a
register ends cones of both, so that ``interval_ready``'s register stood in
the north band. Its logic is the frame controller's, beside the frame
region, and the derivative then missed by 93.3 ps from
``u_scatter3.pin_valid`` through the frame controller to that register, and
by 47.7 ps on ``scatter1_ready``, behind five hold buffers of the routed ECO.
It was not taken: the frame region takes that register again, and
``interval_ready`` stays 208 to 210 um from its register (pending).

Run 51 is the layout of the release's commit. Its sign-off of slack and
clocks alone passed on both products: setup +33.0 ps (base) and +20.7 ps
(derivative), hold +6.2 and +7.1 ps. Its port distance check failed only
``interval_ready`` in both products (210.4 and 208.5 um) and, in the
derivative, 9 of the 74 registers of ``scatter3_ready`` at 26.1 to 26.4 um.
The mean clk arrival in the routed ECO was 429.5 and 432.8 ps at SS and
278.2 and 274.3 ps at FF, and the mean hclk arrival 87.2 and 87.7 ps.

Run 52 narrowed the scatter region to y = 77 to 110 um and x from 394 um, at
48% of its rows before the repairs; the base's routed ECO then left 654
violations after its rounds of detailed routing, and the run was stopped.
The release keeps run 51's boxes.

Run 53 (record of commit b5c621f)
---------------------------------

Run 53 was ``make signoff SIGNOFF_ARGS=--record THREADS=6`` from a clean
checkout of commit b5c621f with an empty build, the partition's sign-off
beside the two tops' builds. The partition came out equal to release 1.5's
(the final DEF equal outside its header lines, the GDS byte for byte) and
its sign-off ended with SIGNOFF PASS (28 passed). Both tops came out equal
to run 51's (the same final reports). The base top's sign-off passed lock,
size, structure, design, equiv, grid, parasitics, electrical, slack,
corners, crossings, lvs, bench, rtl, exceptions, clocks, constrained, sdc,
routing, macros, coverage, power, ir and gatesim, and failed placement:

    fail legal: check_placement: region placement (2): rebuffer3185, u_reset_synchronizer.port_register_n[1]$_DFF_P_

A repair buffer stood inside the exclusive box of the interval copy of the
registered reset. The final database kept the port regions, which served
placement alone, so sign-off judged them. The run was stopped before the
derivative's sign-off, the views and the own checks. The final stage now
lists any member outside its region and drops the regions before it saves
the final database (commit 9cd87a7); a rebuild of that stage passed
sign-off's placement check (4 of 4) with no member outside its region.

Run 54 (sign-off of both tops after the fix)
--------------------------------------------

Run 54 rebuilt the tops' final stage on run 53's build with commit 9cd87a7
and ran the whole sign-off of both tops, side by side at four jobs each,
without ``--record`` (``signoff run signoff/NAME.toml``):

=============== ============================================ ============================================
item            ``voxel_sorter``                             ``voxel_sorter_w``
=============== ============================================ ============================================
verdict         SIGNOFF FAIL: 29 passed; failed: record      SIGNOFF FAIL: 28 passed; failed: electrical,
                                                             record
setup at SS     +33.0 ps                                     +20.7 ps
hold at FF      +6.2 ps                                      +7.1 ps
clock latency   439.2 ps (mean)                              447.5 ps (mean)
clock skew      57.6 ps                                      37.6 ps
port skew       25.5 ps                                      18.1 ps
cell area       5,636.4 um2 (release 1.5: 5,397.9, +4.4%)    5,552.4 um2 (release 1.5: 5,328.7, +4.2%)
power           164.2 mW (release 1.5: 163.0)                151.5 mW (release 1.5: 150.8)
=============== ============================================ ============================================

The record check fails as it must on a run without ``--record``: it holds
each figure to the release's row in ``runs/signoff.csv``, and the cell area
grew past its 2% (and the derivative's synthesized cells, 14,945 against
14,278). The growth is the scatter stage's skid registers (37 flops a
channel) with the hold multiplexers that replace the clock gates of its data
registers, and the port cones' buffers in the regions. The derivative's
electrical check fails on 3 pins of the ``scan_enable`` tree, up to 61.3 ps
against the 60 ps limit at SS, which the routed ECO read within its 4 ps
margin. Everything else passed on both tops, drc, lvs, gatesim, mutants
(base 27 of 30 and 20 of 20, derivative 30 of 30 and 18 of 20, the survivors
of release 1.5) and levels among them.

Run 55 widened the routed ECO's data transition margin to 6 ps in a copy of
the flow's settings; the derivative's electrical check then failed on 5
clock tree pins at up to 66.9 ps, and the setting was not taken.

The layout pictures of run 54 are ``port_boundary_voxel_sorter.png`` and
``port_boundary_voxel_sorter_w.png``, and ``signoff_run54.txt`` holds the
failing items and figures of its two sign-off logs.

Runs 56 to 58
-------------

Run 54's misses had three causes, each found in its layout:

* ``interval_ready``'s register ended the ``frame_start`` cone, since
  synthesis shared the next-state decode that holds the ``frame_start``
  accept with its set condition. The frame controller now decodes the
  clear's end from the state (design review B-7), proved equal to the RTL
  before it by ``make eqcheck-base-rtl BASE_RTL_RELEASE=16c9ee1``.
* Nine of the derivative's ``scatter3_ready`` registers stood 1.1 to 1.4 um
  past the reach. A first placement moved such registers towards the pin and
  legalised them, and they came back to 24.2 to 25.5 um, as the sites near
  the pin were taken. After placement, a port register 23 to 30 um from its
  pin now changes places with a register of the same cell and region that is
  within the reach there (``port_reach.tcl``).
* The routed ECO held ``scan_enable`` and ``test_mode`` at 0, so their trees
  carried no transition and none of their pins was read. Run 54's statement
  that the ECO read the three pins within its margin was wrong: they read
  61.0 ps in the flow's extraction with the ports free, and 6.1 ps and less
  with them held. Sign-off's functional mode leaves both ports free. The ECO
  now reads transitions so.

Run 56 built both tops with the three changes. The port distance check
passed on both products: ``interval_ready`` 23.1 um (base) and 22.7 um
(derivative), and no other port past 25 um but the listed frame and chain
39 ports, whose distances are only reported. The base's sign-off of
slack read -12.5 ps at SS, on ``scatter1_ready`` to the skid registers,
through four hold buffers that the repairs had put where the hold ends'
paths meet. The derivative's setup was +20.5 ps, but its electrical check
failed: nets driven by partition outputs, detoured by routing, kept up to
171 ps, and the ECO mends only at buffers.

Run 57 added two classes to the routed ECO: a net driven by a partition or
a logic cell gets a strong buffer at its driver (six in the derivative), and
a hold buffer on a path within 10 ps of a setup miss goes where its hold
slack allows (25 in the base). Sign-off of slack, electrical and clocks
(``signoff run ... --only``):

=============== ============================ ============================
item            ``voxel_sorter``             ``voxel_sorter_w``
=============== ============================ ============================
setup at SS     +2.6 ps                      +17.2 ps
hold at FF      +7.3 ps                      +6.2 ps
electrical      pass                         pass
clocks          pass                         pass
=============== ============================ ============================

The base's worst paths are still the scatter ready inputs. The input delay
counts from the clock arrival at the hand-off constraints' reference
register (493.6 ps at SS in the flow's timing), and the skid registers are
clocked about 100 ps before it (390.4 ps), while two hold buffers on the shared segment of
``scatter2_ready``'s cone serve the skid registers clocked latest
(``skid_data[0]``, 10.5 ps of hold at FF against 30.5 ps at the worst setup
end). In the flow's timing ``interval_ready``'s register met setup by
+119.7 ps (base) and +119.9 ps (derivative), from ``u_scatter0.scatter_valid``.

Run 58 let the trim go down to 2 ps of hold in the flow, up to 60 buffers.
It took 60 buffers, none of them on the worst path, whose two buffers its
hold still needs, and the base's worst setup stayed at -19.5 ps in the
flow's timing (run 57: -19.4 ps). It was stopped and not taken. The worst
path needs those buffers moved to the skid registers that need them, or the
port registers balanced as groups (DR-17).

Run 59 (record of commit 5912893)
---------------------------------

Run 59 was ``make signoff SIGNOFF_ARGS=--record THREADS=6`` from a clean
checkout of commit 5912893, whose flow is run 57's; both tops' routed
ECO reports equal run 57's. Sign-off passed at the three levels:

=============== ============================================ ============================================
item            ``voxel_sorter``                             ``voxel_sorter_w``
=============== ============================================ ============================================
verdict         SIGNOFF PASS: 29 passed                      SIGNOFF PASS: 29 passed
setup at SS     +2.6 ps (flat +4.2 ps)                       +17.2 ps (flat +17.9 ps)
hold at FF      +7.3 ps (flat +7.3 ps)                       +6.2 ps (flat +6.2 ps)
clock latency   460.5 ps (mean)                              457.9 ps (mean)
clock skew      57 ps                                        64 ps
port skew       21.4 ps                                      17.6 ps
cell area       5,619.5 um2 (release 1.5: 5,397.9, +4.1%)    5,585.6 um2 (release 1.5: 5,328.7, +4.8%)
power           163.8 mW (release 1.5: 163.0)                151.6 mW (release 1.5: 150.8)
=============== ============================================ ============================================

The port distance check and the LEF check against release 1.5 passed on both
products, and the port arc check failed in every class. The base's models
stay inside their port budgets but for the setup arcs of the four
``scatterN_ready`` at SS (5.8 to 11.3 ps), the paths of its flat setup
margin. The own spare check failed on both tops: five groups, in the north
band but one of the derivative's, have 1 to 4 registers within 10 um, since
the spare placement gives the chain ends and interval port registers there
groups of their own. The figures by class are in the README's section Port
boundary.

Run 60
------

Run 60, beside run 59, took the hold buffers that the trim could not take
out of the paths within 10 ps of a setup miss (up to 20), and repaired hold
again, so that the ends that then missed got buffers behind their own
drivers. It moved 8 buffers, and hold repair added 53 at the ends. The base's
worst setup in the flow's timing went from -19.4 to -16.9 ps, and the
worst path, ``scatter0_ready`` to ``skid_data[12]``, then ran through a hold
buffer at the register's own D pin, which the register's other paths need.
It was stopped and not taken: each skid register's D pin carries the ready
path and shorter paths of its own, so hold and setup meet at the same pin,
and only clocking the port registers as groups (DR-17) frees both.
