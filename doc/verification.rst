Verification
============

The design is verified by one self-checking testbench of ``voxel_sorter``,
written from the specification and the interface description, against a
reference model of the specification. The same testbench tests the four
partitions where they stand and the derivative ``voxel_sorter_w``, and the
sign-off command runs it on the RTL, on the synthesized and final netlists,
for coverage and against mutants.

Both products
-------------

The testbench instantiates ``voxel_sorter`` as ``dut``, or ``voxel_sorter_w``
when it is compiled with the define ``VOXEL_SORTER_W``. The two tops have the
same ports, registers and function, so every run, case and check applies to
both unchanged. The derivative's design description and its sign-off
configuration set the define for the testbench and for the second bench, and
the base's set none, so sign-off runs the same twelve runs and the same five
runs of the second bench on each product. The bench never names an instance
inside ``dut``, and the bound assertions attach by module, so they hold in
the derivative below its extra level ``u_voxel_sorter``.

Each SRAM has a model of the project's own in ``tb/models/``
(``fakeram_256x64``, ``fakeram_256x128`` and the derivative's
``fakeram7_256x256``). A write stores the word, and the read data goes
unknown at an edge without a select. The kit's models OR each write into the
old word, so they cannot stand in for the histogram banks or the interval
table.

Reference model and cases
-------------------------

``model/voxel_model.py`` computes, bit for bit, each point's ego coordinates
and cell or drop, the histogram, the start and end offsets and the interval
table, and checks a set of scatter records for exactness. ``model/make_cases.py``
writes the cases under ``tests/cases/``, and ``model/test_voxel_model.py``
checks the model against hand-worked points, the numbering ranges, the
division by three and the half-open bounds, and is seen to fail on planted
errors.

=================== ======= ======== ======= ============================================
case                cameras points   kept    purpose
=================== ======= ======== ======= ============================================
``workload``        2       67,584   49,729  road scene, depth 1 m to 60 m, 0.5 m cells
``six_camera``      6       202,752  202,752 largest position 202,751, height window
                                             fitted to the points
``six_camera_road`` 6       202,752  143,987 road scene of ``workload`` over six cameras,
                                             grid centred on the vehicle
``one_camera``      1       33,792   33,792  largest position 33,791
``one_cell``        1       33,792   33,792  every point in one cell
``one_bank``        1       33,792   22,528  every kept point in one bank of one
                                             partition, three cell rows per depth bin
``bounds``          3       101,376  57,024  minimum, maximum minus one LSB and maximum
                                             on each axis
``word_hazard``     1       33,792   33,088  the last pass-1 and first pass-2 point of
                                             every partition in one bank word
``random_small``    1       33,792   5,799   random parameters, saturation kept
=================== ======= ======== ======= ============================================

Testbench runs
--------------

Each run ends with ``BENCH PASS`` or ``BENCH FAIL``. Every frame's records
are checked against the case (owner channel, position inside the cell's
interval, each position and point index exactly once), and all 2,048 interval
words are read back through the interval port. The review's findings map to
the runs as the review table shows. Cycle counts are from the runs of
``voxel_sorter_w`` at a queue depth of 4 in release 1.5, and the base's runs
take the same counts.

======================== ========== ===============================================
run                      clk cycles checks beyond the scoreboard
======================== ========== ===============================================
``workload``             47k        ``FIGURE points_per_cycle``, frame length pinned
``six_camera``           166k       largest position, IGNORED_STARTS saturation,
                                    the directed interval reads
``back_to_back``         95k        reads every cycle through the copy, release
                                    timing, starts while busy
``one_cell``             88k        scatter ready low for 10,000 cycles in pass 2
``one_bank``             111k       the same on one bank
``bounds``               139k       CAMERA_COUNT 0 and 7 with read-back, every
                                    height saturated at ``Z_MAX``
``backpressure``         32k        every channel held from the start of pass 2,
                                    random stalls of 1 to 8 cycles, one channel held
                                    for 2,000 cycles at the end
