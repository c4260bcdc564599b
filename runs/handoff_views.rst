Hand-off views
==============

Release 1.0
-----------

``make views`` was run with 4 threads on copies of the layouts of runs 9
and 10 (the DEF files that sign-off read, with the same SHA-256). The
partition's LEF and Liberty, written again, were equal byte for byte to the
views that the top was built and signed off with, and so was the top's LEF.

The first check of the top's hand-off constraints failed in the func mode
at the slow corner, on one input that no clock launches::

    FAIL crpr=0 rst_n setup: project 103.407, hand-off 116.402
    FAIL crpr=1 rst_n setup: hand-off 116.402 is above the project's 103.407

The worst path from ``rst_n`` runs through logic to ``frame_busy``, under
``set_max_delay 1000 -ignore_clock_latency``. With the project's
constraints the timer drops the reference pin's arrival together with the
clock latency and reads the output budget of 400 ps as it stands. The
hand-off number of 44.671 ps already holds the arrival of 355.329 ps, so the
same path read 458.7 ps of slack and another path became the worst. A
number cannot reproduce that, so the check now compares every port over the
paths that a clock launches, compares the paths from such an input to
registers as before, and lists its paths to outputs without judging them.
The worst slack of the level is also taken over the paths that a clock
launches.

=================================== ================== ==================
top, func, slow                     first check        check as built
=================================== ================== ==================
slacks compared                     1,908              2,064
failures                            2                  0
``rst_n`` to outputs (project and   compared           listed, 103.4 and
hand-off)                                              458.7 ps
``rst_n`` to registers              in the port slack  equal
=================================== ================== ==================

All twelve files then passed, with every clocked port slack equal within
0.01 ps when the common clock path credit is off. With the credit on, the
top's func file at the slow corner reads ``scan_out[27]`` at -8.2 ps against
+18.6 ps, since a number shares no clock path with the launching register
(61.1 ps lost at most, at ``frame_parity``)::

    slacks compared: 2064, failures: 0
    largest loss of common path credit: 61.137 ps (frame_parity setup)
    not compared, rst_n to the outputs: project 103.407, hand-off 458.736
    worst clocked slack, crpr=1: project setup 18.6264 hold 26.5698, hand-off setup -8.2463 hold 26.5698
    worst clocked slack, crpr=0: project setup -13.0750 hold -54.2666, hand-off setup -13.0750 hold -54.2666

``make test-handoff-sdc`` showed the check failing on each bad file::

    pass: moved fails the check: FAIL crpr=0 cfg_address[0] setup: project 86.311, hand-off 81.311
    pass: helper fails the check: Error: helper.sdc, 1 the hand-off constraints source /opt/signoff/sdc.tcl
    pass: ideal fails the check: FAIL crpr=0 level setup: project -18.491, hand-off -123.582

Not checked: the hand-off constraints were read only by the router that
wrote them, the timing models were read back but not compared with flat
timing, and the netlists were counted against the DEF but not simulated.

Release 1.1
-----------

Release 1.1 has new outlines, 191.808 x 78.30 um for the partition and
411.696 x 274.86 um for the top, and a netlist in which synthesis infers
clock gates (*Area and power recovery*). Its views were written from the
layouts of run 20, the ``make signoff`` of commit 50ab4a8, in which global
routing holds the partition's clock trunk to M5-M6 and the top's routed ECO
keeps a wider margin on long trunk wires and repairs hold after its rounds.
Run 19's layouts were an earlier build of release 1.1 with the same
outlines, and their view figures are replaced here.

``make views`` was run with 4 threads at commit 50ab4a8 and built both
levels from synthesis to their views and constraint checks in 5 min 25 s of
wall time, with at most 2.1 GB resident, on a machine loaded by other
runs. The rebuilt layouts are those of run 20:

============== ==================================================================== ======================
level          SHA-256 of ``final.def``                                             run 20's ``final.def``
============== ==================================================================== ======================
sort_partition ``6da716960aeb5b0ffb11e90bc183cf4f312a1decb3785555326fbcf41c28c473`` equal
voxel_sorter   ``ab6eecfe957f8b7e8b5d432ecbba94ccc4d75f94f0f1aed1911f6442d4933f7e`` equal
============== ==================================================================== ======================

The partition's GDS is equal to run 20's byte for byte, and so are its LEF,
its three Liberty files, its netlist and its SPEF, so the top of run 20 is
built with these partition views. The top's GDS differs from run 20's only
in the dates of its library and structure headers (311 records), and its
netlist, SPEF and LEF are equal to run 20's byte for byte.

