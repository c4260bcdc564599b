Throughput measurement
======================

The specification asks for an average of at least 3.4 points per cycle over
both passes of a two-camera frame with a road-scene depth distribution, which
puts a six-camera frame at about 125,000 cycles. The testbench's ``workload``
run sorts such a frame (case ``workload``, 67,584 points of which 49,729 are
kept). The ``six_camera`` run sorts the six-camera coverage case, which keeps
all 202,752 points on a 2 m grid. Both runs were simulated on the RTL at commit
c751f29. Its RTL is that of the frozen design, and its testbench prints the
copy length beside the pass lengths.

Results
-------

================================== ============ ============
cycles                             workload     six_camera
================================== ============ ============
load                               109          109
pass 1 (histogram)                 17,794       69,723
prefix                             4,114        4,114
pass 2 (scatter)                   18,062       77,142
copy                               1,034        1,034
phase words, copy wait and done    35           35
frame_start to frame_done          41,148       152,157
points per cycle over both passes  3.77         2.76
================================== ============ ============

The pass lengths are PASS1_CYCLES and PASS2_CYCLES as the testbench reads
them. The copy is the time for which ``interval_ready`` is low. The frame runs
from the accepted ``frame_start`` to ``frame_done``, and the workload's frame
matches the 41,148 cycles to which the testbench pins it. The load, the
prefix, the phase-word broadcasts, the copy wait and the done steps are not
visible at the ports, so the testbench prints them as one figure (4,258 cycles
in both runs). That figure was split by a monitor bound into
``frame_controller`` for this measurement, which read the controller's state
and is not committed. These steps take the same time in both runs because they
do not depend on the points.

The workload averages 135,168 / 35,856 = 3.77 points per cycle over both
passes, 11% above the required 3.4. The requirement allows 39,755 cycles for
both passes, and the run took 35,856.

The ``six_camera`` frame took 152,157 cycles, 22% more than about 125,000.
That case is not the road-scene distribution. Its busiest histogram bank
takes 32,047 increments (16% of them, against 6.25% for an even spread) and
its scatter channel 0 takes 60,928 records (30%, against 25%), so both passes
run well below the peak of four points per cycle. The testbench has no
six-camera frame with the road-scene distribution, so the specification's
six-camera figure is not measured. At the workload's 3.77 points per cycle
and with the same 5,292 cycles outside the passes, such a frame would take
about 112,900 cycles, which is an estimate and not a run.

Commands
--------

The file list holds the kit's RVT cell models, the RTL, the SRAM models and
the testbench. Each run was simulated from the repository's root with the
simulator function of the tools include::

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

From the ``workload`` and ``six_camera`` logs::

    frame 1 (workload): 67584 points, 49729 kept, pass 1 17794, pass 2 18062, frame_start to frame_done 41148 cycles
    frame 1: copy 1034 cycles with interval_ready low, 4258 cycles outside the passes and the copy
    FIGURE points_per_cycle 3.77
    frame 1 (six_camera): 202752 points, 202752 kept, pass 1 69723, pass 2 77142, frame_start to frame_done 152157 cycles
    frame 1: copy 1034 cycles with interval_ready low, 4258 cycles outside the passes and the copy

The throughput was measured on the RTL only. The netlists run the same
testbench in sign-off's gate simulation, which was not run for this record.