``core_reset``           902k       ``rst_n`` in mid-traffic, transfers after the
                                    first edge, ``frame_start`` swept over edges 1 to
                                    274, first access after reset, ``rst_n`` in each
                                    of 48 consecutive cycles of pass 2, a reset
                                    through the test mode bypass
``ahb_reset``            28k        ``hresetn`` in each cycle of a write handshake
``both_resets``          77k        both resets together, ``rst_n`` in a read
                                    handshake
``ahb_errors``           168k       error responses, zero-wait accesses, load-phase
                                    hold, then a core reset and the user access
                                    steps (Privileged writes)
``word_hazard``          53k        the held word across pass and frame boundaries
======================== ========== ===============================================

The twelve runs took 32.7 s together in the sign-off's simulator at the
partition level and 32.1 s at the top, of which ``core_reset`` took 15.6 s
and 14.9 s and ``ahb_errors`` 2.8 s and 2.6 s, in the function runs named in
the sign-off table below. The second bench added 25.1 s and 26.8 s with
coverage taken, so each level's runs take about a minute. The times follow
the machine's load. Before the user access steps were added, the twelve runs
took 35.2 s and 30.2 s. On the gate-level netlists the run is far slower.
The partition's gate-level check (``--only gatesim -j 6``, on the netlists
of the partition's build at that time) passed 24 of 24 items in 503 s, with
each ``core_reset`` run taking 100 s to 167 s. That check predates the user
access steps, which have not been run on a netlist, and the top's gate-level
check was not run. The workload gives 3.77 points per cycle at a queue depth
of 4, against 3.4 required.

A separate throughput testbench, ``bench/throughput_tb.sv``, runs one
frame of a case with every scatter sink always ready, checks the records and
the interval table as the main testbench does, and prints the cycles of each
phase. ``make throughput`` runs it on ``six_camera_road`` in about 6 s
outside CI. The frame takes 109,989 cycles at 3.87 points per cycle
(``runs/throughput.rst``).

The last part of ``core_reset`` covers a reset that falls inside a ray unit's
coefficient sequence. The sequence is nine cycles long and repeats every 48
cycles while points flow. A valid flop of the multiplier pipeline that left
reset in the wrong state would corrupt the first ray of the next frame, and
only after a reset in one of those cycles. After a whole frame, whose pass 1 length
(``PASS1_CYCLES``) and first record time are taken as the reference, the run
starts 48 frames of the ``random_small`` case and resets each one in pass 2,
300 cycles after the reference's first record time in the first frame and
one cycle later in each frame after it. Each frame after a reset must repeat
the reference pass 1 length, and its pass 2 records are checked until the
next reset. A whole frame with the table read-back follows the last reset.

Directed interval reads
~~~~~~~~~~~~~~~~~~~~~~~

An interval read chooses the SRAM and, in the derivative, the half of its
256-bit word from the registered address. Reads back to back across a half,
an SRAM or a row are therefore read in pairs after the table sweep of
``six_camera``, whose table is the fullest of the cases. The interval reader
issues 2,048 pairs, each at two consecutive edges with an idle cycle after
it:

=================== ====================== =====================================
pairs               reads                  what changes between the two reads
=================== ====================== =====================================
1,024               2k, then 2k + 1        the half in the derivative, the SRAM
                                           in the base
1,023               2k + 1, then 2k + 2    the SRAM, and the row every fourth
                                           pair
1                   2047, then 0           the SRAM and the row, at the wrap
=================== ====================== =====================================

A pair counts only when ready takes both reads back to back, and each of the
4,096 words is checked against the case like any other read. The run fails
unless all 2,048 pairs are taken and every word matches. In ``six_camera``
the two words differ in 350 of the first kind of pair and 363 of the
second, and in the last. A read of the wrong half can show only in those.