View checks
~~~~~~~~~~~

The netlists were counted against the DEF of their level. The partition
has no decap cells, and the top counts each partition as one instance. The
SRAMs are included (4 in the partition, 8 at the top).

================================= ============== ============== ============== ==============
instances                         partition 1.0  partition 1.1  top 1.0        top 1.1
================================= ============== ============== ============== ==============
every cell (physical netlist)     308,654        257,076        199,515        170,930
without fill, decap and tap cells 49,096         27,268         39,267         38,477
================================= ============== ============== ============== ==============

In release 1.1 the physical netlist of each level holds the same cells as
its DEF, master by master, and the netlist holds them without fill, decap and
tap cells (1,879 tap cells in the partition, 9,897 tap and 102,344 decap
cells at the top).

================================ ============================================================
view                             result in release 1.1
================================ ============================================================
partition LEF                    518 pins, 516 of them signal pins, and ``VDD`` and ``VSS``
top LEF                          480 pins, 478 of them signal pins, and ``VDD`` and ``VSS``
partition Liberty                read back by the router at each corner, with 516 pins of the
                                 same names as the LEF's signal pins
top Liberty                      read back at each corner, with the 478 signal pins of the LEF,
                                 and no arc from ``rst_n`` (721 arcs from ``clk`` and 164 from
                                 ``hclk`` at each corner)
================================ ============================================================

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

All twelve files passed the check. Every clocked port slack and the worst
clocked slack of each level are equal within 0.01 ps with the common clock
path credit off. With it on, inputs lose at most 0.001 ps and outputs lose
the amounts below. The top's func file at the slow corner reads::

    slacks compared: 2064, failures: 0
    largest loss of common path credit: 74.638 ps (frame_done hold)
    worst clocked slack, crpr=1: project setup 25.2802 hold 23.9244, hand-off setup 14.1307 hold 23.9244
    worst clocked slack, crpr=0: project setup -19.8049 hold -59.3034, hand-off setup -19.8049 hold -59.3034
    PASS

============== ===== ======== ======== ===================================== =========================
level          mode  slacks   failures largest loss with the credit on         worst clocked setup slack
                                       (slow, typical, fast)                   at slow, crpr on, project
                                                                               and hand-off
============== ===== ======== ======== ===================================== =========================
sort_partition func  2,072    0        34.0 ps (``scan_out[3]`` setup),      +3.2 and +3.2 ps
                                       20.3, 16.2 ps
sort_partition shift 2,072    0        34.0, 20.3, 16.2 ps                   +4,652.6 and +4,627.7 ps
voxel_sorter   func  2,064    0        74.6 ps (``frame_done`` hold),        +25.3 and +14.1 ps
                                       41.9, 43.4 ps (``interval_ready``     (``scan_out[17]``)
                                       setup)
voxel_sorter   shift 2,064    0        74.6, 41.9, 34.9 ps                   +6,353.2 and +6,353.2 ps
                                       (``scatter2_data[18]`` setup)
============== ===== ======== ======== ===================================== =========================

With the credit off, the worst clocked slack at the slow corner is -37.9 ps
of setup and -24.8 ps of hold in the partition and -19.8 ps and -59.3 ps at
the top, the same from both files.

The top's worst clocked setup path with the project's constraints enters at
``scatter1_ready`` (+25.3 ps). ``scan_out[17]`` reads +46.2 ps there and
+14.1 ps from the hand-off file. ``frame_done`` loses 74.6 ps of hold slack
(179.7 ps against 105.1 ps), most of the spread of the reference register's
``clk`` arrival, 389.2 to 482.4 ps at the slow corner. The partition's
reference register is now ``u_ray_unit.coefficient_index[4]``, with an
arrival of 187.3 to 232.9 ps, and its largest loss is at ``scan_out[3]``
(+62.9 ps against +28.9 ps).

In the func mode ``rst_n`` reaches no output, since ``test_mode = 0`` cuts
the reset bypass cell, and the check lists no path from it. In the shift
mode its paths to outputs are listed and not judged, and the hand-off file
gives them 389.2, 303.4 and 244.3 ps more slack, the early ``clk`` arrival
at the top's reference register::

    not compared, rst_n to the outputs: project 6282.807, hand-off 6672.006

Its paths to registers are equal in both modes.

``make test-handoff-sdc`` again showed the check failing on each bad file::

    pass: moved fails the check: FAIL crpr=0 cfg_address[0] setup: project 110.287, hand-off 105.287
    pass: helper fails the check: Error: helper.sdc, 1 the hand-off constraints source /opt/signoff/sdc.tcl
    pass: ideal fails the check: FAIL crpr=0 level setup: project -37.910, hand-off -143.046

