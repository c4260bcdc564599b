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

Review of the spare plan and the privilege change
-------------------------------------------------

The specification's section on spare cells, the interface and the plan of
releases 1.2 and 1.3 (the spare groups, the change request for privileged
register writes and its planned metal-only implementation) were reviewed
by working cases through them: scan, equivalence, the clock tree, LVS and
the physical rules, and requests that meet at the AHB port. The review had
only those documents. Rows S-1 to S-9 concern the spares and the metal
change, rows S-10 to S-16 the change request.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S-1
     - The specification puts every flop but the reset synchronizers' on a
       chain, while the spare flops stand off the chains with ``SE``, ``SI``
       and ``D`` tied low. Read literally, the own scan check fails, and a
       broad waiver would also hide a real unchained flop.
     - low
     - The specification names the unused spare flops as the second
       exception. The own scan check accepts off-chain flops only by the
       spare names and reports them apart.
     - The own scan check of both levels in run 21, and its tests
       ``scan_spares`` and ``scan_spares_unmatched``.
   * - S-2
     - Splicing a used spare flop into "the nearest chain link" could join
       a ``clk`` chain and the ``hclk`` chain at the west end, or push a
       chain past 1,000 flops, and the existing test patterns no longer
       fit.
     - medium
     - The splice goes into a chain of the same clock domain, within
       1,000 flops, and the own scan check and the patterns are run again.
     - The own scan check on every release. No release splices a spare
       flop yet, and no test case covers a spliced one.
   * - S-3
     - The plan proved only the placed netlist with spares, while the
       clock tree, repairs and routing come after the spare stage. The
       spare flops are registers with no counterpart in the RTL.
     - medium
     - Sign-off's ``equiv`` and ``rtl`` checks compare the final routed
       netlist, with the spare flops in it, against the synthesized netlist
       and the RTL.
     - Sign-off ``equiv`` and ``rtl`` at both levels in run 21; CI's
       partition proof on the placed netlist with spares.
   * - S-4
     - A spare flop's clock pin hangs on a leaf of the built tree, not the
       root, so moving it changes both trees. An ``hclk`` leaf exists only
       at the west end, and the nearest one may be behind a clock gate.
     - medium
     - The specification moves a pin only to an ungated ``hclk`` leaf net
       at the west end and runs the clock checks again.
     - The own clock check and sign-off's clocks check on every release.
       Release 1.3 moves no clock pin.
   * - S-5
     - Both levels' routing might use M1, so cutting a connection there
       would change a base layer.
     - medium
     - The router routes from M2 up (no M1 wire in either level), so a
       change alters V1 and above only. The base layers are M1 and every
       layer under it.
     - The own base-layer XOR of release 1.3's top against release 1.2's
       and sign-off's ``frozen`` check on placement and base layers, both
       in run 23.
   * - S-6
     - One ``TIELOx1`` drives about 33 inputs of its group, and used
       spares must keep no floating input.
     - low
     - None needed: the tie nets meet every limit. A used spare's pins are
       all reconnected by the change stage, whose list of edits the
       connection check compares with the netlists.
     - Sign-off's ``electrical``, ``structure`` and ``lvs`` checks at both
       levels (run 21); the own connection check of release 1.3.
   * - S-7
     - The first wire on ``ahb_hprot[1]`` runs from its west-edge pin to a
       spare, with no diode in any group, and its transition must meet
       60 ps from the chip's ``BUFx4``.
     - medium
     - The change stage checks antennas and the router's rules after its
       route. The kit's views hold no antenna rules, so antennas are not
       judged, which is written down as a limit of the kit.
     - The change stage's antenna and routing report and sign-off's
       ``electrical`` check in run 23.
   * - S-8
     - The planned edits need three inverters, three NAND2 gates, an OAI22
       and a TIEHI near the slave. A group holds two of each of the first
       two, so two groups must lie within reach, or the release is
       all-layer.
     - medium
     - The stage takes the nearest free spare of each function and stops
       if none is left. Three groups near the west end served.
     - The change stage's log of the spares it took
       (``runs/metal_change.rst``).
   * - S-9
     - The plan's edit on ``ahb_hsize[1]`` holds only if that bit reaches
       nothing but the word-access decode, and the paths through the new
       gates must be timed in both modes, with ``ahb_hprot[1]`` under an
       input budget.
     - medium
     - The stage checks the fan-out of the bits it gates by query, and
       ``ahb_hprot`` is in the constraints' AHB inputs. The implemented
       edit gates ``ahb_hsize[0]`` behind its port buffer instead, because
       a spare on ``ahb_hsize[1]``'s port inverter broke the transition
       limit.
     - The equivalence proofs of run 23 and the report of the change's
       paths in both modes (``runs/metal_change.rst``).
   * - S-10
     - The testbench drove ``ahb_hprot[1]`` high on every transfer, so no
       user write was ever simulated, and the plan named no simulation of
       the change.
     - high
     - The testbench drives ``ahb_hprot`` privileged by default and draws
       it at random, and its checker predicts ERROR for every user write.
     - Runs ``ahb_errors`` (with the user-access steps) and
       ``user_access`` (second bench), with sign-off's ``bench`` and
       ``gatesim`` checks in run 23.
   * - S-11
     - "Changes nothing": the slave captures the index and the write flag
       of every accepted transfer, legal or not. A user write must never
       start a register-file request from them.
     - medium
     - The request takes the captured values only when a legal transfer
       sets the waiting state, which a user write never does.
     - Bound assertion ``user_write_no_request``, and user writes in
       every frame phase read back with privileged reads in runs
       ``ahb_errors`` and ``user_access``.
   * - S-12
     - A user write next to a privileged read, back to back with and
       without wait states, and behind a register-file handshake. The
       ERROR must come in the two cycles after the address phase.
     - medium
     - None needed: the slave samples an address phase only when it is
       ready, and a user write fails the legal term at once.
     - The back-to-back steps of runs ``ahb_errors`` and ``user_access``,
       and bound assertions ``user_write_error`` and
       ``error_second_cycle``.
   * - S-13
     - ``ahb_hprot`` on IDLE and BUSY transfers, and user writes to the
       ID, status and unlisted offsets and of other sizes.
     - low
     - None needed: only active transfers reach the legal term, and those
       offsets and sizes ended with ERROR before.
     - The steps over all 1,024 word offsets and every size, and the
       random traffic with all four ``ahb_hprot`` bits, in runs
       ``ahb_errors`` and ``user_access``.
   * - S-14
     - User writes while the core is in reset and in the first cycle after
       each reset ends.
     - medium
     - None needed: the new term is combinational from the ports.
     - The steps in the first cycles after ``rst_n`` and ``hresetn`` rise,
       in runs ``ahb_errors`` and ``user_access``.
   * - S-15
     - Moving the ID to bit 17 rewires gates of the read-data register,
       which every register read shares: reset, hold, the register file's
       data and the local status read must stay as they were.
     - medium
     - The equivalence proof covers every bit of every register.
     - Sign-off's ``equiv`` and ``rtl`` checks and the own equivalence
       proof (``make eqcheck-change``) in run 23; the ID read in every
       run of the testbench.
   * - S-16
     - The interface still called ``ahb_hprot`` ignored and gave the old
       ID, and integration must see that the fabric forwards
       ``ahb_hprot[1]``.
     - medium
     - The interface, the specification and the integration notes are
       updated with release 1.3.
     - The interface, the specification and the integration notes of
       release 1.3.