``tests/interval_pairs/run.sh`` is the bad input of these reads. It runs
``six_camera`` in a copy of the testbench that reads the pairs without the
sweep before them, through the own reset-run check in the simulator, on a
copy of the RTL whose read port takes the half of each word from the address
of the read after it. Each product failed with 20 wrong words (the error
limit), and both passed with the unchanged RTL, in 34 s for the four runs.
The base's wrong words read unknown, because the SRAM of the other half was
not selected.

Test mode reset and full top buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``test_mode`` high, ``rst_n`` reaches the logic and the port gates
through the bypass cells of the reset synchronizer alone. ``core_reset``
ends with such a reset: ``test_mode`` rises while the reader reads every
cycle, ``rst_n`` falls at a falling edge of ``clk``, and an eighth of a cycle
later, before any rising edge, every port must be closed. ``test_mode`` falls again while
``rst_n`` is low, so the release runs through the synchronizer as in
functional mode, and a whole frame follows. The bench's reset model follows
``rst_n`` at once while ``test_mode`` is high.

``backpressure`` holds every scatter channel from the start of pass 2 until
each one shows a record, and for 2,000 cycles more, with no record taken and
no ``frame_done``, so every partition must stop on its credits behind a full
top buffer. Before this, a full top buffer was met only on channels 0 and 1.

Saturated heights
~~~~~~~~~~~~~~~~~

``bounds`` ends with a frame that the bench derives from ``one_camera``
instead of a case file. Each camera's height row of the matrix becomes
(0, 0, 1.0) and its height translation 0x7FFFFF, so ego(z) is depth(d) plus
2^23 - 1 before saturation. Every depth of the case is positive, so every
height saturates at 0x7FFFFF, which equals ``Z_MAX``, and the half-open bound
drops every point. ``Z_MIN`` is 0x7FFF00. The bench expects no record and an
interval table of zeros, which follows from the specification alone. A
saturated height that loses any of bits 7 to 0 falls inside the window and is
kept, and its first pass 2 record fails the run. The frame adds 22,254 cycles
from ``frame_start`` to ``frame_done``.

Privileged writes
~~~~~~~~~~~~~~~~~

From block version 2.0 a write with ``ahb_hprot[1]`` low (a user write) must
end with ERROR and change nothing. The master drives ``ahb_hprot`` for each
transfer, privileged by default, and the bench's checker predicts ERROR for
every user write, with exactly one wait state, since the slave refuses it in
the address phase. The user access steps run after a core reset at the end
of ``ahb_errors``, and alone as the run ``user_access`` of the second bench.
Every register is read back with a privileged read after the user writes.
The slave's own registers (ID and LOCAL_STATUS) are both read-only, so the
read-write registers that user writes are aimed at are those of the register
file.

=========================== ====================================================
step                        transfers and checks
=========================== ====================================================
every offset                a user write to each of the 1,024 word offsets of
                            the window with random upper address bits, and of
                            every other size to X_MIN, then every register read
                            back at its old value
user reads                  every register read with ``ahb_hprot[1]`` low,
                            served as before, and unlisted offsets ending with
                            ERROR
back to back                24 pipelined transfers: user writes behind a write
                            handshake, a read handshake, a zero-wait read and
                            an ERROR, privileged transfers behind user writes,
                            IDLE and BUSY with either privilege, and a user
                            write to another slave
random traffic              about 520 transfers in three parts (core idle, in
                            a frame, after the resets), with ``ahb_hprot``,
                            ``ahb_hburst``, size, type, select and offset drawn
                            for each
load phase                  a user write issued with ``frame_start`` ends
                            with ERROR after one wait state, a privileged
                            write behind it waits for the broadcast, and a
                            user write behind that one ends with ERROR as
                            soon as it is sampled
frame phases                a user write after each FRAME_STATUS read through a
                            whole frame (pass 1, prefix, pass 2 and copy, the
                            done phase only where a read meets it), with
                            IGNORED_STARTS kept
core in reset               user writes to every kind of register while
                            ``rst_n`` is held low for 400 ns
after ``rst_n``             a user write sampled in each of the first eight
                            ``hclk`` cycles after ``rst_n`` rises, each with a
                            privileged write behind it
