Partition equivalence proof
===========================

CI proves the placed, scan-stitched netlist of ``sort_partition`` (stage
``6_place``, 45,675 cells with 6,229 scan flops) equal to the RTL, with
``scan_enable`` held at 0. Until this record it was one job of the
equivalence checker with a budget of 1,800 s, and its answer depended on the
thread count. Every run below reads the placed database of the current
partition layout, copied unchanged from the main build.

Runs before the change
----------------------

===== ======= ================================= =========
run   threads result                            wall time
===== ======= ================================= =========
B6    6       equivalent                        106 s
B8    8       no answer (exit 2)                645 s
B4    4       no answer (exit 2)                762 s
===== ======= ================================= =========

B8 and B4 ran at a load average of 10 to 12 on the 15 cores, and B4 ran
beside trial T7 below. Both ended because no relation between the registers
of the two designs was found. In all three runs the synthesis stages, given
as hints, left four compare points under the control rule undecided, so the
checker fell back on its own search for a register relation. That search
found one in under two minutes on six threads and none on four or eight.

Diagnosis
---------

The causes named for such time-outs were ruled out first. Synthesis kept
every register under its own name (6,229 kept, 18 removed as unused, none
merged). The 12 reference register bits without a partner are the low bits
of ``u_scale_translate.partial[i][0]``, which synthesis removed as unused, and
they are the same in the runs that pass. The placement log reports no
rebuilt logic, because the repair ran with pin swaps off and only resized
and buffered cells. The SRAMs are compared at their pins.

Each trial changed one thing in a copy of the inputs of B4. Runs that were
stopped had shown no answer by then.

===== =============================================================== ==============================
run   change                                                          result
===== =============================================================== ==============================
T1    reset named (``reset`` high for 4 cycles), 6 threads            equivalent, 73 s
T2    reset named, 4 threads                                          stopped at 981 s
T3    x of the reference taken as don't-care                          stopped at 660 s
T4    registers paired one to one with the RTL                        refused after 125 s, because
                                                                      of the 12 removed bits
T5    clocks and clears held to plain form                            stopped at 251 s
T6    netlist of stage ``2_floorplan``, before the scan swap, reset   equivalent, 12 s
      named
T7    netlist of stage ``5_gpl``, stitched, before the repair, reset  no answer (exit 2), 1,233 s
      named
T8    scan-in pins of the flops tied to 0                             stopped at 202 s
T9    scan-enable pins tied to 0, or wired straight to the port       stopped at 291 s
T10   every scan flop written as its plain twin, without scan pins    equivalent, 9 s
T11   every scan flop written as its plain twin behind an AO22        equivalent, 9 s (10 s on 6
      multiplexer and an inverter                                     and 8 threads)
T12   the netlist of T11 against the placed netlist, registers        equivalent, 4 s
      paired one to one, no input held
===== =============================================================== ==============================

All trials ran on 4 threads unless the table says otherwise.

Cause
-----

The search for a register relation is slow and uncertain when the registers
are the kit's scan flops (``SDFHx1`` to ``SDFHx3``), whose multiplexer lies
inside the cell. The same placed netlist with plain flops (T10), or with
plain flops behind the same multiplexer built from separate cells (T11), is
proved in 9 s, buffers and resized cells included. Holding the scan pins at
constants did not help (T8, T9), and the netlist before the scan swap was
fast (T6) where the stitched one was not (T7). Naming the reset helped on
one thread count only (T1, T2). Synthesis and the layout are not at fault,
and nothing in them was changed.

Fix
---

The proof now takes two steps, both by the equivalence checker.

#. The placed netlist is proved equal to a view of itself in which every
   scan flop is written as its plain twin (``DFFHQN``) behind an ``AO22x1``
   multiplexer with an ``INVx1`` on its select. Registers are paired one to
   one and compared from the first cycle, with no input held, so this step
   passes only if the view has exactly the netlist's function, scan shift
   included.
#. The view is proved equal to the RTL with the settings of the former job:
   ``scan_enable`` held at 0, registers free, any x of the reference left
   free, and the control rule on.

Together the two steps make the claim of the former job. The second step
compares the same 537 points as the former job (222 outputs, 300 SRAM pins
and 15 register inputs), and the first step compares 12,995, with none
skipped in either. The view is written
by ``flow/equivalence/write_scan_mux_view.tcl`` in the same router session
and from the same database as the netlist. Each step has a budget of 300 s
of wall time, and only exit code 0 passes. CI now runs the target on four
threads.

Runs after the change
---------------------

The times are those of the checker for each step and of the whole make
target, which also writes both netlists and the reference. A4, A6 and A8
were each run three times.

