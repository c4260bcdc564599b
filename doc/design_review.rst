Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second round of cases on resets followed. Each row below gives the
failing case, its severity, the fix now in the specification, and the test
or run that covers it. Testbench runs are named by their plusarg.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - With registers at both pins the crossbar's ready loop is four cycles,
       so 12 to 20 increments are already launched when a bank queue drops
       ready. With every point in one cell and scatter ready held low in
       pass 2, a queue of 8 either hangs the frame or overflows and loses
       counts.
     - high
     - A four-entry lane buffer per ingress lane at the pins, with credits
       held at the source and returned on a registered line, and a local
       switch from the lane buffers into the bank queues.
     - Assertions that no lane sends without a credit and no buffer or queue
       is written while full. Runs ``one_cell`` and ``one_bank`` (every
       point in one cell, or in one bank, scatter ready low for 10,000
       cycles).
   * - DR-2
     - With a registered scatter hop the partition sees the top's ready a
       cycle late, so under back-pressure one record is lost and one is sent
       twice.
     - high
     - A credited hop from each partition into an eight-entry top buffer.
     - Run ``backpressure`` (random stalls of 1 to 8 cycles on every
       channel, each index checked exactly once inside its interval).
   * - DR-3
     - A two-flop synchronous reset lets ports complete transfers for two
       cycles after ``rst_n`` falls. An AHB write in the first cycle after
       ``hresetn`` rises is dropped. A ``frame_start`` just after reset is
       lost while the block looks idle.
     - high
     - ``rst_n`` synchronizer that asserts asynchronously, followed by one
       ``clk`` register that drives both the logic's reset and the port
       gates. ``hresetn`` used directly as a synchronous reset.
       ``frame_busy`` high through reset and the clear, and a
       ``frame_start`` while busy ignored and counted.
     - Runs ``core_reset``, ``ahb_reset`` and ``both_resets`` (each reset
       alone in mid-traffic and at its minimum length, the first access
       after each reset, ``frame_start`` at every edge 1 to 274 after the
       synchronizer samples ``rst_n`` high, the first accepted at edge 274,
       transfers counted after each reset falls, ``rst_n`` in each of 48
       consecutive cycles of pass 2 with the next frame checked).
   * - DR-4
     - If reads win over the copy, a reader hitting one SRAM every cycle
       stalls the copy forever and every stall loses cleared bank words. A
       reader can see one old and one new offset for one cell, and frame
       N+1 overwrites frame N's output while it is still read.
     - high
     - The table belongs to the pooling engine until ``frame_release``.
       ``interval_ready`` is low during the copy and the clear, so the copy
       never stalls. Reads return in exactly three cycles. ``frame_parity``
       selects alternate output areas.
     - Run ``back_to_back`` (a read every cycle, sequential and
       fixed-address, through the copy and after reset, every accepted read
       at three cycles, all 2,048 words compared, banks clear shown by the
       next frame). Assertion on the read latency.
   * - DR-5
     - Flops behind a closed clock gate never see a clock during a
       synchronous reset, so they stay unknown after reset.
     - high
     - Every ``clock_gate`` is open while its domain's reset is asserted,
       and the minimum reset length counts the gate's latch.
     - Assertion in ``clock_gate``. The four-state simulation of the reset
       runs, with no control output unknown after reset.
   * - DR-6
     - A point on the upper y bound forms cell row 96, bank row 256, which
       wraps to row 0. A camera count of 7 writes positions past 202,751.
     - high
     - Half-open bounds, points dropped on formed cell x or y outside their
       ranges, CAMERA_COUNT outside 1 to 6 answered with ERROR and kept.
     - Run ``bounds`` (min, max minus one LSB and max on each axis, writes
       of 0 and 7 with read-back, largest position 33,791). Run
       ``six_camera`` (largest position 202,751). Model self-test.
   * - DR-7
     - The held word survives the prefix write-back and the copy clear, so
       the first pass-2 increment to the last pass-1 word scatters to its
       count instead of its offset.
     - medium
     - The held word is invalidated by every table-port write and every
       phase change.
     - Run ``word_hazard`` (the last pass-1 and first pass-2 points share a
       word, and two frames back to back). Assertion that the held word is
       invalid after a table write.
   * - DR-8
     - Records still in the scatter stages when the table is written let
       ``frame_done`` come before them.
     - medium
     - ``frame_done`` only when the table is written and every scatter path
       is empty.
     - Run ``backpressure`` (one channel held low for 2,000 cycles at the
       end of pass 2, ``frame_done`` after the last record).
   * - DR-9
     - Taking the whole clock latency off the 500 ps scatter output budget
       gives negative slack.
     - medium
     - Port budgets count from the mean clock arrival. Port registers sit
       on short branches within 50 ps of it, and outputs are launched from
       registers at the pins.
     - Sign-off port budget items at SS with the grade, and the placed
       timing with the SDC's mean-arrival budgets.
   * - DR-10
     - Choosing ``QUEUE_DEPTH`` for size alone can pick a depth that misses
       3.4 points per cycle.
     - medium
     - The depth nearest the planned size among those at which the
       workload holds 3.4, else the smallest that holds it.
     - Run ``workload`` (``FIGURE points_per_cycle``): 3.77 at depth 4,
       3.81 at 8 and 3.83 at 16, so the planned depth of 8 holds 3.4.
   * - R2-1
     - A reset of one domain can change the handshake's payload before the
       other domain learns of it. An AHB write launched at time 0 reaches
       the core's write at 2.9 ns, after ``hresetn`` cleared the AHB
       registers at 2.5 ns, so the core writes cleared data to address 0.
       In the other direction a core reset clears read data behind an
       acknowledge already in flight, which ends OKAY with wrong data.
     - high
     - Address, write data and read data in capture registers that no
       reset clears, loaded only when a handshake starts or acknowledges.
       The AHB side ends an access with OKAY only if the core was not seen
       in reset before the acknowledge.
     - Runs ``ahb_reset`` (``hresetn`` in each cycle of a write handshake,
       the register read back fully written or untouched) and
       ``both_resets`` (``rst_n`` during a read handshake).
   * - R2-2
     - With the port gates driven straight from the asynchronously
       asserted synchronizer, ``scatterN_valid`` can fall a few picoseconds
       before the NPU's capture edge, so NPU flops disagree or go
       metastable. Simulation and static timing both pass.
     - high
     - The synchronizer's output is registered once more on ``clk``, and
       that register drives the port gates and the logic's reset, so every
       port output changes only after a ``clk`` edge.
     - Run ``core_reset`` (the transfer at the first edge completes, none
       after it). The port outputs' paths are timed from ``clk`` registers
       in sign-off.