================================================ ==================== ====================
top, func, slow                                  release 1.0           release 1.1
                                                 (runs 9 and 10)       (run 20)
================================================ ==================== ====================
failures                                         0                    0
largest loss of common path credit               61.1 ps               74.6 ps
                                                 (``frame_parity``)    (``frame_done``)
worst clocked slack, project and hand-off        +18.6 and -8.2 ps     +25.3 and +14.1 ps
``rst_n`` to outputs                             listed, 103.4 and     no path
                                                 458.7 ps
partition, largest loss at slow                  32.1 ps               34.0 ps
partition, worst clocked slack                   +21.2 and +21.2 ps    +3.2 and +3.2 ps
================================================ ==================== ====================

Not checked, as in release 1.0: the hand-off constraints were read only by
the router, the timing models were not compared with flat timing, and the
netlists were counted but not simulated.

Release 1.2
-----------

``make views`` was run with 4 threads in run 21's build, at commit b580a30,
and kept run 21's layouts. The check of all twelve hand-off constraint files
passed, on both levels in both modes at the three corners. The LEF and
Liberty of both levels are those that sign-off read in run 21. The
netlists hold 260,742 instances in the partition and 172,983 at the top with
every cell, and 28,052 and 39,982 without fill, decap and tap cells, with
the spare cells. The other checks of release 1.1 above (views written again
and compared byte for byte, Liberty read back at each corner) were not
repeated for release 1.2.

================================================ ====================
top and partition, func, slow                    release 1.2 (run 21)
================================================ ====================
top: failures                                    0
top: largest loss of common path credit          84.4 ps (``frame_parity``
                                                 hold)
top: worst clocked slack, project and hand-off   setup -5.0 and -40.4 ps,
(crpr on)                                        hold +28.1 and +28.1 ps
partition: largest loss at slow                  41.5 ps (``scatter_valid``
                                                 hold)
partition: worst clocked slack (crpr on)         setup +5.5, hold +27.5 ps
================================================ ====================

The check times with the router's own extraction, which reads the top's
worst setup path 5.0 ps short at the slow corner with the project's
constraints, where sign-off's extraction reads +31.9 ps on the same layout.
The hand-off file reads -40.4 ps on that corner, because written numbers
cannot give back common path credit, which is the loss listed above.

Release 1.3
-----------

