Derivative voxel_sorter_w
=========================

``voxel_sorter_w`` is release 1.4's top with the interval table in four
``fakeram7_256x256`` instead of eight ``fakeram_256x128``. It keeps the base
top's outline, pins, bump sites, grid, partition places and channels, and
reuses the hardened ``sort_partition`` through the same views. This record
covers runs 30 to 38 of the runs table and the trial run 40. Runs 30 to 38
ran in the worktree's build
(``build``, a link to ``/var/cache/dunoon-vis/flow-build``), runs 34 and 36
in a copy of it, on the partition of release 1.4, whose rebuild there gave
a final DEF equal to run 29's.

Flow
----

The level ``voxel_sorter_w`` builds with the base top's rules. A stage
script, a floorplan part or the settings that ``flow/voxel_sorter_w/`` does
not hold are taken from ``flow/voxel_sorter/``. The derivative holds only
its settings, which source the base's and name the SRAM, the instance prefix
``u_voxel_sorter.`` and the pin source, and its own pin part of the
floorplan, which copies every pin's layer and rectangle from the base top's
routed abstract. The base's floorplan was split into the strip
(``floorplan_strip.tcl``, which now places any even number of pairs about the
head gap) and the pins (``floorplan_pins.tcl``), and the derivative uses the
base's strip as it is.

The base top rebuilt in this build from every commit of this record has a
synthesized netlist byte-equal to run 29's and a final DEF equal to
``/var/cache/dunoon-vis/r14-build/voxel_sorter/final.def`` outside its
header lines, as does its abstract. The derivative's pins in its floorplan
DEF equal the base's, except that the base's ``clk`` pin is FIXED where the
copy is PLACED.

Grade
-----

The grade now takes a Liberty file as typical-only when it states the kit's
typical conditions (0.7 V, 25 C) and no other Liberty file in its folder
holds its first cell (``constraints/typical_only.tcl``). It stops when an
SRAM of the design has only a typical view and no such derate, and
``make test-grade`` shows it stopping on a copy of the SRAM's view placed
beside it. Synthesis can't read its libraries' files, so make passes it the
names. The base's derates are unchanged, and the read arc through each
interval SRAM of run 32 carries 1.166 at SS, and each of release 1.4's eight
also (``derate_voxel_sorter_w.txt``).

The strip
---------

