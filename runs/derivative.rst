Derivative voxel_sorter_w
=========================

``voxel_sorter_w`` is release 1.4's top with the interval table in four
``fakeram7_256x256`` instead of eight ``fakeram_256x128``. It keeps the base
top's outline, pins, bump sites, grid, partition places and channels, and
reuses the hardened ``sort_partition`` through the same views. This record
covers runs 30 to 38 of the runs table. They ran in the worktree's build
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
levels`` on the derivative afterwards, passed. Run 35's excerpts are in
``signoff_voxel_sorter_w.txt``.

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

Not done or open
----------------

- The derivative is not signed off. Run 35 failed ``levels`` only, which
  passed in run 38 after the partition's sign-off (run 37), but no whole
  run of the top followed, so no single run shows SIGNOFF PASS.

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
- The own checks of the clock tree and of the scan chains can't run on the
  derivative: the flat clock check names the partitions as ``u_partition0``
  to ``u_partition3``, and the chain trace has no model of
  ``fakeram7_256x256``. The trunk (98.88% on M6 and M7), utilization (9.20%
  SLVT), spare (every register within 30.7 um of a group) and drop sum
  (0.673% on VDD with run 29's partition) checks passed on run 32's layout.
- The clock latency target aims at the slow and fast corners of the ECO's
  session; the typical corner follows and was checked only by the
  measurement above.
- The congestion of the strip was judged from the global router's overflow
  (none) and the placement picture; no congestion map was drawn.
