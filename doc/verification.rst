Verification
============

The design is verified by one self-checking testbench of ``voxel_sorter``,
written from the specification and the interface description, against a
reference model of the specification. The same testbench tests the four
partitions where they stand, and the sign-off command runs it on the RTL, on
the synthesized and final netlists, for coverage and against mutants.

Reference model and cases
-------------------------

``model/voxel_model.py`` computes, bit for bit, each point's ego coordinates
and cell or drop, the histogram, the start and end offsets and the interval
table, and checks a set of scatter records for exactness. ``model/make_cases.py``
writes the cases under ``tests/cases/``, and ``model/test_voxel_model.py``
checks the model against hand-worked points, the numbering ranges, the
division by three and the half-open bounds, and is seen to fail on planted
errors.

================ ======= ======== ======= ============================================
case             cameras points   kept    purpose
================ ======= ======== ======= ============================================
``workload``     2       67,584   49,729  road scene, depth 1 m to 60 m, 0.5 m cells
``six_camera``   6       202,752  202,752 largest position 202,751, height window
                                          fitted to the points
``one_camera``   1       33,792   33,792  largest position 33,791
``one_cell``     1       33,792   33,792  every point in one cell
``one_bank``     1       33,792   22,528  every kept point in one bank of one
                                          partition, three cell rows per depth bin
``bounds``       3       101,376  57,024  minimum, maximum minus one LSB and maximum
                                          on each axis
``word_hazard``  1       33,792   33,088  the last pass-1 and first pass-2 point of
                                          every partition in one bank word
``random_small`` 1       33,792   5,799   random parameters, saturation kept
================ ======= ======== ======= ============================================

Testbench runs
--------------

Each run ends with ``BENCH PASS`` or ``BENCH FAIL``. Every frame's records
are checked against the case (owner channel, position inside the cell's
interval, each position and point index exactly once), and all 2,048 interval
words are read back through the interval port. The review's findings map to
the runs as the review table shows. Cycle counts are from the runs at a queue
depth of 4.

======================== ========== ===============================================
run                      clk cycles checks beyond the scoreboard
======================== ========== ===============================================
``workload``             46k        ``FIGURE points_per_cycle``, frame length pinned
``six_camera``           158k       largest position, IGNORED_STARTS saturation
``back_to_back``         94k        reads every cycle through the copy, release
                                    timing, starts while busy
``one_cell``             88k        scatter ready low for 10,000 cycles in pass 2
``one_bank``             110k       the same on one bank
``bounds``               115k       CAMERA_COUNT 0 and 7 with read-back
``backpressure``         29k        random stalls of 1 to 8 cycles, one channel held
                                    for 2,000 cycles at the end
``core_reset``           126k       ``rst_n`` in mid-traffic, transfers after the
                                    first edge, ``frame_start`` swept over edges 1 to
                                    274, first access after reset
``ahb_reset``            28k        ``hresetn`` in each cycle of a write handshake
``both_resets``          74k        both resets together, ``rst_n`` in a read
                                    handshake
``ahb_errors``           63k        error responses, zero-wait accesses, load-phase
                                    hold
``word_hazard``          52k        the held word across pass and frame boundaries
======================== ========== ===============================================

The twelve runs take about 23 s together in the sign-off's simulator. The
workload gives 3.77 points per cycle at a queue depth of 4, against 3.4
required.

Sign-off of the function
------------------------

=============== ================ ================ ==============================
item            top              partition        bar
=============== ================ ================ ==============================
bench           12 of 12 runs    12 of 12 runs
line coverage   99.6%            100%             90%
branch coverage 98.5%            98.8%            90%
mutants, all    27 of 30         26 of 30         26 of 30
control mutants 20 of 20         19 of 20         14 of 20
=============== ================ ================ ==============================

Every survivor was examined. Mutant P90 (a matrix element's write enable)
survived because the six-camera case kept every point whatever its height,
and is caught since its height window was fitted to the points. The others
were argued from the RTL to change no output of the assembled design, without
a tool's proof:

============ ======================================== ============================================
mutant       change                                   reason it changes no output
============ ======================================== ============================================
P2           bank 1's SRAM write on during a miss     the wrong word is rewritten with the right
                                                      one in the next cycle, before any read
P12          point path clock gate held open          only data registers under low valid bits
                                                      load
P22          bank 1 takes increments during the clear no increment can exist during the clear
                                                      after reset
P92          depth entries 44 and 45 written on an    every frame's load rewrites the entry before
             address alone                            a point is generated
top 18       a state bit in the prefix start decode   the extra state never meets its trigger
top 24       the quantizer's valid flop loses its     it is refilled from reset logic within a
             reset                                    cycle
top 25       the error flop loads every cycle         its inputs are held through the handshake
============ ======================================== ============================================

Mutant P16 (the ray unit's select valid flop comes out of reset at 1) is a
real fault that the testbench misses. It shows only when a core reset lands
in one particular cycle of a ray's coefficient sequence, one cycle in 48,
and a full frame follows. A throwaway sweep of 61 reset offsets caught it at
two of them. Covering every offset would add about 20 s to the runs, which the
time budget does not allow, so this weakness stays listed.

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