Two pairs stand on either side of the head gap over the vertical channel,
with 20 um channels, so the read multiplexer and the copy registers sit
between them under the interval pins. The strip spans 209 um, against 258 um
in release 1.4. Global routing left no place over capacity (stage report
``8_grt_routes``). The strip's paths by their ends
(``make strip-paths``, flow's timing at the slow corner, ps):

================= ============== ============== ============== ==============
group             base, place    deriv., place  base, groute   deriv., groute
================= ============== ============== ============== ==============
interval inputs   +272.1         +312.5         +95.1          +37.2
interval outputs  +140.0         +146.6         +106.8         +130.9
SRAM reads        +123.7         +177.4         +109.8         +207.1
copy writes       +197.0         +182.8         +135.5         +176.7
================= ============== ============== ============== ==============

The reads and the copy writes gained at global routing, the worst read path
with three cells fewer (10 against 13). The interval input path lost 58 ps
there, of which six hold buffers on ``read_address[2]`` take about 190 ps.
It still meets by 37 ps, and no change was made.

The congestion of the strip was judged from the global route of each top's
``8_grt`` stage in the rehearsal build of main at commit afbea86 (``make
congestion-map``, with ``REPORT_LEVEL`` naming the top). The router keeps the
tracks and the used tracks of every gcell (0.57 um) and layer in the stage's
database, and it counts tracks taken by the macros, the power grid and the
cells' own shapes as used. The report session routes the same layout again
with every net skipped, which leaves only those blocked tracks, so the map
gives the wires' share of the tracks left free. Each gcell of the pictures
shows its most crowded layer, from dark blue (none) through light blue (25%),
green (50%), yellow (70%) and orange (85%) to red (full), with the SRAMs
outlined in white and the partitions in grey. The strip is the band north of
the partitions (y above 177.6 um). The pictures are generated files, written
by the make target.

.. image:: congestion_voxel_sorter.png
   :width: 640

.. image:: congestion_voxel_sorter_w.png
   :width: 640

No gcell is over capacity in either top. The worst gcell of almost every
layer reads full, in the strip and over the top alike, because a gcell at a
macro edge or under the power grid keeps only a few free tracks and a few
wires fill them. The count of gcells at 90% or more tells the two tops apart:

======= ====== ====== ====== ====== ====== ====== ====== ======
layer   worst gcell, %              gcells at 90% or more
------- --------------------------- ---------------------------
\       strip         top           strip         pin channels
------- ------------- ------------- ------------- -------------
\       base   deriv. base   deriv. base   deriv. base   deriv.
======= ====== ====== ====== ====== ====== ====== ====== ======
M2      100.0  100.0  100.0  100.0  24     8      3      2
M3      100.0  100.0  100.0  100.0  187    178    145    128
M4      100.0  90.0   100.0  100.0  44     2      2      0
M5      100.0  100.0  100.0  100.0  387    419    281    286
M6      100.0  100.0  100.0  100.0  793    139    56     7
M7      100.0  100.0  100.0  100.0  21     16     21     16
======= ====== ====== ====== ====== ====== ====== ====== ======

Over the whole top the derivative has 2,241 gcells at 90% or more on some
layer, against 3,099 in the base, and in the strip 622 against 1,290. The
hottest part of both tops is the vertical partition channel, above all where
it crosses the horizontal one near (200, 86) um, and the strip does not
change it. Both strips are also hot where that channel enters them, at
x = 200 to 210 um. In the base's strip most hot gcells lie on M6 in a band
along the SRAMs' south edge (y = 180 to 190 um), thickest at the westernmost
SRAM. The derivative keeps that band only at the foot of its west pair, with
139 such gcells on M6 against 793. Each of the derivative's two pin channels
takes 966 SRAM pin connections, against 494 in each of the base's four, and
its wires fill about twice the base's share of the channels' free tracks
(mean 23.9% against 12.7% on M3, 23.0% against 11.7% on M5, 20.6% against
15.3% on M4, where the SRAM pins lie). The channels hold 338 gcells at 90% or
more (148 in the west channel and 190 in the east), against 376 in the
base's four (244, 48, 84 and none), mostly on M5 and M3, spread over the
SRAMs' height (y = 182 to 262 um) rather than gathered at one place. At
global routing the strip was therefore judged routable as placed. In 102
gcells of the derivative and 222 of the base the second route counts more
blocked tracks than the stage's did, and their wires read as none.

Closure
-------

Run 30, the derivative on the base's flow, missed setup at sign-off by
2.1 ps on ``scatter2_ready`` to ``u_scatter2.u_buffer.empty`` (two
endpoints). The path is 12 cells deep, all SLVT but the port's BUFx2, and its
flag register stands 110 um from the port, where release 1.4's stood 51 um
away, because the four scatter pipelines share the horizontal channel and
their order along it changed. The flow read the block at +1.6 ps before
the routed ECO and at -17.4 ps on this path after it. The ECO's transition
rounds took trunk buffers to SLVT, which brought the clock of the scatter
buffers' branch earlier against the mean, and the threshold swaps that
follow still counted the port budgets from the reference register picked
before the rounds.

Run 31 reads the constraints again after the transition rounds
(``eco_rebudget``), so the swaps count from the new mean. The miss fell to
1.1 ps on ``scatter0_ready``. The path's only cell left that is not SLVT is
the port buffer, which the ECO passed over because the port buffers are
dont_touch. Run 32 lets a port buffer on a failing path take its SLVT twin,
which keeps it a buffer at the port (``eco_swap_port_buffers``), and met
setup with 2.3 ps.

The mean clk arrival of run 30 was 4.3 ps earlier than release 1.4's at SS,
2.6 at TT and 1.7 at FF, mostly from the same transition rounds. The ECO now
takes a target for the mean (``clock_arrival_target``, release 1.4's as the
ECO stage reads it) and sets the threshold voltages of the four trunk
buffers that every register's clock passes to the combination nearest the
target at both loaded corners, within the trunk's transition margin. A
uniform change above every register moves no slack inside the block. The
means were measured in one session a corner on sign-off's parasitics
(``make clock-arrival``), which reads release 1.4's figures exactly on run
29's layout. Sign-off's own ``clock_latency_ns`` reads the same 409.4 ps
for run 32's layout.

========= ================= ======== ======== ========
corner    release 1.4 (29)  run 30   run 32   change
========= ================= ======== ======== ========
SS        410.0             405.7    409.4    -0.6
TT        304.2             301.6    304.0    -0.2
FF        247.2             245.5    247.2    0.0
========= ================= ======== ======== ========

Each of these three settings is off in the base's settings, so that release
1.4's layout stays as released.

=== ============================== ======= ======= ====== ====== ============
run change (commit)                setup   hold    clocks elec.  flow final
=== ============================== ======= ======= ====== ====== ============
30  base flow (94bc90f)            -2.1    +8.1    pass   pass   -32.3
31  budgets after the rounds       -1.1    +8.1    pass   pass   -31.4
    (a34eb6d)
32  port buffers, latency target   +2.3    +8.1    pass   pass   -28.1
    (9baed81)
=== ============================== ======= ======= ====== ====== ============

Setup and hold are sign-off's (``--only slack,clocks,electrical``) in ps at
SS and FF. The flow's own final report reads about 30 ps worse on the
scatter paths, because its sessions load both corners and take the tighter
early derate (0.912) on the capturing clock, where sign-off's slow corner
takes 0.95. Runs 30 and 31 were run with the sign-off configuration that
commit 5451a80 holds.

Run 33 is the whole sign-off of run 32's layout, with the testbench, the
SRAM's bench model and the sign-off configuration of the verification work
(commit 3f1ed1c) laid over 9baed81, in a copy of the tree whose build is the
same folder. It passed 28 checks and failed two. ``levels`` found no sign-off
of the partition under the build, which ``make signoff`` writes before the
top's, and ``record`` found no row of the derivative in ``signoff.csv``. The
partition's GDS in this build is byte-equal to run 29's, so run 35 took run
29's partition sign-off into the build and ran with ``--record``, on the
same layout and configuration with commit f632e96. It passed 28 checks, with
setup +2.3 ps, hold +8.1 ps, a static drop of 1.35% at the top (0.13% in the
partition), a clock skew of 51.9 ps and a port skew of 29.2 ps, and wrote
the derivative's figures to ``signoff.csv``. ``levels`` failed again,
because run 29's partition sign-off predates this release's change of
``rtl/interval_table.sv`` and ``rtl/voxel_sorter.sv``, which the partition's
design description lists. ``make signoff`` runs the partition's sign-off on
the current RTL first. Run 37 is that run, on the same tree: SIGNOFF PASS
for ``sort_partition`` (29 checks, setup +17.9 ps). Run 38, ``--only
levels`` on the derivative afterwards, passed. Run 35's excerpts were in
``signoff_voxel_sorter_w.txt`` until run 39's replaced them.

Run 34 tried to bring the AHB domain back to the strip's west end. Sign-off
read the mean ``hclk`` arrival of run 32 at 130.7 ps at SS against release
1.4's 82.6 ps, because placement had drawn the AHB slave's registers from
x = 16 um (mean) to 68 um, toward the register file beside the first SRAM
pair. A placement region held the 84 ``hclk`` registers within 40 um of the
west edge. The flow's mean ``hclk`` arrival fell only from 131.0 to 109.7 ps,
while the ``clk`` tree came out 36.6 ps later than the target, and the ECO's
trim left 28.9 ps of it and 29 pins within the transition margin. The
region was taken back.

Run 36 kept the strip's extents of release 1.4 instead (``sram_head_gap``
85.5 um, the SRAMs from x = 77.8 to 336.3 um), so that the strip's west end
stays as wide as it was. The AHB registers stood at x = 49 um (mean) and the
flow's mean ``hclk`` arrival was 109.4 ps, but the ``clk`` tree came out
52.1 ps later than the target, 39.8 ps after the trim, and global routing
read -46.9 ps. It was not taken. Runs 34 and 36 ran in a copy of the build
(``/var/cache/dunoon-vis/flow-build/exp``) with uncommitted settings on
commit f632e96's flow (run 34) and 6b8a80e's (run 36), which are the same,
to the flow's final stage only.

