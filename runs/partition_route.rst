Partition, first routed run
===========================

The first run of ``sort_partition`` from placement to GDS, at a queue depth
of 8, stopped three times. Each stop and its fix is below.

Router stop on the SRAM pins. Detailed routing ended with DRT-0073 on 516
pins. The SRAMs stand flush with the core, which puts their M4 pins half a
track off the platform's M4 grid, and the router finds no access to a pin off
its tracks. The floorplan now lays the M4 tracks through the pins.

Port buffers. Sign-off's electrical check failed ``port_buffers`` on nine
inputs that went straight into reset gates after repair. The clock tree
stage now puts a protected buffer on every port that still drives logic.

One DRC marker. Sign-off's DRC found one V0.M1.AUX.3 marker on a router M1
wire beside a buffer pin. Detailed routing now starts at M2 and leaves M1 to
the cells (0 um of M1 wire since).

The clock tree first used RVT buffers, which gave 330 ps of insertion over
nine levels. LVT buffers from BUFx4 to BUFx24 with a skew bound of 30 ps give
about 220 ps, near the plan's 230 ps inside a partition.

=================== ========== ========== ====================
figure              first run  after fix  sign-off (after fix)
=================== ========== ========== ====================
router stop         516 pins   none
port buffer misses  9          0
DRC markers         1          0
clock insertion     330 ps     220 ps     211 ps mean at SS
setup slack                    +17.2 ps   +27.9 ps (SS)
hold slack                     +10.7 ps   +10.5 ps (FF)
=================== ========== ========== ====================

The flow times setup and hold at the slow and fast corner together with both
derates on both, so its figures read worse than sign-off's, which loads one
corner at a time.
