Speed grade at 937.5 ps
=======================

Release 1.4 closes both levels with the core clock at 937.5 ps (1.0667 GHz,
one-eighth of an 8533 MT/s memory pin rate) at SS, 0.63 V and 100 C with
the grade. Every other target stands as in release 1.3, the port budgets in
absolute ps among them. This record covers runs 24 to 29 of the runs table:
the measurement of release 1.3's design at the new period, the fixes, a
trial of the top without its placement repairs, and the release run.

The path classes come from ``flow/reports/path_classes.tcl`` (a stage of one
level, ``make path-classes``) and ``flow/reports/flat_classes.tcl`` (the
block flat, loaded as the own flat timing check loads it). Each takes the
worst 20,000 endpoints at the slow corner in sign-off's functional mode and
keeps the worst path of each class. A path belongs to the first class whose
pattern matches its start or its end, in the order of the tables. The depth
counts the cells of the data path, the wire share is the part of the data
path's delay spent in nets, and the skew is the launching clock's latency
less the capturing clock's. For a path from a port the skew is only the
capturing register's latency with a minus sign, because the port budgets
count from the mean clock arrival.

Measurement
-----------

Run 24 changed only the clock period in both levels' functional
constraints, with the partition's port budgets at three fifths of the
period (562.5 ps outside), and the crossing and reset bounds at one period.
The rest is release 1.3's design, flow and settings, the top's placement
holding the test controls by case analysis. Both levels were taken to
global routing, and the tables are the router's timing of the global
routes after the stage's repair.

``sort_partition`` at global routing:

========== ======= ===== ====== ====== =================================================================
class      slack   depth wire % skew   worst path
========== ======= ===== ====== ====== =================================================================
histogram  +15.4   18    1.3    +51.7  bank queue ``read_index`` to the histogram SRAM's ``wd_in``
scatter    +27.5   17    1.8    +63.1  ``u_table_port.clear_bank`` to a scatter queue's ``empty``
crossbar   +49.1   4     0.5    port   ``ingress_data[42]`` to ``ingress_data_q[42]``
arithmetic -4.9    20    0.5    +50.9  ``u_quantizer.word_high[1]`` to ``record[7]``
registers  +25.7   5     2.1    port   ``cfg_data[12]`` to ``cfg_data_q[12]``
scan       +21.7   5     6.1    port   ``u_scale_translate.partial[1][2][7]`` to ``scan_out[0]``
other      +20.9   6     2.1    port   ``pixel_data[4]`` to ``pixel_data_q[4]``
========== ======= ===== ====== ====== =================================================================

``voxel_sorter`` at global routing (the partitions by their timing views):

========== ======= ===== ====== ====== =================================================================
class      slack   depth wire % skew   worst path
========== ======= ===== ====== ====== =================================================================
scatter    +7.0    14    1.9    port   ``scatter1_ready`` to ``u_scatter1.u_buffer.empty``
interval   +27.0   13    0.6    port   ``interval_valid`` to ``u_interval_read_port.read_address[9]``
crossbar   +76.8   20    3.0    +87.2  ``u_channel0.u_read.valid[1]`` to ``u_copy_unit.write_odd[97]``
prefix     +19.4   21    0.6    +50.8  ``u_prefix_unit.fields[2]`` to ``partial_total[17]``
registers  +12.1   21    4.7    +54.8  ``u_config_broadcast.register_index[0]`` to ``u_register_file.read_data[2]``
scan       +5.6    2     24.3   port   ``scan_in[24]`` to ``u_partition3/scan_in[0]``
other      +31.1   11    7.8    port   ``frame_start`` to ``u_frame_controller.frame_parity``
========== ======= ===== ====== ====== =================================================================

The top's stage report read -7.7 ps at global routing, on the test
controls' paths, and -1,290.8 ps after placement, where the ``scan_enable``
tree into the SE pins had been built as a chain of 50 buffers (1,882 ps)
under the 937.5 ps bound of the ``hclk`` to ``clk`` crossing.

Run 25 is the same design as committed (its top flow gives the test
controls the whole core period), routed to GDS, with sign-off's ``slack``
and ``clocks`` checks and the own flat checks on sign-off's parasitics.
Sign-off read the partition at +16.7 ps of setup and +9.9 ps of hold, and
the top at -7.4 ps of setup (``scan_in[16]`` to ``u_partition2/scan_in[0]``,
two endpoints, 12.9 ps in all) and +10.8 ps of hold. Flat timing read:

========== ======= ===== ====== ====== =================================================================
class      slack   depth wire % skew   worst path
========== ======= ===== ====== ====== =================================================================
scan       -6.4    8     10.9   port   ``scan_in[16]`` through ``u_partition2`` to a scale-and-translate register's SI
histogram  +30.5   17    0.9    +51.3  bank queue ``read_index`` to the histogram SRAM's ``wd_in``
scatter    -3.7    15    9.3    port   ``scatter2_ready`` to ``u_scatter2.u_buffer.empty``
interval   +31.4   13    1.0    port   ``interval_valid`` to ``u_interval_read_port.read_address[4]``
crossbar   +108.2  16    3.5    +30.6  ``u_channel1.u_read.valid[1]`` to ``u_prefix_unit.fields[31]``
arithmetic +16.7   29    0.7    +49.4  ``u_point_generator.point_depth[9]`` to ``u_scale_translate.partial``
prefix     +19.0   23    0.6    +37.3  ``u_prefix_unit.fields[2]`` to ``partial_total[17]``
registers  +28.9   30    6.6    +50.1  ``u_config_broadcast.register_index[0]`` to ``cfg_data[0]``
other      +18.4   13    7.0    port   ``frame_start`` to ``u_frame_controller.active_camera_count[1]``
========== ======= ===== ====== ====== =================================================================

The flat clock check of run 25 read an insertion of 531.2 ps at SS, a skew
of 94.5 ps on ``clk`` and 8.2 ps on ``hclk``, and a clock pin slew of
37.0 ps.

The router's timer reads some paths worse than sign-off does. It counts an
output budget from the reference pin's early arrival, and it adds the effect
of inputs that switch together to each arc (28.3 ps on the quantizer path
above). The stage tables are therefore
used to rank the classes, and sign-off and flat timing to judge them.

Causes and fixes
----------------

