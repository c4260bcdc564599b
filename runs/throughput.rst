Throughput measurement
======================

The specification asks for an average of at least 3.4 points per cycle over
both passes of a two-camera frame with a road-scene depth distribution, which
puts a six-camera frame at about 125,000 cycles. Three cases are measured:

=================== ======= ======== ======= =====================================
case                cameras points   kept    content
=================== ======= ======== ======= =====================================
``workload``        2       67,584   49,729  front and front-left cameras, road
                                             scene, grid ahead of the vehicle
``six_camera_road`` 6       202,752  143,987 the workload's two cameras and depth
                                             table with four more cameras, grid
                                             centred on the vehicle
``six_camera``      6       202,752  202,752 coverage case, every point kept on a
                                             2 m grid
=================== ======= ======== ======= =====================================

``six_camera_road`` is the specification's six-camera frame. Its cameras are
the workload's pinhole model at the same height (1.5 m) and pitch (2 degrees),
facing 0, 55, -55, 180, 110 and -110 degrees, and its depth bins are the
workload's geometric spread from 1 m to 60 m. The grid has the workload's
0.5 m cells, 64 m by 48 m, but runs from -32 m to +32 m along x instead of
from -8 m, because the rear cameras look behind the vehicle. Each camera then
keeps between 23,636 and 24,464 of its 33,792 points.

Results
-------

================================== ============ ================= ============
cycles                             workload     six_camera_road   six_camera
================================== ============ ================= ============
load                               109          109               109
pass 1 (histogram)                 17,794       52,099            69,723
prefix                             4,114        4,114             4,114
pass 2 (scatter)                   18,062       52,598            77,142
copy                               1,034        1,034             1,034
phase words, copy wait and done    35           35                35
frame_start to frame_done          41,148       109,989           152,157
points per cycle over both passes  3.77         3.87              2.76
================================== ============ ================= ============

The pass lengths are PASS1_CYCLES and PASS2_CYCLES as read over AHB after the
frame. The prefix is the time that the frame controller spends in its prefix
state, the copy is the time for which ``interval_ready`` is low, and the frame
runs from the accepted ``frame_start`` to ``frame_done``. The load, the
prefix, the phase-word broadcasts, the copy wait and the done steps take the
same 4,258 cycles in every case, because they do not depend on the points.

The six-camera road-scene frame takes 109,989 cycles, 12% under the
specification's figure of about 125,000, and averages 405,504 / 104,697 =
3.87 points per cycle over both passes. The figure of 3.4 points per cycle
allows 119,266 cycles for both passes, and the run took 104,697. At the peak
of four points per cycle a pass of 202,752 points takes 50,688 cycles, so
pass 1 runs 2.8% and pass 2 3.8% above the peak bound. The loads are close to
even:

==================================== ============= ================= ============
load                                 workload      six_camera_road   six_camera
==================================== ============= ================= ============
busiest histogram bank (partition,   5,751 (3, 1)  11,624 (1, 0)     32,047 (0, 0)
bank), increments
its share of the kept points         11.6%         8.1%              15.8%
busiest scatter channel, records     12,969 (2)    36,298 (2)        60,928 (0)
its share of the kept points         26.1%         25.2%             30.1%
==================================== ============= ================= ============

An even spread puts 6.25% of the kept points on each bank and 25% on each
channel. The surround frame spreads its points over more of the grid than the
two forward cameras of the workload, so its busiest bank carries less and it
runs nearer the peak.

The ``six_camera`` coverage case takes 152,157 cycles, 22% more than about
125,000. That case is not the road-scene distribution. Its busiest histogram
bank takes 32,047 increments (16%) and its scatter channel 0 takes 60,928
records (30%), so both passes run well below the peak. Before the road-scene
case existed, the six-camera frame was estimated at about 112,900 cycles from
the workload's 3.77 points per cycle. The measured frame is 109,989 cycles.

Throughput testbench
--------------------

``bench/throughput_tb.sv`` runs one frame of a case on the RTL with the
locked testbench's AHB master, scatter sinks and interval reader. It writes
the case's registers and reads each one back, starts the frame, and checks
every scatter record against the case (owner channel, position inside its
cell's interval, each position and point index exactly once, all kept points
by ``frame_done``). It then reads all 2,048 interval words through the
interval port and compares them with the case's table. The sinks are always
ready, so the pass lengths are the design's own. A mismatch, a missing case
file, an unknown control output or a frame past the watchdog (400,000 cycles
by default) ends the run with ``BENCH FAIL`` and a non-zero exit.

The prefix length is not visible at the ports, so the bench reads the frame
controller's state by its hierarchical name (``dut.u_frame_controller.state``)
and counts the cycles in each state. The sign-off command does not run this
bench, and its own testbench keeps to the ports.

``make throughput`` runs the ``six_camera_road`` frame in the simulator. The
whole target takes about 6 s on this machine, compile included, so it is not
part of CI. ``THROUGHPUT_CASE`` selects another case and
``THROUGHPUT_PLUSARGS`` passes options to the bench (``+watchdog=N``). The
run passes only on a zero exit with ``BENCH PASS`` in its log.