===== ====================== =========== =========== ====================
run   threads                first step  second step make target
===== ====================== =========== =========== ====================
A4    4                      2.5 s       8.8 s       12.4, 11.5, 12.8 s
A6    6                      2.9 s       8.6 s       12.9, 11.1, 11.8 s
A8    8                      2.3 s       8.5 s       11.8, 11.4, 11.8 s
A4L   4, beside four busy    3.1 s       9.4 s       13.9 s
      shells
===== ====================== =========== =========== ====================

Every step of these runs ended equivalent (exit 0). Two bad inputs were
tried once each.

===== ============================================================= =====================================
run   input                                                         result
===== ============================================================= =====================================
F1    a copy of the placed database with one ``AND2x2``             first step equivalent, second step
      (``_40014_``) changed to ``OR2x2``                            not equivalent (exit 1) at
                                                                    ``egress_data[101]``, naming
                                                                    ``_40014_``, 38.8 s in all
F2    a view in which one flop                                      first step not equivalent (exit 1),
      (``g_bank[0].u_histogram_bank.held_data[52]``) takes its      1.4 s
      data pin straight from the functional net
===== ============================================================= =====================================

The checker's own lines from these runs are in ``tools/README.rst``.

Open points
-----------

* The hints still leave four compare points under the control rule
  undecided in every run, before and after the change. The report does not
  name them. Their count matches the four bank SRAM clock pins behind the
  bank clock gates, but this was not confirmed. The proof therefore still
  rests on the checker's own search, which now ends in under 10 s.
* The load during A4L was a load average of about 4, from the four busy
  shells and other jobs on the machine. B4 and B8 failed at 10 to 12. The
  fixed proof was not run again at that load.
* The second step holds ``scan_enable`` at 0, as the former job did. The
  first step compares shift mode too, but only between the netlist and its
  view, so the order and function of the scan chains rest on the scan shift
  simulation, not on this proof.
* Each bad input was tried once, with one changed gate.

Clock-gated netlist (release 1.1)
---------------------------------

From release 1.1 synthesis gates the enables of eight bits and more, so the
netlist holds 626 clock gates that the RTL does not. The two-step proof of
the placed netlist of try P1 (``runs/area_recovery.rst``) then passed its
first step and ended its second with no answer (exit 2) after 271 s: 638
registers had no partner, the clock gates among them. With hints written by
synthesis and the clock gates read as enables it again ran out of budget
(281 s), and naming the reset, with or without the reset mode, did not end
it either.

The synthesized netlist itself, with the same hints and settings, was proved
equal to the RTL in about 40 s. The proof therefore now takes three steps,
each with a budget of 300 s and only exit code 0 passing.

#. The placed netlist equals its scan-multiplexer view, as before. The
   view now also draws ``SDFHx4``, which layout may choose, as a plain
   ``DFFHQNx3`` behind the multiplexer.
#. The view equals the synthesized netlist, written without ``scan_out``
   from stage ``2_floorplan``, with registers paired one to one and
   ``scan_enable`` held at 0. The control rule is off in this step: with it
   on, the checker stopped at ``table_clear_q``, whose reader in the placed
   netlist it did not find in the synthesized one. Both netlists hold the
   same clock gates, so their clocks are compared through the same cells.
#. The synthesized netlist equals the RTL, with the hints, the clock gates
   read as enables, ``scan_enable`` held at 0 and registers free.

On the placed netlist of the release 1.1 flow the three steps ended
equivalent in 2 s, 1 s and 19 s of the checker's time. One bad input was
tried: a copy of the synthesized netlist with one ``AND2x2`` (``_23217_``)
changed to ``OR2x2`` made the third step end not equivalent (exit 1).

The control rule, which looks for pulses on clocks and clears that the RTL
lacks, is left off in the second step. Such pulses are the concern of the
clock gate cell itself, a latch and an AND gate, and of sign-off's rtl and
equiv checks, which compare the final netlist with the RTL and with the
synthesized netlist on their own.

Spare cells (release 1.2)
-------------------------

With the spare groups of release 1.2 in the placed netlist (stage
``6_spares``), the three steps ended equivalent, and ``make eqcheck-partition``
took 20 s of wall time with the netlists written. The spare flops are registers of the placed netlist with a
tied input and an open output. They pair with themselves in the first step
and feed no compared point in the others. The scan-multiplexer view clears
the spare cells' ``dont_touch`` on its own copy of the database, because
the view rebuilds every scan flop.

Changed top (release 1.3)
-------------------------

``make eqcheck-change`` proves the final top of release 1.3 equal to the
current RTL in two steps, with the four partitions and the eight SRAMs as
boxes compared at their pins and both clocks named:

#. The changed netlist equals its scan-multiplexer view, registers paired
   one to one (control rule off, since the two clocks meet).