Checked without fault
---------------------

The numbering fills its ranges exactly (point, cell, bank word, interval
word and SRAM rows). The copy and prefix access patterns, the SRAM
read-modify-write in one cycle (about 675 ps left after the SRAM's output,
setup and uncertainty), the three-cycle interval read, a one-cycle crossbar
lane, the partition area at 52% and the channel track counts held. Static IR
drop, the SLVT share and the trunk-layer share need a layout and were not
checked in the review.

Review of the derivative ``voxel_sorter_w``
-------------------------------------------

The specification's section on the derivative (release 1.5) was reviewed
before design work by working cases through it, with the base product's RTL,
constraints and floorplan and the kit's views of ``fakeram7_256x256`` at
hand. It found two faults of medium severity and none of high severity.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-11
     - The grade script finds the typical-only SRAMs by the name pattern
       ``fakeram_*``, which ``fakeram7_256x256`` does not match, and the
       lookup fails quietly. The four interval SRAMs then get the grade's
       1.113 late and 0.912 early derates instead of 1.166 and 0.864, so
       their read arc is timed 11.6 ps optimistic for setup at SS and 10 ps
       optimistic for hold at FF. The GDS merge and the synthesis stubs
       also name only the two ``fakeram_`` macros.
     - medium
     - Typical-only cells are taken from the Liberty files that hold only a
       typical view, never by name, and the grade script stops when a macro
       of the design is left without the extra 10% derate. The new SRAM is
       added to the GDS merge, the synthesis stubs and the macro lists.
     - ``make test-grade`` (the grade script fails on a design whose SRAM
       lacks the derate). Sign-off's ``sdc`` item on ``voxel_sorter_w``,
       which passed in run 39, and a timing report through an interval
       SRAM's ``rd_out`` at SS that shows the late derate of 1.166
       (``runs/derate_voxel_sorter_w.txt``).
   * - DR-12
     - The port budgets count from the mean ``clk`` arrival at the block's
       registers (410.0, 304.2 and 247.2 ps at SS, TT and FF in release
       1.4). The derivative's tree is built again, with four SRAM clock
       pins instead of eight and the strip's registers moved. If the mean
       arrival moves, every limit still passes, but each port arc of the
       new timing model moves by the same amount against release 1.4's, and
       an SoC closed on release 1.4's views loses that margin on the
       interval, scatter and frame paths.
     - medium
     - In every corner each port arc of the derivative's timing model lies
       within 5 ps of release 1.4's in the direction that costs the SoC: a
       later clock-to-output or a larger setup requirement for setup, and an
       earlier clock-to-output or a larger hold requirement for hold. The
       tree's latency target is set to meet this.
     - ``make views`` for both products, and ``make test-port-arcs``, the
       project's own comparison of the arcs by port and corner, which is
       seen to fail on one arc made 6 ps worse. In run 39 the mean arrival
       is within 0.6 ps at every corner, but ``make check-port-arcs`` fails
       in every class (up to +279.9 ps), which ``signoff/pending`` lists.