Scan ports. The partition stitched its chains in vertical slices from west
to east, while its scan ports stand on the east edge. The west chains'
first and last flops lay up to 190 um from their ports, and each such path
carried four or five buffers (190 ps). The chains now run in horizontal
bands, west along the upper half of the band and back east along the lower
half, so both ends stand next to the east edge (``flow/scan/stitch.tcl``).
Run 26 then showed the second cause: with the first flop next to its port,
hold repair padded the short input paths with three delay cells each
(200 ps at SS), and the partition read -30.5 ps at ``scan_in[6]`` and the
top -29.1 ps. Those paths met hold by 27 to 47 ps at FF in a session of the
fast corner alone, against a margin of 10 ps. The repair pads every end
that meets hold narrowly unless it is told to pad only the ends that miss,
and it now is, at both levels. The partition's scan ports also get their
own budget: they meet the top's ports, not another partition, so 630 ps
lie outside (the top's 500 ps port budget, about 80 ps of channel wire and
buffers, and the 50 ps by which the top's registers are clocked after the
partition's), which keeps hold repair from spending the setup that the top
needs.

Scatter. The ready input reaches the skid buffer's ``empty`` flag through
11 to 15 cells, mostly SLVT already. In run 26 the path also carried two
hold buffers at the flag's D pin, put there for a short path from the flag
itself. The wire share was 2 to 9%, so placement was not the cause. Padding
only the ends that miss removed the hold buffers, and the routed ECO's
threshold swaps took the last RVT and LVT cells off the path.

Arithmetic. The quantizer's 28-bit add reaches ``record[7]`` through 20
cells, with half a percent of wire. Sign-off read it at +34.7 ps on run 25's
layout, 28.3 ps better than the router's timer, and the partition's worst
sign-off paths after the fixes are the scale-and-translate sums (+17.9 ps),
so no change was made here.

Registers, prefix sum, interval port and crossbar. These met in every run
with 12 ps or more at global routing and 19 ps or more flat. The crossbar
stages stand in the channels they cross, and ``make pipeline-places``
reports it: 787 of the 841 registers that the partitions' outputs reach
first or that feed their inputs last stand in a channel.

Test controls. The top's flow constraints now give ``scan_enable`` and
``test_mode`` the whole core period, as the partition's do. The shift mode
holds both controls at 1, so its own budget bounds no path; the flow's
period is the most that a core-clock constraint can give without a
multicycle exception. The top's placement no longer holds them by case
analysis, and placement builds their trees for the period.

Routed ECO. After the transition rounds, every cell of a path that ends
within 25 ps of failing in the flow's timing of the extracted routes takes
its SLVT twin, in rounds (``flow/voxel_sorter/eco.tcl``). The twin has the
same footprint and pins, so no cell moves and no wire changes. The margin
covers the spread between the router's timer and sign-off seen in run 25.

Clock tree. The tree is built and repaired under a clock transition limit
5 ps below the 40 ps limit, a margin set in the flow's constraints
(``constraints/grade.tcl``) and read by every stage, the ECO's rounds
included. The flat clock check on sign-off's parasitics read 34.2 ps in
run 27, under the flow's own limit of 35 ps, so sign-off's parasitics left
the margin unused.

RTL. No class needed a change of the RTL, which stays release 1.3's.

Cell choice. SLVT goes only to paths that still miss after the above, in
the repairs and in the ECO's swaps. The shares of the release run are in the
table below.

Placement repairs
-----------------

``flow/reports/placement_repairs.tcl`` repeats the top's timing-driven
placement from the stitched netlist with and without its own repairs kept,
and times the result on placement estimates. With release 1.3's handling of
the test controls (held at 0 during placement, run 24's netlist):

=========== ============ ======= ========================= ==========================
repairs     cells added  resized worst setup after placing with the test controls at 0
=========== ============ ======= ========================= ==========================
kept        19,824       2,888   -1,660.6 ps               -273.3 ps
not kept    0            0       -50,898.9 ps              -752.8 ps
=========== ============ ======= ========================= ==========================

With the test controls given their budget (run 27's netlist):

=========== ============ ======= ========================= ==========================
repairs     cells added  resized worst setup after placing with the test controls at 0
=========== ============ ======= ========================= ==========================
kept        19,550       3,548   -304.6 ps                 -304.6 ps
not kept    0            0       -19,803.0 ps              -970.2 ps
=========== ============ ======= ========================= ==========================

With the budget in place, the kept repairs no longer carry the test
controls' chains, and the worst path after placement is a functional one.
Without the repairs the functional paths read 666 ps worse after placing.

Run 28 took run 27's top without kept repairs (``place_keep_repairs 0``)
to global routing, where the flow's stage reports read:

=============== ============= ============= =================
stage           kept (run 27) not kept      not kept, cells
=============== ============= ============= =================
placement       +44.0 ps      +59.9 ps      34,102 (34,635)
clock tree      -25.3 ps      -11.6 ps      36,500 (36,807)
global routing  +13.9 ps      +1.3 ps       36,875 (37,198)
=============== ============= ============= =================

The cells in brackets are run 27's. Without the kept repairs the top has
323 fewer cells (0.9%) at global routing, but it keeps 12.6 ps less setup
slack there, and its global route left one place over capacity, where run
27's left none. The repairs stay.

Runs
----

Figures are sign-off's (``--only slack,clocks``) unless marked as the
flow's.

=== ============================================ ============== ============== ===========
run change                                       partition      top            flat
                                                 setup / hold   setup / hold   setup / hold
=== ============================================ ============== ============== ===========
24  period only, to global routing (flow)        +10.6 / +10.1  -7.7 / +6.6
25  period only, routed                          +16.7 / +9.9   -7.4 / +10.8   -6.4 / +9.9
26  chains in bands, ECO threshold swaps         -30.5 / +9.8   -29.1 / +9.3
27  padding only missed hold ends, scan budget   +17.9 / +9.6   +26.0 / +7.7   +17.9 / +7.7
28  run 27 without kept placement repairs, to     see above
    global routing (flow)
29  release run (``make signoff``)               +17.9 / +9.6   +26.0 / +7.7   +17.9 / +7.7
=== ============================================ ============== ============== ===========

Run 27's classes, by the router's timer on sign-off's parasitics:

========== ============= ============= ==================================================
class      partition     top           worst path
========== ============= ============= ==================================================
scan       +24.6         +27.1         top: ``scan_in[19]`` to ``u_partition2/scan_in[3]``
histogram  +23.7                       bank queue storage to the histogram SRAM
scatter    +56.6         +33.2         top: ``scatter1_ready`` to ``u_buffer.empty``
interval                 +82.0         ``interval_valid`` to ``read_address[0]``
crossbar   +62.4         +204.6
arithmetic +9.1                        ``u_quantizer.word_high[1]`` to ``record[7]``
prefix                   +52.7
registers  +46.3         +39.2
other      +45.0         +27.8         ``frame_start`` to ``u_frame_controller``
========== ============= ============= ==================================================

The flat clock check of run 27 read an insertion of 484.1 ps at SS, a skew
of 63.3 ps on ``clk`` and 10.2 ps on ``hclk``, and a clock pin slew of
34.2 ps.

Release run
-----------

Run 29, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
fca837d, rebuilt both levels and ended with SIGNOFF PASS at both, with every
own check passing; its figures equal run 27's. The clock trees at 937.5 ps:

============================= ============ ============ ==============
figure at SS                  partition    top          flat (own
                              (sign-off)   (sign-off)   clock check)
============================= ============ ============ ==============
mean ``clk`` arrival          225.3 ps     410.0 ps
latest ``clk`` arrival                                  484.1 ps
``clk`` skew                  18.3 ps      54.9 ps      63.3 ps
``hclk`` skew                                           10.2 ps
clock pin slew                20.2 ps      23.5 ps      34.2 ps
============================= ============ ============ ==============

Sign-off's clock slew is read at the typical corner, the own check's at SS.
The SLVT share is 8.20% in the partition and 10.96% at the top.

Not done or open
----------------

- No placement guide was added for the scatter stages. Their class met
  with 33 ps after the hold fix, and the report shows the stages in their
  order along the horizontal channel, but the exit registers of
  ``scatter0`` and ``scatter2`` stand 100 and 49 um from the east edge,
  because four pipelines share the channel.
- The router's timer and sign-off differ by up to 25 ps on single paths, in
  both directions. The flow's stages are judged by sign-off runs with
  ``--only`` between layouts.
- The top without kept placement repairs was taken to global routing only
  (run 28).
