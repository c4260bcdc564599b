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
layouts of run 19, the ``make signoff`` of commit 73a5bc2. ``make views`` was
run with 4 threads at commit 2154044, whose flow is the same as 73a5bc2's,
and built both levels from synthesis to their views and constraint checks in
4 min 5 s of wall time, with at most 1.6 GB resident. The rebuilt layouts
are those of run 19:

============== ==================================================================== ======================
level          SHA-256 of ``final.def``                                             run 19's ``final.def``
============== ==================================================================== ======================
sort_partition ``1af1561176b45275a88944689f97ca089ac8bf95d093031aed08e3de6d81905d`` equal
voxel_sorter   ``c478f516d3640a9086bb1a24896ced353a1a45eaec5d86a475166ad9c5f3c541`` equal
============== ==================================================================== ======================

The partition's GDS is equal to run 19's byte for byte. The top's GDS
differs only in the dates of its library and structure headers (305
records). The partition's LEF and its three Liberty files, the netlist and
SPEF of each level and the top's LEF are equal byte for byte to those of
run 19, so the top of run 19 was built and signed off with these partition
views.

View checks
~~~~~~~~~~~

The netlists were counted against the DEF of their level. The partition
has no decap cells, and the top counts each partition as one instance. The
SRAMs are included (4 in the partition, 8 at the top).

================================= ============== ============== ============== ==============
instances                         partition 1.0  partition 1.1  top 1.0        top 1.1
================================= ============== ============== ============== ==============
every cell (physical netlist)     308,654        257,086        199,515        171,111
without fill, decap and tap cells 49,096         27,274         39,267         37,507
================================= ============== ============== ============== ==============

In release 1.1 the physical netlist of each level holds the same cells as
its DEF, master by master, and the netlist holds them without fill, decap and
tap cells (1,879 tap cells in the partition, 9,897 tap and 103,076 decap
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
                                 ``hclk`` at the slow corner)
================================ ============================================================

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

All twelve files passed the check. Every clocked port slack and the worst
clocked slack of each level are equal within 0.01 ps with the common clock
path credit off. With it on, inputs lose at most 0.001 ps and outputs lose
the amounts below. The top's func file at the slow corner reads::

    slacks compared: 2064, failures: 0
    largest loss of common path credit: 43.539 ps (interval_ready setup)
    worst clocked slack, crpr=1: project setup 42.7626 hold 26.4124, hand-off setup 20.4514 hold 26.4124
    worst clocked slack, crpr=0: project setup 16.0372 hold -52.5768, hand-off setup 16.0372 hold -52.5768
    PASS

============== ===== ======== ======== ===================================== =========================
level          mode  slacks   failures largest loss with the credit on         worst clocked setup slack
                                       (slow, typical, fast)                   at slow, crpr on, project
                                                                               and hand-off
============== ===== ======== ======== ===================================== =========================
sort_partition func  2,072    0        49.1 ps (``egress_data[10]`` hold),   +3.6 and +3.6 ps
                                       12.3, 15.9 ps
sort_partition shift 2,072    0        49.1, 12.3, 15.9 ps                   +4,641.7 and +4,625.4 ps
voxel_sorter   func  2,064    0        43.5 ps (``interval_ready`` setup),   +42.8 and +20.5 ps
                                       32.8, 34.4 ps (``frame_busy`` setup)  (``scan_out[27]``)
voxel_sorter   shift 2,064    0        36.1 ps (``scatter2_data[23]``        +6,384.1 and +6,384.1 ps
                                       setup), 19.3, 20.8 ps
============== ===== ======== ======== ===================================== =========================

With the credit off, the worst clocked slack at the slow corner is -36.9 ps
of setup and -24.1 ps of hold in the partition and +16.0 ps and -52.6 ps at
the top, the same from both files.

The partition's loss is the whole spread of the reference register's clock
arrival, 183.6 to 232.7 ps at the slow corner. The register nearest the mean
arrival is now ``u_egress_stage.lane_data[10]``, which itself launches
``egress_data[10]``, so with the project's constraints that path has its
whole clock path in common with the reference pin.

In the func mode ``rst_n`` now reaches no output, since ``test_mode = 0``
cuts the reset bypass cell, and the check lists no path from it. In the
shift mode its paths to outputs are listed and not judged, and the hand-off
file gives them 370.0, 285.9 and 228.3 ps more slack, the early ``clk``
arrival at the top's reference register. Its paths to registers are equal
in both modes.

``make test-handoff-sdc`` again showed the check failing on each bad file::

    pass: moved fails the check: FAIL crpr=0 cfg_address[0] setup: project 115.217, hand-off 110.217
    pass: helper fails the check: Error: helper.sdc, 1 the hand-off constraints source /opt/signoff/sdc.tcl
    pass: ideal fails the check: FAIL crpr=0 level setup: project -36.946, hand-off -142.844

================================================ ==================== ====================
top, func, slow                                  release 1.0           release 1.1
                                                 (runs 9 and 10)       (run 19)
================================================ ==================== ====================
failures                                         0                    0
largest loss of common path credit               61.1 ps               43.5 ps
                                                 (``frame_parity``)    (``interval_ready``)
worst clocked slack, project and hand-off        +18.6 and -8.2 ps     +42.8 and +20.5 ps
``rst_n`` to outputs                             listed, 103.4 and     no path
                                                 458.7 ps
partition, largest loss at slow                  32.1 ps               49.1 ps
partition, worst clocked slack                   +21.2 and +21.2 ps    +3.6 and +3.6 ps
================================================ ==================== ====================

Not checked, as in release 1.0: the hand-off constraints were read only by
the router, the timing models were not compared with flat timing, and the
netlists were counted but not simulated.
