Queue depth 4
=============

The bank queue depth is chosen nearest the planned partition size among the
depths at which the workload holds 3.4 points per cycle. Synthesis and the
workload run gave:

======= ================= ==================
depth   synthesized cells points per cycle
======= ================= ==================
4       26,349            3.77
8       28,519            3.81
16                        3.83
======= ================= ==================

Both depths are over the planned 24,000 cells, so the smallest depth, 4, is
nearest. The partition and the top were rebuilt from synthesis at depth 4.

====================== ============ ============
figure                 depth 8      depth 4
====================== ============ ============
placed cells           49,769       45,671
routed cells                        49,092
setup, sign-off (SS)   +27.9 ps     +27.0 ps
hold, sign-off (FF)    +10.5 ps     +9.9 ps
die                    208.2 x 83.7 205.2 x 83.7 um
====================== ============ ============

The whole sign-off of the partition at depth 4 passed 27 of 28 checks. The
one miss was ``record``, because ``runs/signoff.csv`` had no row yet.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    ERROR record       0 of 1 items passed
    figures: ... setup_slack_ns=0.026984 hold_slack_ns=0.009906 power_mw=27.602