The bench repeats the figures that the main testbench printed for
``workload`` and ``six_camera`` (41,148 and 152,157 cycles, with the same pass
lengths and copy), which were run at commit c751f29.

From the ``six_camera_road`` log::

    case six_camera_road: 6 cameras, 202752 points, 143987 kept
    records per channel 35972 36275 36298 35442, busiest channel 2 with 36298 (25.21%)
    busiest bank: partition 1 bank 0 with 11624 increments (8.07%)
    126 register writes read back
    frame records and all 2048 interval words match the case
    controller states: load 109, pass 1 52099, prefix word 8, prefix 4114, pass 2 word 8, pass 2 52598, copy wait 1, copy 1034
    THROUGHPUT pass1 52099
    THROUGHPUT prefix 4114
    THROUGHPUT pass2 52598
    THROUGHPUT copy 1034
    THROUGHPUT other 144
    THROUGHPUT frame 109989
    THROUGHPUT points_per_cycle 3.873
    BENCH PASS

Checks seen to fail
-------------------

Each check was seen to fail once on a bad input, with
``make throughput BUILD=<scratch> THROUGHPUT_CASE=<case>``. The bad cases and
the changed bench were made in a scratch copy of the repository, and none of
them is committed. Every run ended with ``BENCH FAIL`` and a
non-zero exit from the simulator and from make.

========================================= ==================================
bad input                                 check that failed
========================================= ==================================
cells of points 1,364 and 1,365 swapped   scatter record outside its cell's
in a copy of the case                     interval
one end offset of interval word 1,000     case files against each other
changed in a copy of the case
one bit of interval word 1,000 flipped in interval word read back
the bench after the case check
``THROUGHPUT_PLUSARGS=+watchdog=50000``   watchdog
``THROUGHPUT_CASE=no_such_case``          case files present
========================================= ==================================

From those logs, in the same order, with the paths shortened::

    ERROR: bench/throughput_tb.sv:218: 62112500 scatter2 point 1364 of cell 5840 at position 60885 outside 60915 to 60950
    ERROR: bench/throughput_tb.sv:218: 0 case bad_table: interval.hex end offset 66191 of cell 6000 does not match 0 points after 66190
    ERROR: bench/throughput_tb.sv:218: 116386500 interval word 1000 read 40a39028e40a39028e40a39028e, expected 40a39028e40a39028e40a39028f
    ERROR: bench/throughput_tb.sv:218: 50000500 watchdog: still running after 50001 cycles
    ERROR: bench/throughput_tb.sv:218: 0 case files missing in tests/cases/no_such_case/
    ERROR: bench/throughput_tb.sv:240: BENCH FAIL

Commands
--------

The road-scene frame and the repeats of the other two cases ran at commit
eb85692, from the repository's root::

    make throughput
    make throughput THROUGHPUT_CASE=workload
    make throughput THROUGHPUT_CASE=six_camera

The earlier runs of ``workload`` and ``six_camera`` at commit c751f29 used the
main testbench. The file list holds the kit's RVT cell models, the RTL, the
SRAM models and the testbench. Each run was simulated from the repository's
root with the simulator function of the tools include::

    python3 checks/reset_runs.py files --top voxel_sorter \
      --models $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v \
      --rtl rtl/*.sv --macros tb/models/*.v \
      --bench tb/ahb_master.sv tb/interval_reader.sv tb/scatter_sink.sv tb/voxel_sorter_tb.sv \
      --work build/throughput --output build/throughput/files.f
    make -f tools/tools.mk --eval 'throughput: ; $(call simulate,build/throughput/files.f,voxel_sorter_tb,+test=$(RUN))' \
      throughput RUN=workload
    make -f tools/tools.mk --eval 'throughput: ; $(call simulate,build/throughput/files.f,voxel_sorter_tb,+test=$(RUN))' \
      throughput RUN=six_camera

Sign-off's bench, which builds the testbench in Verilator, ran both as
``test=workload`` and ``test=six_camera`` and printed the same counts (16 of
16 items passed)::

    signoff run signoff/voxel_sorter.toml --only bench -j 3 --out build/signoff-bench

From the ``workload`` and ``six_camera`` logs of the main testbench::

    frame 1 (workload): 67584 points, 49729 kept, pass 1 17794, pass 2 18062, frame_start to frame_done 41148 cycles
    frame 1: copy 1034 cycles with interval_ready low, 4258 cycles outside the passes and the copy
    FIGURE points_per_cycle 3.77
    frame 1 (six_camera): 202752 points, 202752 kept, pass 1 69723, pass 2 77142, frame_start to frame_done 152157 cycles
    frame 1: copy 1034 cycles with interval_ready low, 4258 cycles outside the passes and the copy

Not checked
-----------

The throughput was measured on the RTL only. The netlists run the main
testbench in sign-off's gate simulation, which was not run for this record,
and the throughput bench was not run on a netlist. The road-scene depth
distribution is the model's, not recorded camera data. Scatter back-pressure
from the shared SRAM is not part of these figures.