At global routing the derivative read -2.9 ps (release 1.4: +13.9 ps) and
36,312 cells, and after the ECO 36,324 (release 1.4: 37,225), with 9.2%
SLVT. The flow's static drop at the top is 0.58% (release 1.4: 0.53%).

Port cells at the base's places (run 40, trial)
-----------------------------------------------

Run 40 placed the derivative's port cells where release 1.4's top placed
them (commits f85afb8 and 648f8c3, in ``/var/cache/dunoon-vis/arcs-build``).
From the base's final DEF, each port was followed through combinational cells
to its registers. Before global placement, 309 port registers and 326 logic
cells took the base's master, place and orientation and were held FIRM and
dont_touch. A logic cell was matched only where its cell family appears once
on the same port's path in both netlists. After the scan chains were
stitched, 438 port buffers were inserted at the base's places, and each chain
kept the base's first and last register. 129 cells were left free because the
derivative's taps or SRAMs stand at their places, and ``rst_n``,
``scan_enable`` and ``test_mode``, which reach more than 64 registers, were
left as they were. The trial is off unless
``voxel_sorter_w_FLOW_SETTINGS=flow/voxel_sorter_w/settings_port_places.tcl``
is given, and the base top's final DEF with the unused code equals release
1.4's.

The first build shared one buffer between ``scan_out[38]`` and the
functional output ``scatter3_data[32]`` of the chain's last register, and
global routing read -140.4 ps. An output's buffer now drives its port alone.
Global routing then read -15.1 ps on ``scatter3_ready`` (run 32: -2.9 ps)
and the flow's final report -9.1 ps (run 32: -28.1 ps), with 35,281 cells
and 11.7% SLVT. Sign-off (``--only slack,clocks,electrical``) passed with
setup +17.9 ps at SS and hold +7.1 ps at FF, a clock skew of 32.5 ps and a
port skew of 16.3 ps. The ``hclk`` mean arrival came back to 78.5 ps at SS
(release 1.4: 82.6 ps, run 32: 130.7 ps).