#. The view equals the RTL, with registers free, ``scan_enable`` and
   ``test_mode`` held at 0, the clock gates read as enables and the hints of
   the base's synthesis. The change keeps every register and clock gate of
   the base, so those hints pair them.

On the trial build of the change both steps ended equivalent, in 2 s and
5 s of wall time. The same proof on the unchanged base of release 1.2 (``make
test-eqcheck-change``) ended not equivalent (exit 1) at ``ahb_hresp`` and at
bits 16 and 17 of the read data, which is the bad input that the proof must
fail on. Runs 22 and 23 repeated the proof as part of ``make signoff``. The control rule
is off in both steps, so pulses on clocks and resets are left to sign-off's
``equiv`` and ``rtl`` checks, which compare the same final netlist.

Top (release 1.4)
-----------------

From release 1.4 every layer is built from the current RTL, so the target is
``make eqcheck-top``, with the same two steps on the top's final netlist.
The unchanged base no longer exists as a bad input. ``make
test-eqcheck-top`` changes the buffer that drives one output port
(``ahb_hresp`` by default) into an inverter, by script, and requires the RTL
step to end not equivalent at that port when the netlist and its view are
changed alike, and the register step when the netlist is changed alone. On
run 29's top both steps ended equivalent, and the test found the inverted
``ahb_hresp`` in both cases::

    both/change_rtl: Found difference for PO: ahb_hresp (index 0)
    both/change_rtl: Verdict: NOT-EQUIVALENT (exit 1)
    netlist_only/change_scan: Found difference for PO: ahb_hresp (index 0)
    PASS test-eqcheck-top: both steps find the inverted ahb_hresp

The proof is not among the release's own checks, since sign-off's
``equiv`` and ``rtl`` checks prove the same final netlist against the RTL.

Base RTL against release 1.4 (release 1.5)
------------------------------------------

Release 1.5 makes the interval table's SRAM width a parameter of
``voxel_sorter``, so that ``voxel_sorter_w`` can hold the table in four
256x256 SRAMs, and the base must keep release 1.4's function. ``make
eqcheck-base-rtl`` proves the base top's RTL at commit 3037e9b (the RTL of
commit 7201ab1) equal to the RTL of release 1.4 (commit fca837d), which the
target reads from git. The equivalence checker does not take a reference as
the second design, so both RTLs are proved against one netlist, synthesized
from the current RTL with every register kept under its own name and
polarity:

#. The reference of the current RTL equals the netlist.
#. The reference of release 1.4's RTL equals the same netlist.

Both steps run with the four partitions and the eight SRAMs as boxes
compared at their pins, both clocks named, no input held, registers free,
any x of the reference left free, the hints of that synthesis and the control
rule off. Each step compared 2,977 points, 335 outputs and 2,256 pins of the
12 boxes, with none left out, and ended equivalent in 6 to 7 s on one
thread. The whole target took 16 s. The two references were also the same
file, byte for byte::

    base_rtl_current: Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 12
    base_rtl_release: Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 12

The parameter then became one bit (commit c2161c6), and the target was run
again at commit afbea86, whose RTL is the release's. Both steps ended
equivalent again, with the same 12 boxes, in 14 s on two threads::

    base_rtl_current: Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 12
    base_rtl_release: Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 12

``make test-eqcheck-base-rtl`` changes one line of the release's copy of
``voxel_sorter.sv`` (the AND in ``interval_data_valid`` made an OR) and
requires the second step to end not equivalent at that port, while the
first step still passes. It did, in 36 s::

    base_rtl_release: Found difference for PO: interval_data_valid (index 0)
    base_rtl_release: Verdict: NOT-EQUIVALENT (exit 1)
    PASS test-eqcheck-base-rtl: the changed line of voxel_sorter.sv is found at interval_data_valid

The proof held for release 1.5's RTL. The two-entry scatter output stage of
release 1.6 (design review B-1) changes the base RTL on purpose: during a
stall the buffer pops into the skid register, so the credit returns a cycle
earlier. ``make eqcheck-base-rtl`` then ends NOT-EQUIVALENT at
``u_partition2.scatter_credit`` (design review B-2, the reviewer's run), and
it is not among release 1.6's checks.

A second bad input, tried once by hand, swapped the read selects of SRAMs 0
and 1 in the release's ``interval_table.sv``. The step against it ended with
no answer (exit 2) after its 409 s search for a register relation, not with a
difference, so a change behind the registers may end that way. Only exit 0
passes the target, so such a change still fails it.

The proof covers the RTL, not a netlist of the base. The partitions' RTL is
left out as a box, since none of its files changed after release 1.4 and the
partition's layout is reused. The control rule is off, as in the top's other proofs, and
the claim is one-way for each step (every power-up of the netlist acts as
one of the reference). The derivative's own RTL is not proved against
anything here; its function rests on the testbench.