after ``hresetn``           a user write and a user ID read sampled in the
                            first ``hclk`` cycle after ``hresetn`` rises
ID                          0x0002_0000 at both privileges
=========================== ====================================================

The bench samples the bus to confirm the cycle in which each of the
post-reset user writes is taken. A whole frame of the restaged case ends the
steps.

Scatter output stage
~~~~~~~~~~~~~~~~~~~~

From release 1.6 each scatter channel leaves the top through two registers,
the output register and a skid register behind it, and the top buffer pops
on registered state alone (design review B-1). The testbench is unchanged.
``backpressure`` stalls every channel at random, and it, ``one_cell`` and
``one_bank`` hold channels for thousands of cycles with both registers full.
Six assertions in the stage check what the ports do not show. The two of
release 1.5 (``record_held`` and ``no_push_when_full``) stay.

With every sink always ready the stage moves each record in the same cycle
as release 1.5's, and ``make throughput`` at commit df8c622 gives release
1.5's cycle counts for ``workload``, ``six_camera_road`` and ``six_camera``
(41,148, 109,989 and 152,157 cycles). In the simulator's ``backpressure``
run, whose last hold starts from the count of records seen, pass 2 took
12,212 cycles against 12,208 with release 1.5's stage.

====================== ============================================ ================================ ================
assertion              property                                     fault that fails it first        run
====================== ============================================ ================================ ================
``skid_behind_output`` the skid register is full only while the     skid valid set, not cleared, by  ``both_resets``
                       output register is                           reset
``skid_held``          a skid record stays while ready is low       the buffer popped into a full    ``backpressure``
                                                                    skid register
``skid_to_output``     a skid record moves up when the held record  the output register loaded from  ``backpressure``
                       is taken                                     the buffer alone
``pop_to_output``      a popped record enters the output register   the output register loaded from  ``backpressure``
                       when that register is free or taken          the skid register alone
``pop_to_skid``        a popped record enters the skid register     the skid register loaded from    ``backpressure``
                       while the output register is held            the pin register
``full_rate``          valid stays high after a record is taken     the buffer popped only into an   ``backpressure``
                       while another one waits                      empty output register
====================== ============================================ ================================ ================

``make test-scatter-stage`` plants each fault in a copy of the RTL in the
build folder and runs the named run of the base top through the own
reset-run check in the simulator. It requires that assertion to be the first
to fail, and the unchanged RTL to pass both runs. The testbench holds the
design's assertions off until the first reset has been released, so the
fault of the reset value shows only at the later resets of ``both_resets``.
The testbench's own checks fail the same runs on the first five faults. The
last one halves the channel's rate and breaks no record, so in
``backpressure`` only ``full_rate`` sees it, but ``workload`` fails on its
pinned frame length (pass 2 took 28,863 cycles against 18,062). The
structural rule, that
``scatterN_ready`` never reaches the pop, is not a simulation property. It is
shown on the synthesized netlist, where the pin's cone ends at the stage's
registers and clock gates (design review B-1).

Bound assertions
----------------

The sign-off command does not let the testbench reach inside the design, so a
second bench, listed as an extra bench in both sign-off configurations,
compiles the same testbench with ``tb/design_assertions.sv``. That file binds
assertions to inner signals of eight modules. The second bench runs
``core_reset`` with seed 7, ``both_resets`` with seed 3, ``ahb_reset`` with
seed 4, ``ahb_errors`` with seed 5 and ``user_access`` with seed 6. It counts
in the coverage and mutant checks, and a run of it that fails makes the
coverage check fail. The binds
attach only where a module stands as RTL. A mutant run flattens the mutated level, so there they
check only the modules outside it.

The three assertions on ``ahb_slave`` check the privileged write rule: a
user write gets the two-cycle ERROR in the cycle after it is accepted, and
no register file request starts for it. Each of the others states a property
of the unmodified design on which the reason for a surviving mutant rests
(next section). Each was seen to fail on a copy of the RTL, made outside the
repository, with the fault below, in the run named:

============================ ==================== ======================================== ===============
assertion                    module               fault that made it fail                  run
============================ ==================== ======================================== ===============
``miss_written_back``        ``histogram_bank``   miss write-back addressed to the         ``workload``
                                                  increment's row
``no_increment_in_clear``    ``histogram_bank``   clear restarted at every phase word      ``both_resets``
``no_table_access_in_clear`` ``histogram_bank``   clear restarted at every table write     ``workload``
``no_input_as_reset_ends``   ``channel_pipeline`` table port's read valid set, not         ``both_resets``
                                                  cleared, by reset
``idle_ray_unit_quiet``      ``ray_unit``         ``done`` left set when the ray is taken  ``workload``
``depth_address_idle``       ``parameter_table``  broadcast address set to word 80 between ``workload``
                                                  broadcasts
``no_broadcast_in_done``     ``frame_controller`` ``DONE_WORD`` left at once and ``DONE``  ``workload``
                                                  held for a broadcast end
``no_sum_as_reset_ends``     ``quantizer``        quantizer reset cut to the first cycle   ``both_resets``
                                                  of each partition reset
``error_held``               ``register_file``    acknowledge ORed into the error term     ``ahb_errors``
``user_write_error``         ``ahb_slave``        privileged term left out of ``legal``    ``user_access``
``user_write_no_request``    ``ahb_slave``        privileged term left out of ``legal``    ``user_access``
``error_second_cycle``       ``ahb_slave``        ``ahb_hresp`` cleared in the second      ``user_access``
                                                  ERROR cycle
============================ ==================== ======================================== ===============

The faults of the two assertions added in release 1.5 stay runnable as
``tests/clear_access/run.sh`` and ``tests/channel_reset/run.sh``. Each copies
the RTL into the build folder, plants its fault in the copy, and runs the
named run of the base top with the bound assertions through the own
reset-run check in the simulator. It requires that assertion to be the first
to fail, and the unchanged RTL to pass. With the clear restarted, the
prefix's accesses after its first write meet the clear (8,176 failures).
With the read valid set in reset, which ends three cycles after the
channels' reset, every channel's read pipeline sees its input valid high at
the end of each core reset (60 failures), although the run's own checks
still pass.

Sign-off of the function
------------------------

The figures below come from ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants -j 4`` at both levels on commit 8e19b28
(block version 2.0). An earlier run on commit d8a83fa, which differs only by
an unused bench variable, gave the same figures. Both benches count in the coverage and mutant figures,
and the design's own bench alone gives the same figures.

=============== ================ ================ ==============================
item            top              partition        bar
=============== ================ ================ ==============================
bench           12 of 12 runs    12 of 12 runs
second bench    5 of 5 runs      5 of 5 runs
line coverage   99.6%            100%             90%
branch coverage 98.9%            98.8%            90%
mutants, all    27 of 30         27 of 30         26 of 30
control mutants 20 of 20         19 of 20         14 of 20
=============== ================ ================ ==============================

The draw of these runs put no mutant on the logic that block version 2.0
changed (the privileged term of the slave's ``legal`` and the connection of
``ahb_hprot[1]``). Seven mutants of that logic were therefore made by hand,
each in a copy of the RTL outside the repository, and the design's own bench
failed on each in its ``ahb_errors`` run:

=============================================== ==============================================
mutant                                          first failure
=============================================== ==============================================
privileged term stuck at 1 (the rule of 1.0)    user write of CAMERA_COUNT ended OKAY
privileged term stuck at 0                      privileged write of CAMERA_COUNT ended ERROR
privileged term inverted                        privileged write of CAMERA_COUNT ended ERROR
``ahb_hwrite`` stuck at 1 in the write term     privileged read of LOCAL_STATUS ended ERROR
read-only OR user term made an AND              privileged write of ID ended OKAY
``ahb_hprot[0]`` connected for ``ahb_hprot[1]`` user write of CAMERA_COUNT ended OKAY
BLOCK_VERSION bit 16 inverted                   ID read 0x0003_0000
=============================================== ==============================================