Findings during closure
-----------------------

Closure of the top raised four more cases. They are kept here with the same
columns, because each changed the plan's floorplan, grid or clock.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - C-1
     - Synthesis folds the test-mode reset bypass into the logic behind it,
       so ``rst_n`` reaches 2,506 clock gate enables and flops through
       OA222 cells, and ``test_mode = 0`` no longer visibly cuts it.
     - high
     - Each bypass output is one kit AOI22 cell inside the reset
       synchronizer, behind an inverted register, with its output net free
       for buffering.
     - Sign-off's crossings check in both modes (runs 12 to 16), and the
       bench runs ``core_reset``, ``ahb_reset`` and ``both_resets``.
   * - C-2
     - Global placement can draw the register file into the 7 um band
       between the west die edge and the partitions, which then cannot be
       routed (1,865 violations, all in the band).
     - high
     - The band has no rows, so only wires use it.
     - Run 12: no router violation, and the floorplan check of CI.
   * - C-3
     - Fed at the bump sites instead of the M9 pins, the top drops 4.4%
       against its 2% share, because only every eighth M9 strap of a net
       carries bumps and M8 at a 25 um pitch spreads the current.
     - high
     - M8 at the M9 pitch of 6.25 um, and each bump feeding every strap of
       its net under its pad.
     - Sign-off's ir check with the generated bump sites (1.71% in run 16),
       and the own drop-sum check of both levels.
   * - C-4
     - A clock trunk net that crosses a partition cannot be buffered over
       it, and after routing reads 41.9 ps at the slow corner in flat
       timing. Two data pins read 61.3 and 60.1 ps.
     - medium
     - The routed ECO stage swaps, sizes, moves or repeats the driver of
       every pin within 5 ps (clock) or 4 ps (data) of its limit.
     - Sign-off's electrical check and the own clock tree check (35.4 ps at
       worst, run 16).
   * - C-5
     - Clock gates that synthesis infers have their test enable tied low. A
       flop behind such a gate would not shift while its functional enable
       is low, which breaks every chain through it.
     - high
     - The scan stage joins the test enable of every inferred gate to
       ``scan_enable``, as the RTL's own gates open on their test enable.
     - The own scan shift simulation through every chain of both levels,
       and sign-off's rtl check, which compares with ``scan_enable`` and
       ``test_mode`` at 0.
   * - C-6
     - The inferred gates add a level to part of the partition's tree. At
       global routing the flow read 85 ps of skew at SS (67 ps before), and
       hold repair inserted 2,657 cells instead of 1,673.
     - medium
     - Only enables of eight bits and more are gated. Gating from 16 bits
       gave 91 ps of skew and more hold cells.
     - Sign-off's clocks and slack checks at both levels and the own flat
       timing check.
   * - C-7
     - The proof of the placed netlist against the RTL finds no partner for
       the inferred gates and ends with no answer (exit 2).
     - medium
     - The proof is split at the synthesized netlist, which is proved
       against the RTL with the synthesis hints.
     - CI's equivalence step, and the record "Partition equivalence proof".

Checked without fault
---------------------

The numbering fills its ranges exactly (point, cell, bank word, interval
word and SRAM rows). The copy and prefix access patterns, the SRAM
read-modify-write in one cycle (about 675 ps left after the SRAM's output,
setup and uncertainty), the three-cycle interval read, a one-cycle crossbar
lane, the partition area at 52% and the channel track counts held. Static IR
drop, the SLVT share and the trunk-layer share need a layout and were not
checked in the review.
