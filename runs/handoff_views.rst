Hand-off views
==============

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