Every survivor was examined. Mutant P90 (a matrix element's write enable)
survived because the six-camera case kept every point whatever its height,
and is caught since its height window was fitted to the points. Mutant P16
(the ray unit's select valid flop comes out of reset at 1) was a real fault
that the testbench missed, since it shows only when a core reset falls in one
cycle of a ray's coefficient sequence and a frame follows. The ray sequence
resets of ``core_reset`` catch it at one of the 48 offsets, where pass 1 runs
10 cycles short and the first pass 2 records fall outside their cells.

The others change no output of the assembled design. Each reason rests on a
property of the unmodified design that an assertion of the second bench
checks over its five runs. That is a simulation check and not a proof, and
the mutants stay survivors in the counts above, because the mutant runs
flatten the mutated level and no assertion attaches there.

======== ==================================== ======================================== ==========================
mutant   change                               reason it changes no output              assertion
======== ==================================== ======================================== ==========================
P2       bank 1's SRAM write on during a      the wrong word is rewritten with the     ``miss_written_back``
         miss                                 right one in the next cycle, before any
                                              read, since the SRAM returns the old
                                              word in a write cycle
P12      point path clock gate held open      an idle point path holds every valid     ``idle_ray_unit_quiet``
                                              bit and the ray unit's ``done`` low, so
                                              only data registers that are reloaded
                                              with their valid take the extra edges
                                              (the other stages' busy terms are their
                                              valid bits)
P22      bank 1 takes increments during the   no increment can exist during the clear  ``no_increment_in_clear``
         clear                                after reset
P92      depth entries 44 and 45 written on   a depth address stands without a write   ``depth_address_idle``
         an address alone                     only between frames, and every frame's
                                              load rewrites the entry before a point
                                              is generated
top 18   a state bit in the prefix start      no broadcast ends in ``DONE``, the extra ``no_broadcast_in_done``
         decode                               state
top 24   the quantizer's valid flop loses its its input valid is low at the last edge  ``no_sum_as_reset_ends``
         reset                                of every reset, so the flop is cleared
                                              all the same
top 25   the error flop loads every cycle     its inputs hold while the request is     ``error_held``
                                              acknowledged, and the AHB side takes it
                                              only then
======== ==================================== ======================================== ==========================

Weaknesses of these checks:

* An assertion holds only over the second bench's runs. How often each one's
  condition was met was not measured. A depth address without a write, for
  example, arises only when a core reset falls in a load broadcast, which
  only the reset sweeps of ``core_reset`` can bring about.

* The reason for P2 also rests on the SRAM returning the old word when it is
  written. The project's model and the kit's Verilog model do, and nothing
  else was checked.

* The ray sequence resets assume that the sequence repeats every 48 cycles
  in pass 2 of the ``random_small`` case. A change to the point rate would
  need the sweep's length and start to follow it.

* The privileged write rule is checked by simulation alone, with about 520
  random transfers in each run that holds the user access steps, and no
  formal proof of it was run. A user write in the done phase, which lasts a
  few cycles, was met in 3 of 12 seeds of ``user_access`` that were tried,
  and not with seed 6, which the second bench runs.

* No formal proof was run for any survivor. An attempt to prove the
  ``DONE`` property with SBY stopped at the RTL's own concurrent assertions,
  which the formal front end rejected.

Release 1.5
~~~~~~~~~~~

The figures below come from ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants -j 2`` on commit 8c3ddda, for the
derivative, the base and the partition. The base's RTL was proved equal to
release 1.4's (record "Partition equivalence proof", section "Base RTL
against release 1.4 (release 1.5)").

=============== ================ ================ ================ ==============================
item            voxel_sorter_w   voxel_sorter     sort_partition   bar
=============== ================ ================ ================ ==============================
bench           12 of 12 runs    12 of 12 runs    12 of 12 runs
second bench    5 of 5 runs      5 of 5 runs      5 of 5 runs
line coverage   99.6%            99.6%            100%             90%
branch coverage 98.9%            98.9%            98.8%            90%
mutants, all    30 of 30         27 of 30         27 of 30         26 of 30
control mutants 18 of 20         20 of 20         19 of 20         14 of 20
runs together   36.9 s           39.3 s           41.6 s           40 s
=============== ================ ================ ================ ==============================

The derivative's ``design`` item fails on one file, its flow settings
(``flow/voxel_sorter_w/settings.tcl``), which the derivative's flow adds.
The base's figures and its three survivors (top 18, 24 and 25) are those of
release 1.4 above, and so are the partition's (survivors P2, P12, P22 and
P92), so the new tests and the parameter changed none of them. The
derivative's two survivors are 105 and 106 (below).

The partition's runs exceeded the 40 s of the specification's bench limit,
and its bench item noted it. The three runs were made one after another at a
load average of 10 to 16 on the 15 cores, and ``core_reset`` alone took
16.2 s, 16.7 s and 18.9 s in them. The saturated heights frame costs little:
run back to back on the derivative, ``bounds`` took 2.26 s and 2.50 s
without it and 2.60 s and 2.56 s with it. The derivative's twelve runs, one
after another on one core at a load average of about 11, took 39.7 s. Before
the frame, at a lower load, they took 31.9 s, of which ``core_reset`` took
14.7 s. No run of the bench on a quiet machine was made, so whether the
partition's runs stay under 40 s there is not shown.

The derivative's first run, on commit 3037e9b before the all-channel hold
and the test mode reset, caught 28 of 30 and 17 of 20. Its five survivors and
what answered them:

======== ======================================= ======================================================
mutant   change                                  answer
======== ======================================= ======================================================
10       the input of the reset synchronizer's   caught since by the test mode reset of
         bypass inverter (``test_mode``) stuck   ``core_reset``
         at 0
21       bit 5 of the positive saturation value  caught since by the saturated heights frame of
         cleared in partition 1's quantizer      ``bounds`` (below)
105      the valid flops of channel 3's read     survives: the input valid is low at the last two
         pipeline without their reset            edges of every reset, so the flops are cleared all
                                                 the same; bound assertion ``no_input_as_reset_ends``
106      bit 2 of partition 3 bank 0's clear     survives: the clear still writes each of the 256 rows
         row counter inverted at its output      once in the same 256 cycles, in another order within
                                                 each group of eight rows, and no access meets it (below);
                                                 bound assertions ``no_table_access_in_clear`` and
                                                 ``no_increment_in_clear``
107      partition 2's scatter stage sends       caught since by the all-channel hold of
         without a credit                        ``backpressure``
======== ======================================= ======================================================

Mutant 21 sits on the saturation arm of the height (ego(z)) in partition 1's
quantizer, not on the in-range arm. Synthesis folds the two saturation
values into one bit that selects 0x800000 or 0x7FFFFF and copies it into
bits 21 to 0, and the mutant clears bit 5 of that copy. Only a height that
saturates upwards changes, from 0x7FFFFF to 0x7FFFDF, and that point is then
kept when ``Z_MIN`` is at most 0x7FFFDF and ``Z_MAX`` above it. A correct
saturated height is never below ``Z_MAX``, so no case keeps such a point,
and none has ``Z_MAX`` within 32 LSB of 0x7FFFFF. The cases are written by the
model and were not changed, so the bench derives the frame of saturated
heights (section "Saturated heights") from ``one_camera``. In the mutant
run, records of points 540 onwards arrive in pass 2 although every point is
dropped, and the run fails at the error limit.

Mutant 106 changes only the order of the clear after reset. The counter
shows its stored value with bit 2 inverted and counts on from what it shows,
so each group of eight rows is written in the order 4, 1, 6, 3, 0, 5, 2, 7,
every row once, and the clear ends after 256 cycles on row 255 as before.
The SRAM therefore holds zeros in every row and its read port the same word
when the clear ends. A difference could reach an output only through an
access to the bank while the clear runs. Increments cannot arrive then
(``no_increment_in_clear``), and table accesses come only from the prefix and
the copy, which the frame controller starts after it has left its clear
state, and it leaves that state only when every partition reports idle,
which includes every bank's clear. ``no_table_access_in_clear`` checks the
latter over the second bench's runs, which is a simulation check and not a
proof. A core reset during the clear restarts it from row 0 in both designs.
Mutants 105 and 106 stay survivors in the counts above, because the mutant
runs flatten the mutated level and no assertion attaches there.

The gate-level check of every level ran in run 39, the release's sign-off
(``runs/README.rst``): 24 of 24 items passed at ``sort_partition``, at
``voxel_sorter`` and at ``voxel_sorter_w``, on the synthesized netlists with
the SRAMs' own models. Its verdicts came 1,740 s, 1,204 s and 1,198 s into
the three runs.

Release 1.6
~~~~~~~~~~~

The figures below come from ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants -j 6`` on commit df8c622, which holds the
two-entry scatter output stage, at the two products and at the partition.

=============== ================ ================ ================ ==============================
item            voxel_sorter_w   voxel_sorter     sort_partition   bar
=============== ================ ================ ================ ==============================
bench           12 of 12 runs    12 of 12 runs    12 of 12 runs
second bench    5 of 5 runs      5 of 5 runs      5 of 5 runs
line coverage   99.6%            99.6%            100%             90%
branch coverage 98.9%            98.9%            98.8%            90%
mutants, all    30 of 30         27 of 30         27 of 30         26 of 30
control mutants 18 of 20         20 of 20         19 of 20         14 of 20
runs together   45.3 s           43.0 s           42.0 s           40 s
=============== ================ ================ ================ ==============================

Every figure and survivor is that of release 1.5 (top 18, 24 and 25, the
derivative's 105 and 106, and the partition's P2, P12, P22 and P92, with the
reasons above). The draw put three mutants on the stage, and all three were
caught: the credit stuck at 0 (``voxel_sorter``), the pin register's reset
value inverted (``voxel_sorter``), and the buffer's empty flag inverted in
the pop (``voxel_sorter_w``). The stage's assertions held in every run of
both benches, since the bench's simulator checks them. The runs took more
than the 40 s of the bench limit, which the bench item notes, at a load
average of about 8 on the 15 cores. The gate-level check needs the final
netlists: in run 53 it passed on the partition and on the base top (24 of 24
items), where the scatter stage's data and skid registers keep their hold
multiplexers; the derivative's was not reached (``runs/port_boundary.rst``).

The change of ``interval_ready``'s set condition (design review B-7) gave
the same figures and the same survivors in the same runs on commit 12f7d0e,
at the two products, with 3.77 points per cycle. Its evidence is ``make
eqcheck-base-rtl BASE_RTL_RELEASE=16c9ee1``, which proves the base top's
RTL equal to that of the commit before the change (EQUIVALENT in both
steps). The bench cannot tell the new term's ``clear_done`` from the rest of
it, since in every clear it makes ``clear_done`` rises 12 cycles before
``seen_empty`` (B-9). ``make test-interval-ready`` runs a bench of the frame
controller alone that closes the pass-empty window first and then the other
way round. It passes on the RTL and fails on each of three one-line faults
of the set condition, the dropped ``clear_done`` among them.

Own checks
----------

``make own-checks`` runs the project's scripts for the targets that the
sign-off command does not measure (``checks/README.rst`` lists them): clock
insertion, skew and slew at every clock-tree pin, the trunk-layer share,
utilization and SLVT share, flat timing across the hierarchy, the static drop
of both levels added per rail, the scan shift through every chain and the
four-state reset runs. Each is seen to fail on a bad input by
``make test-own-checks``.

Not verified
------------

Glitch power, the inside of the SRAM macros (typical-only models, so their
timing and power are estimates), and behaviour under a clock outside its
stated frequency. No ATPG fault coverage is measured; the scan check shows
only that every chain shifts.