The review also raised the analysis power of the 256x256 SRAM from 9 mW to
10 mW, because each one serves the traffic of two 256x128 SRAMs and the kit
gives both macros the same energy for each access. The specification and the
locked limits use 10 mW.

The copy order against the mapping, the clear after reset, the three-cycle
read with the SRAM and the half chosen from the registered address, the
macro's timing tables and pins, the strip geometry, the outline against the
die-area limit and the top's drop were checked without fault. Reads back to
back across halves and SRAMs had no test, and the ``six_camera`` run now
reads every pair 2k then 2k + 1 and 2k + 1 then 2k + 2, and 2047 then 0. The
review did not check the routing of each SRAM pair's channel (about 966 pin
connections), nor any timing, drop, scan, mutant or coverage run. The instance
names, which it left open, carry the prefix ``u_voxel_sorter.`` because the
derivative's top wraps the base's.

Review of the derivative's RTL
------------------------------

The change that gives the top its interval-table parameter and adds
``voxel_sorter_w`` was reviewed by working cases through it: the table
mapping for given words, the copy unit's pair writes and the clear against
the new SRAMs, back-to-back reads across halves and SRAMs, the three-cycle
read, a reset in mid-copy, the select and write enable of each SRAM in every
kind of cycle, widths and zero fill, and the base product's names and
function. The review had the requirements, the plan, the RTL and the kit's
views of the new SRAM. It found one fault of medium severity and two of low
severity, and none in the function of either product.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - W-1
     - ``voxel_sorter_w`` wraps the base top, so every inner instance name
       of the derivative carries ``u_voxel_sorter.``. A configuration or
       check copied from the base (the crossing declarations, the list of
       partition instances that takes their parasitics, the report scripts'
       ``u_partition*`` patterns, the scan exclusions) matches nothing
       there, leaves the crossings undeclared and times the top without the
       partitions' parasitics.
     - medium
     - The derivative keeps the level, and every name follows it. Its sign-off
       configuration names the crossings under the prefix, the own checks
       find the partitions by their master and read each mode's
       constraints from the level's configuration, and the path class
       rules strip the prefix. A lookup that matches nothing fails.
     - Sign-off's ``crossings`` check on ``voxel_sorter_w``.
       ``make test-own-checks``, whose bad inputs include a top wrapped as
       the derivative is, a mode without constraints and a partition that
       is not found.
   * - W-2
     - With a table width other than 128 or 256, neither generate loop of
       the interval table is built and its read data has no driver.
     - low
     - The parameter is one bit, ``WIDE_INTERVAL_RAM``, so the table is
       either eight 256x128 SRAMs or four 256x256 SRAMs.
     - ``make lint`` on both tops.
   * - W-3
     - The lint rules judge the built logic of the first top alone, so
       ``make lint`` only elaborated ``voxel_sorter_w``. With the odd-half
       read deleted, the lint of all three tops in one run passed. The
       derivative also had no SRAM model and no bench run.
     - low
     - ``make lint`` runs once for each top. The derivative's SRAM model is
       the project's own, and the bench runs on both products.
     - ``make lint``, which fails the derivative with the odd-half read
       deleted (seen once); the ``six_camera`` run on both products, and
       ``tests/interval_pairs/run.sh``, which fails both products on a read
       port that takes each word's half from the next read.