``make check-port-arcs`` still fails. The worst cost by class at SS, setup
side and hold side in ps:

========= ================= =================
class     run 32            run 40
========= ================= =================
scatter   +120.4 / +94.0    +63.8 / +56.0
interval  +138.9 / +142.7   +90.9 / +63.7
frame     +50.5 / +28.2     +27.6 / +57.9
ahb       +279.9 / +71.9    +55.8 / +38.3
scan      +269.3 / +78.7    +1,068.8 / +73.6
other     -9.3 / none       -101.7 / none
========= ================= =================

Over the three corners, 1,150 arcs fail against 1,498, and 24 of 440 ports
are within 5 ps at every corner against 4. Three causes remain. The ``clk``
tree came out 35.1 ps later than the ECO's latency target, and 23.3 ps after
the trim, which took all four trunk buffers to SLVT. Sign-off read the mean
``clk`` arrival at 433.4, 322.3 and 262.9 ps at SS, TT and FF, 23.4, 18.1
and 15.7 ps later than release 1.4's, which moves every ``clk`` arc. The
buffers that repair inserts between a port register and its port, and the
hold buffers, cannot be matched by name and differ from the base's.
``ahb_hrdata[4]`` keeps its register, master and port buffer at the base's
places and its clock within 2.5 ps, but leaves the block 51.8 ps later at
SS behind two BUFx2 where the base has one BUFx3. The scan enable's buffer
tree is 53 buffers deep, against 31 in the base and 34 in run 32, and takes
1,831 ps at SS to the AHB slave's registers, which gives the ``scan_enable``
setup arc. Why it grew was not found. The trial was not taken, and run 32's
layout stays the derivative's.

Release (run 39)
----------------

Run 39 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit afbea86 with an empty build (``README.rst`` in this folder). Its
derivative is run 32's layout: the final DEF is equal outside its header
lines. Sign-off ended with SIGNOFF PASS at ``voxel_sorter_w`` with 29 checks
passed, ``levels`` among them, at setup +2.3 ps and hold +8.1 ps, and its
figures equal run 35's. Every own check passed on the derivative: the
flat clock (insertion 474.3 ps, ``clk`` skew 57.2 ps, slew 35.2 ps at SS at
every tree pin), flat timing (setup +0.0 ps printed to 0.1 ps, hold +8.1 ps),
the trunk (98.88% on M6 and M7), SLVT (9.20%), the drop summed with the
partition's (1.465% on VSS, 1.021% on VDD), the spares (2.07%, every
register within 30.7 um, at least 10 registers within 10 um of each
group), the scan chains (40 chains, 31,069 flops shifted), the reset runs
and the equivalence of its final netlist with its RTL. ``make check-dropin-lef`` passed: the
size and all 480 pins equal the base top's. ``make check-port-arcs``
failed in every class, with the figures of the table under run 40 (run 32's
column), and the row ``port_arcs`` of ``signoff/pending`` keeps them. The
release run of the derivative on run 39's build is in ``release.rst``.

Not done or open
----------------

- The setup margin of run 32 is 2.3 ps, on the scatter ready paths. No
  placement guide keeps the scatter skid buffers near their ports, which
  would address the cause directly.
- The port arcs are not within 5 ps of release 1.4's. The derivative's
  timing models, written by ``flow/views/timing_model.tcl`` as the hand-off
  rules write release 1.4's (which that script reproduces exactly from run
  29's layout), were compared table by table at their first two entries.
  At SS 582 of 1,111 tables are more than 5 ps worse on the setup side
  (``scan_in[39]`` setup +269.8 ps, ``ahb_hrdata`` clock-to-output
  +215.1 ps, ``interval_data`` +140.5 ps, ``hclk`` insertion +53.6 ps) and
  274 on the hold side (``scan_enable`` hold +76.1 ps, ``interval_data_valid``
  clock-to-output 75.4 ps earlier); at FF 530 and 253. The mean ``clk``
  arrival is matched, but each arc follows its own port path and register,
  and the strip's AHB slave, register file and scatter stages stand
  elsewhere than in release 1.4. This comparison is not the project's check,
  which is written separately.
- The clock latency target aims at the slow and fast corners of the ECO's
  session; the typical corner follows and was checked only by the
  measurement above.
- The congestion map is of the global route only. The pin access of the 966
  connections in each pin channel is left to the detailed router, whose own
  figures for the channels were not read.