``make views`` was run with 4 threads in run 22's build, whose layouts equal
run 23's, and the check of all twelve hand-off constraint files passed.
``flow/reports/compare_views.py`` compared every view with release 1.2's
(run 21's build) file by file:

======================================= ======================================================
view                                    against release 1.2
======================================= ======================================================
partition: LEF, Liberty at three        equal, byte for byte
corners, SPEF, netlists, SDC of both
modes at three corners
top LEF                                 equal, byte for byte
top netlists                            changed: the seven new ``change_*`` nets and the 23
                                        changed pin connections
top Liberty at three corners            changed: ``ahb_hprot[1]`` has a load (7.5 fF at
                                        slow) and setup and hold arcs to ``hclk``, and
                                        the arcs through the changed logic moved
top SPEF at three corners               changed: the change's nets and the wires laid again;
                                        the name map is renumbered by the new nets, so most
                                        lines differ
top SDC, func (three corners)           changed: the ``hclk`` reference arrival moved by
                                        0.07 to 0.09 ps, and with it the ``hclk`` port
                                        delays (11 lines each)
top SDC, shift (three corners)          changed: the same arrival, 5 lines each
======================================= ======================================================

The largest loss of common path credit at the top and the check's worst
clocked slacks are those of release 1.2 to the digits given above.

Release 1.4
-----------

``make views`` was run with 4 threads in run 29's build after the release
runs, at commit 91342c6, whose stage inputs are those of fca837d, so only
the physical netlists, the hand-off constraints, their check and the top's
timing models were written again. Two changes made the files and the check
time as sign-off does.

The files set every port budget against a reference pin, the clock pin of
the register that sign-off's helper picks near the mean clock arrival, in
place of a number moved by that register's arrival. A budget then shares the
clock path with the register it launches or captures, and no common path
credit is lost. The writer and both sessions of the check now run in
OpenROAD, loading each level as sign-off does (LEFs, routed DEF, Liberty of
the corner, the level's SPEF), because the router's timer was seen to count
an output budget from the reference pin's early arrival, to add the effect
of inputs that switch together to each arc, and, without the macros' LEFs,
to pick another reference register. The check now compares with the credit
on and off.

Every file passed, and every compared slack was equal to 0.0000 ps with the
credit on and off (2,064 slacks a file in the partition, 1,912 at the top).
The worst clocked slacks at the slow corner with the credit on were +12.9
and +27.4 ps (setup and hold) in the partition's func file and +27.0 and
+24.5 ps in the top's. Sign-off read run 29 at +17.9 and +26.0 ps of setup.
The difference is the extraction, since the views' SPEF is the router's:
on a build with the same stage inputs, the same session given sign-off's own
SPEF read sign-off's figures. ``make test-handoff-sdc`` passed, with the
good file passing and each of five bad files failing:

    moved: FAIL crpr=1 cfg_address[0] setup: project 135.742, hand-off 130.742
    helper: Error: helper.sdc, 1 the hand-off constraints source /opt/signoff/sdc.tcl
    ideal: FAIL crpr=1 level setup: project 12.865, hand-off 27.234
    number: FAIL crpr=1 egress_data[0] setup: project 198.846, hand-off 397.026
    register: FAIL crpr=1 cfg_address[0] setup: project 135.742, hand-off 142.323

These lines are from run 29's build, where the test ended with 6 passed
and 0 failed.

Release 1.5
-----------

Release 1.5 adds the derivative top ``voxel_sorter_w``, which reuses the
partition's views as they are. ``make views`` now builds and checks the same
set of views for every level: the GDS, the LEF, the Liberty at the slow,
typical and fast corners, the netlist and the physical netlist, the SPEF at
the three corners, and the SDC of the func and shift modes at each corner.
The derivative's LEF and timing models are also compared with the base
top's (``make check-dropin-lef`` and ``make check-port-arcs``).

The SPEF is no longer the router's own extraction, which the release 1.4
check found 5 ps from sign-off in the partition. ``flow/views/parasitics.tcl``
extracts each level in OpenROAD as sign-off does: the routed DEF with the
kit's LEFs (and the partition's LEF at the top), the via resistances of the
platform's RC settings set on the cut layers, and ``extract_parasitics``
with the platform's ``rcx_patterns.rules``. The final stage still writes the
router's extraction first. ``make views`` copies it to ``router.spef``, from
which the LEFs and the partition's Liberty are written, so the views that
both tops are built and signed off with never follow the hand-off SPEF.

The rules were run with 3 threads at commit 6064060 on a copy of run 29's
build. The copy's stamps hash the paths of run 29's build folder, so the
first runs held every stage as built (``make -o`` on each stage file). One
later ``make check-port-arcs`` without them rebuilt both levels from
synthesis with the current RTL, at the default 4 threads, and the synthesized
netlists and ``final.def`` of both levels came out equal to run 29's byte for
byte. The figures below are from the hand-off rules run again on that rebuilt
copy, where the partition took 8 minutes and the top 9, most of it in the
twelve SDC files and their checks.

============================= ================== ================== =========================
file (run 29's layouts)       router's SPEF      hand-off SPEF      against sign-off's
                              (bytes)            (bytes)            ``parasitics/SS.spef``
============================= ================== ================== =========================
``sort_partition_slow.spef``  23,671,521         44,352,606         equal but for ``*DATE``
``voxel_sorter_slow.spef``    50,427,266         56,746,651         equal but for ``*DATE``
============================= ================== ================== =========================

The partition's LEF and Liberty and the top's LEF, written again from
``router.spef``, are release 1.4's byte for byte. Written from the hand-off
SPEF instead, the partition's Liberty was also the same at every corner.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

All twelve files passed, with every compared slack equal to 0.0000 ps with
the common clock path credit on and off. The check now reads sign-off's
figures of run 29 (``report.json``) to 0.001 ps at every corner::

    slacks compared: 2064, failures: 0
    worst clocked slack, crpr=1: project setup 17.9270 hold 26.9148, hand-off setup 17.9270 hold 26.9148
    PASS

=============================== =================== =================== ===================
worst setup and hold, crpr on   check, release 1.4  check, release 1.5  sign-off, run 29
(ps)                            (router's SPEF)     (hand-off SPEF)
=============================== =================== =================== ===================
partition, func, slow           +12.9, +27.4        +17.927, +26.915    +17.927, +26.915
partition, func, typical        not recorded        +120.252, +16.156   +120.252, +16.156
partition, func, fast           +155.0, +10.0       +155.501, +9.641    +155.501, +9.641
top, func, slow                 +27.0, +24.5        +26.014, +23.711    +26.014, +23.711
top, func, typical              not recorded        +160.582, +13.834   +160.582, +13.834
top, func, fast                 +195.4, +8.0        +196.233, +7.668    +196.233, +7.668
=============================== =================== =================== ===================

The shift files agree as well. Sign-off's worst shift setup at the top
(+6,353.3 ps at slow, +6,670.0 ps at fast) is the path from ``rst_n`` to an
output, which the check lists apart with the same figures. Its worst
clocked path reads +6,365.4 and +6,682.7 ps.

``make test-handoff-sdc`` passed, with the good file passing and each of the
five bad files failing::

    moved: FAIL crpr=1 cfg_address[0] setup: project 134.932, hand-off 129.932
    ideal: FAIL crpr=1 level setup: project 17.927, hand-off 32.311
    number: FAIL crpr=1 egress_data[0] setup: project 200.108, hand-off 400.410
    register: FAIL crpr=1 cfg_address[0] setup: project 134.932, hand-off 140.967
    6 passed, 0 failed

Its first run came right after the rebuild, whose final stage had put the
router's extraction back in ``views/`` while the good file was still the one
written on the hand-off SPEF. The good file then failed on 2,052 of 2,064
slacks, by up to 0.75 ps, so the check tells apart files written on
different parasitics.

Timing models
~~~~~~~~~~~~~

The top's timing models are written from the hand-off SPEF, so they differ
from release 1.4's, which were timed on the router's extraction. Written
from ``router.spef`` the slow model is release 1.4's byte for byte. The port
arc comparison of the new models against release 1.4's (``PORT_ARC_BASE`` set
to run 29's views) fails 231 port, corner and side pairs:

=========== ========================================== ==========================================
corner      worst setup side (ps)                      worst hold side (ps)
=========== ========================================== ==========================================
slow        +9.02 (``scatter3_data[10]``, late          +12.74 (``frame_release``, hold to
            clock-to-output)                            ``clk``)
typical     +7.29 (``scatter0_data[11]``)               +8.96 (``frame_release``)
fast        +6.57 (``scatter3_data[14]``)               +6.94 (``frame_release``)
=========== ========================================== ==========================================

The late ``clk`` insertion in the models grew by 4.2 to 6.1 ps at slow and
3.9 to 4.3 ps at fast, and ``hclk``'s shrank by less than 0.7 ps. The derivative is therefore compared
with the base top's models from the same commit, which are timed on the same
extraction, and never with release 1.4's models as shipped.

Derivative
~~~~~~~~~~

In run 39, the release's ``make signoff`` from a clean checkout of afbea86,
``make views`` made and checked the views of the three levels. All eighteen
hand-off constraint files passed, six at each level, and each level's check
read sign-off's worst func setup at the slow corner (+17.927 ps in the
partition, +26.014 ps at the base top, +2.298 ps at the derivative, with
1,912 slacks compared at the derivative). ``make check-dropin-lef`` passed:
the size and all 480 pins equal the base top's. ``make check-port-arcs``
failed in every class (``port_arcs_voxel_sorter_w.txt``): up to +279.9 ps on
the setup side and +142.7 ps on the hold side at the slow corner, so the
derivative is not a timing drop-in, which ``signoff/pending`` lists.

Before the derivative's layout existed, the rules were run once on a
stand-in: run 29's top copied to ``build/voxel_sorter_w`` with
its router's SPEF, the level's stage rules added from a scratch makefile and
the base top's constraints named for both modes. All twelve SDC files
passed with the base top's figures, and both drop-in checks passed with no
difference (480 pins compared, every port arc within +0.00 ps).

The checks' own tests passed on run 29's top views::

    make test-dropin-lef: 6 passed, 0 failed
    pass: moved fails the check: FAIL pin ahb_haddr[0]: shapes differ, base M4 rect (0 186.912 0.084 186.936), derivative M4 rect (0 187.056 0.084 187.08)
    make test-port-arcs: 8 passed, 0 failed
    pass: late fails the check: FAIL slow interval_data[0]: late clock-to-output from clk costs +6.00 ps on the setup side

The first run of ``make test-dropin-lef`` failed its direction case. The
parser read the line that names a pin as a statement and so lost every
direction, which the test found.

Not checked: the timing models are written by the router's timer from the
hand-off SPEF and were not compared with flat timing in OpenSTA, the
netlists were not simulated, and the derivative's constraint files must be
named before this part of the Makefile (``voxel_sorter_w_<mode>_SDC``) if
they are not ``constraints/voxel_sorter_w_<mode>.sdc``, as the Makefile now
does for the base top's files.