Port boundary plan (release 1.6)
--------------------------------

The plan of the port boundary was reviewed before design work by working
cases through it with release 1.5's RTL, floorplan and layouts at hand. It
found four faults of high severity and one of medium severity. The rows name
the test or run that holds each; a run not yet made is said so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-13
     - A first draft let only ``ahb_hsel``, ``ahb_htrans`` and
       ``ahb_hready`` pass gates before a register. A privileged read of ID
       issued in cycle T would then be decoded in T+1 and answered in T+2,
       one wait state more than release 1.5, and a refused write would take
       a cycle more before its two ERROR cycles.
     - high
     - The rule bounds the cone, not its depth: the address-phase decode that
       gives ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` stays in the
       AHB cone, inside the AHB region. The AHB slave's RTL is unchanged.
     - The locked testbench's AHB checks on both products (a local read with
       no wait state, a user write with one before ERROR), which passed in
       the function group of the two-entry scatter stage (B-1) on both tops.
   * - DR-14
     - With ``frame_start`` registered before its accept gate,
       ``frame_busy`` rises at n+2 after a start in n, ``frame_parity``
       toggles late, and a second start in n+1 sees ``frame_busy`` low but
       is still ignored.
     - high
     - The accept gate that sets ``frame_busy``, ``frame_parity`` and the
       accepted start stays in the frame cone. The frame controller's RTL
       is unchanged.
     - The locked testbench's frame monitor on both products, with a start
       in the cycle after an accepted start; it passed in the function group
       of B-1 on both tops.
   * - DR-15
     - The frame pins and chain 39's scan pins lie at y = 141.7 to 177.6 um
       on the west edge beside ``u_partition2``, where the band has no rows
       (C-2). No register can stand within 25 um of chain 39's pins.
     - high
     - No pin moves and the band gets no rows. These cones stand in the
       nearest rows of the strip's west end, and the own port distance check
       reports their distance instead of holding it to 25 um.
     - ``make check-port-distance`` lists the frame and chain 39 ports with
       their distance; ``make test-port-distance`` sees the check fail on a
       register moved 30 um. In run 59 it passed on both products, with the
       frame ports at 19.4 and 19.1 um and chain 39's at 47.0 and 46.8 um,
       and sign-off's routing check found no router violation.
   * - DR-16
     - A draft let pins move in both products and judged the derivative only
       against the base of the same build. A moved pin would still pass that
       comparison but no longer fit the SoC's slot, and the boundary
       registers make the output clock-to-output earlier and the input hold
       requirements larger than release 1.5's.
     - high
     - No pin moves: both products' LEF must equal release 1.5's. Release
       1.6 is stated as a new timing view, with the base's model changes
       against release 1.5 given by class and corner and every arc inside
       its port budget on both sides.
     - ``make check-dropin-lef`` against the committed release 1.5 LEF,
       seen to fail on a moved pin of either product
       (``make test-dropin-lef``); ``make port-arcs-against-release`` with
       its test. In run 59 both products' LEF equal release 1.5's, and the
       base's arcs stay inside their budgets but the setup arcs of the four
       ``scatterN_ready`` at SS, by 5.8 to 11.3 ps (``port_budgets`` in
       ``signoff/pending``).
   * - DR-17
     - Every minimum port budget is 0 ps at the mean arrival. With one
       latency target for an interface, an input register beside its pin
       needs its clock about 20 ps early at FF and an output register about
       10 ps late, so one side fails hold.
     - medium
     - The input and the output registers of each interface are clocked as
       two groups by leaf buffers of their own, each fed for its own target
       inside sign-off's port window; hold buffers stay allowed in the cone.
     - ``make port-clocks`` gives the groups' arrivals by corner; sign-off's
       hold and port items at FF. Trial runs 41 to 47
       (``runs/port_boundary.rst``). Not met in run 59: the groups are not
       balanced (only AHB's within 3 ps of the base's), hold passes at FF
       (+7.3 and +6.2 ps) and sign-off's port skew item passes, but the
       base's scatter ready inputs keep a flat setup margin of +4.2 ps.

Port boundary RTL (release 1.6)
-------------------------------

The specification's section "Port boundary (release 1.6)" requires every
port cone to end at registers within 25 um of their pins, and names the
scatter output stage as the one cone that reaches further. The stage was
changed for it. Row B-1 gives the case that the change answers and the tests
that cover it. The change then had one review round by a reviewer with no
part in it, who worked stalls, bursts, resets in mid-traffic and the credit
count through it in a directed simulation of ten seeds and a formal proof of
the stage's control (credits conserved, no push while full, the skid
register full only behind a full output register, ``empty`` exact, the held
record kept, no bubble; order by k-induction to depth 14), each seen to fail
on six one-line faults. It found no fault of the stage. Its findings are rows
B-2 to B-6; the proof and the directed bench were the reviewer's own and are
not kept in the project.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - B-1
     - In release 1.5 ``scatterN_ready`` popped the eight-entry top scatter
       buffer in the same cycle. Its cone ran through the buffer's read
       pointer, count, empty flag and head multiplexer, twelve cells deep in
       the layout, to registers up to 110 um from the pin. In the
       synthesized netlist the cone of ``scatter0_ready`` held 29 cells, at
       most five deep, and reached 15 register and clock gate inputs, eight
       of them the buffer's count, empty flag and read pointer. No placement
       keeps all of those within 25 um of the pin.
     - high
     - A two-entry output stage: the output register and a skid register
       behind it. The buffer pops whenever it holds a record and the skid
       register is empty, so the pop depends on registered state alone, and
       ``scatterN_ready`` reaches only the two registers' valid and data
       flops. A record popped while the output register is held waits in the
       skid register and moves up when the held record is taken, so one
       record still moves each cycle while ready is high, in order. The
       partition still gets one credit for each pop, against eight buffer
       entries. Each channel gains 37 flops.
     - The testbench unchanged on both products at commit df8c622
       (*Verification*, section "Release 1.6"), with the stage's
       assertions (the skid register full only behind a full output
       register, each record kept in order, no empty cycle while ready is
       high and a record is waiting). ``make test-scatter-stage`` fails each
       of those assertions first on its own one-line fault. ``make
       throughput`` gives release 1.5's cycle counts. In the synthesized
       netlist the cone of ``scatter0_ready`` holds 5 cells, at most two
       deep, and ends at ``scatter_valid``, ``skid_valid`` and the enables of
       the ten clock gates of the two data registers. The distance of those
       registers from their pins is a layout figure (``make
       check-port-distance``).
   * - B-2
     - ``make eqcheck-base-rtl`` proves the base RTL against release 1.4's.
       With the two-entry stage the buffer pops into the skid register during
       a stall, so the credit goes back a cycle earlier, and the proof finds
       the difference at ``u_partition2.scatter_credit``.
     - medium
     - The change is intended: the credit protocol allows an early credit
       and the partition's count never exceeds eight. The proof stands for
       release 1.5's RTL only; from release 1.6 on it is not among the
       release's checks, which *Equivalence* and the README state.
     - The reviewer's run of ``make eqcheck-base-rtl`` (NOT-EQUIVALENT at
       ``u_partition2.scatter_credit``); the reviewer's formal proof of the
       credit count.
   * - B-3
     - The first comment of the change cited a record and a section of the
       specification that the project did not yet hold, and ran to seven
       lines.
     - low
     - The comment is two lines and cites the specification's section
       "Port boundary (release 1.6)", which now exists.
     - Reading ``rtl/scatter_pipeline.sv``.
   * - B-4
     - Nothing in the bench or ``make test-scatter-stage`` sees the ready pin
       reach the buffer again: a pop that reads ``scatterN_ready`` passes
       them all.
     - low
     - The own port distance check traces the ready cone in each final DEF;
       a pop on ready puts the buffer's pointers in the cone, far from the
       pin, and fails it.
     - ``make check-port-distance`` on both products' layouts.
   * - B-5
     - ``scatter_valid`` and ``scatter_data`` end the ready cone and start
       the valid and data output cones, so they belong to the input and the
       output side at once, and cannot be balanced as one side alone.
     - medium (for the plan)
     - Hold at the ready input is mended by hold buffers in the cone, which
       the plan allows (DR-17).
     - Sign-off's hold items at FF on both products.
   * - B-6
     - ``tests/scatter_stage/run.sh`` reads the simulator's own message
       outside ``tools/``, as ``tests/channel_reset`` and
       ``tests/clear_access`` already do.
     - low
     - The three tests read the first failing assertion through
       ``tools/first_assertion.sh``, a hook in ``tools/``.
     - ``make test-scatter-stage`` passes with the hook.

The ``interval_ready`` register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In run 51 the register of ``interval_ready`` stood 210.4 um (base) and
208.5 um (derivative) from its pin, the last port to miss the 25 um. The
frame controller changed for it (row B-7). The change had one review round
by a reviewer with no part in it, who worked the new set condition through
reset, the clear after reset, a ``frame_start`` in the clear's last cycle,
the copy and the state codes outside the enum, with ``make eqcheck-base-rtl
BASE_RTL_RELEASE=16c9ee1`` (the RTL before the change), the testbench on both
products, five one-line faults of the new term and the synthesis of the top
before and after. It found no fault of the change. Its findings are rows
B-8 to B-12; the fault copies and the cone trace were the reviewer's own and
are not kept in the project.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - B-7
     - ``interval_ready`` rose when ``state == CLEAR && state_next ==
       IDLE``. Synthesis shared the ``state_next == IDLE`` decode with
       ``frame_busy``'s, which holds the ``frame_start`` accept, so the
       register ended the ``frame_start`` cone as well, the flow kept it with
       the frame cones at the west end, and it stood over 200 um from its pin.
     - medium
     - The set condition reads ``state == CLEAR && clear_done &&
       seen_empty``, which is when ``state_next`` leaves CLEAR for IDLE,
       without the shared decode. The register then ends no frame cone and
       stands in the interval region.
     - ``make eqcheck-base-rtl BASE_RTL_RELEASE=16c9ee1``: EQUIVALENT in
       both steps. The function group (lock, design, bench, coverage,
       mutants) on both products: 3.77 points per cycle, mutants as in
       release 1.5. ``make check-port-distance``: 23.1 um (base) and 22.7 um
       (derivative) in run 57.
   * - B-8
     - Run 50's miss of 93.3 ps with the register at its pin came through
       the pass-empty terms (``quiet`` and ``seen_empty``) from
       ``u_scatter3.pin_valid``, not through ``frame_start``. The change
       keeps those terms in the register's cone, nine logic levels deep, so
       the miss could come back.
     - high
     - ``interval_ready`` must rise at the edge at which ``frame_busy``
       falls, so the terms stay. Both products were laid out with the
       register in the interval region (runs 56 and 57).
     - Run 57, the flow's timing of the final layouts: setup at the
       register's D pin +119.7 ps (base) and +119.9 ps (derivative) at SS,
       from ``u_scatter0.scatter_valid``.
   * - B-9
     - A fault that drops ``clear_done`` from the new term passes the
       testbench: in every clear the bench makes, ``clear_done`` rises 12
       cycles before ``seen_empty``. The CLEAR arm of the phase sequence was
       already so. Sign-off's equivalence check compares a netlist with the
       RTL of its own commit and would not see it either.
     - low
     - None in the design. The proof against the RTL before the change is
       named in row B-7 and in the verification notes, and a bench of the
       frame controller alone closes the pass-empty window before the clear
       is done, which the testbench never does.
     - The reviewer's runs: the 17 bench runs pass with the fault, and
       ``make eqcheck-base-rtl BASE_RTL_RELEASE=16c9ee1`` ends NOT-EQUIVALENT
       at ``interval_ready``. ``make test-interval-ready``: the new bench
       passes the frame controller and fails with ``clear_done`` dropped,
       ``seen_empty`` dropped and ``clear_done`` inverted.
   * - B-10
     - The end of the clear is written twice, as the CLEAR arm's condition
       and in the set condition, so an edit of one copy alone would make
       ``interval_ready`` and the state disagree, unseen by the bench where
       the term is redundant from reset (B-9).
     - low
     - Not taken in release 1.6. Naming the condition once changes the
       synthesized netlist and with it both layouts, which runs 56 and 57
       closed. It goes with the next change of the frame controller, under
       the same proof.
     - Reading ``rtl/frame_controller.sv``.
   * - B-11
     - The first comment of the change cited the specification and spoke of
       an accept term of ``state_next``'s CLEAR arm, which has none.
     - low
     - One plain sentence on why the clear's end is decoded there.
     - Reading ``rtl/frame_controller.sv``.
   * - B-12
     - The port region comment of the flow's settings, the README's open
       items and the pending row ``port_distance`` said that the register
       ends the ``frame_start`` cone, and the README named only release 1.4
       as the reference of ``make eqcheck-base-rtl``.
     - low
     - The settings comment changed with the RTL, the README and the pending
       list with run 57's figures, and the README names
       ``BASE_RTL_RELEASE``.
     - Reading ``flow/voxel_sorter/settings.tcl``, ``README.rst`` and
       ``signoff/pending``.
