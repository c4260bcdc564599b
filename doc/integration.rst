Integration notes
=================

The voxel sorter is delivered as one hard block in two products. The base,
``voxel_sorter``, contains four placed copies of the hardened partition
``sort_partition``, eight interval SRAMs and the top logic. The derivative,
``voxel_sorter_w``, holds the same partitions and logic with four wider
interval SRAMs (Derivative as a drop-in). The chip places the block as a
macro, connects its edge pins and its M9 supply straps, and times it with
the views below. The function of every port and register is given in the
interface description (*Voxel sorter interface*). This note gives what the
chip needs beyond it, so that integration needs no RTL.

Each figure names the run that made it. The notes describe release 1.5,
and the section Release 1.6 what release 1.6 changes, with the figures of
its record, run 59 (``make signoff`` from a clean checkout of commit
5912893).
The core clock runs at 937.5 ps (1.0667 GHz), and the port budgets are
release 1.3's in ps. Run 39 is the ``make signoff`` from a clean checkout of
commit afbea86 that built and signed off the partition and both products of
release 1.5 and made their views, with the own checks on the same layouts
(``runs/README.rst``, ``runs/own_checks.txt``). Its partition and base top
are release 1.4's layouts, byte for byte, so the figures of run 29, which
built release 1.4, hold for them too. Figures that name run 20 or 21 are of
earlier releases and were not measured again. Release 1.3 remains the
1.0 GHz release, and its own notes are in its commit, 09af3ee.

Changes at the ports
--------------------

Block version 2.0 reads ``ahb_hprot[1]``, which earlier versions ignored. A
write with the bit low (a user write) ends with an ERROR response and changes
nothing, so the fabric must drive the bit high for the software that
configures the block. Reads are served at either privilege, and the other
``ahb_hprot`` bits and ``ahb_hburst`` stay unused. ``ahb_hprot[1]`` takes the
budget of the other AHB inputs (Port budgets). The ID register reads
0x0002_0000 instead of 0x0001_0000. Release 1.3 holds block version 2.0,
made in metal on release 1.2's layout, so its outline, pins, partition and
base layers are release 1.2's. Releases 1.0 to 1.2 hold block version 1.0.

Release 1.4 holds block version 2.0 too, with the same ports, outline, pin
sides and bump sites as release 1.3. Its layout is new in every layer, and
its views replace release 1.3's. Its pins stand on the same edges and
layers, within the ranges given under Outline and pins. The chip clocks
``clk`` at up to 937.5 ps, and the budgets at the ports are unchanged in
ps.

The minimum lengths of ``rst_n`` and ``hresetn`` (Resets) count cycles of
both clocks as well as time, and every release needs them. At clocks far
below the rated ones, a pulse of only 16 ns or four ``hclk`` cycles can let
a register access cut by the reset act after it, or leave records moving on
the scatter channels during the clear.

Release 1.6
-----------

Release 1.6 reissues both products as a new timing view. The registers of
each functional port stand within 25 um of its pins (the frame ports and
scan chain 39's, on the west edge beside a partition, within 47 um in run 59), so a
port's timing is set at the boundary and no longer by where placement draws
the logic behind it. Each clock's mean arrival, from which the budgets
count, is held to one target in both products. The timing models of both
products therefore change, and release 1.6 is not a timing drop-in for
release 1.5. A chip that was closed with release 1.5's views keeps its
floorplan, its connections and its budgets, and must be timed again with
release 1.6's timing models and hand-off constraints.

=================== ==============================================================
stays as in 1.5     function and cycle behaviour at every port (*Voxel sorter
                    interface*), register map, ID 0x0002_0000, outline
                    (414.288 x 276.48 um), every pin's name, direction, layer,
                    shape and place, bump sites, M8 and M9 mesh and supply pins,
                    port budgets (Port budgets), clocks and their periods
changes             timing models of both products (every port arc and each
                    clock pin's tree paths), hand-off constraints (reference
                    registers and their arrivals), netlists, SPEF and GDS
=================== ==============================================================

Both products' LEF equal release 1.5's in size and in every pin (``make
check-dropin-lef`` in run 59: 480 pins compared, no failure). The mean
arrivals at SS in run 59, with release 1.5's (run 39):

=============== ================ ================ ================
clock           base             derivative       release 1.5 base
=============== ================ ================ ================
``clk`` SS      460.5 ps         457.9 ps         410.0 ps
``clk`` TT      340.5 ps         339.3 ps         304.2 ps
``clk`` FF      275.0 ps         275.6 ps         247.2 ps
``hclk`` SS     89.7 ps          86.2 ps          82.6 ps
=============== ================ ================ ================

The base's models against release 1.5's, from ``make port-arcs-against-release``
on run 59's build (``runs/port_arcs_base_against_1_5.txt``), worst cost to
the chip in ps at SS, setup side / hold side:

========= ================ =================================================
class     change           least slack against the port budget, setup / hold
========= ================ =================================================
scatter   +231.8 / +83.4   -11.3 (``scatter2_ready``) / +27.9
interval  +161.5 / +81.4   +17.6 / +41.5
frame     +26.0 / +89.3    +2.5 / +53.3
ahb       +106.7 / +76.8   +661.2 / +26.0
scan      +123.0 / +108.8  +2.5 / +35.6
========= ================ =================================================

A positive change is a cost to the chip. The ``clk`` tree paths are 46 to
61 ps later at SS than release 1.5's, ``hclk``'s 2 to 6 ps, so the chip's
clock tree must be balanced again against these figures. Every arc of both
sides and corners is inside its port budget but four: ``scatter0_ready`` to
``scatter3_ready`` miss their setup budget at SS by 5.8 to 11.3 ps, since
the scatter stages' registers are clocked about 100 ps before the
reference register from which the budget counts (``port_budgets`` in
``signoff/pending``). The derivative's models are not within 5 ps of the
base's (``make check-port-arcs``, Derivative as a drop-in), so a chip that
takes the derivative times it with the derivative's own models.
Hand-off views
--------------

``make views`` writes the views of every level from its routed database
(``final.odb``, ``final.def`` and ``final.gds``, which the final stage
writes): the partition, the base top ``voxel_sorter`` and, from release 1.5,
the derivative top ``voxel_sorter_w``. Views are build products under
``build/`` and are not committed, but for the release references below.

================= ============================================= ===================== ========================
view              file under ``build/voxel_sorter/``            corners and modes     written by
================= ============================================= ===================== ========================
GDS               ``final.gds``, the top with the partitions'   none                  final stage
                  and the kit cells' layouts merged
LEF               ``views/voxel_sorter.lef``, the abstract      none                  ``flow/common/``
                  with pins, obstructions and supply pins                             ``abstract.tcl``
Liberty           ``views/voxel_sorter_<corner>.lib``           slow, typical, fast   ``flow/views/``
                                                                                      ``timing_model.tcl``
netlist           ``views/voxel_sorter.v``, without fill,       none                  final stage
                  decap and tap cells
physical netlist  ``views/voxel_sorter_physical.v``, every      none                  ``flow/views/``
                  cell with its supply connections                                    ``netlist.tcl``
SPEF              ``views/voxel_sorter_<corner>.spef``          slow, typical, fast   ``flow/views/``
                                                                                      ``parasitics.tcl``
SDC               ``views/voxel_sorter_<mode>_<corner>.sdc``    func and shift, each  ``flow/views/``
                                                                at every corner       ``handoff_sdc.tcl``
================= ============================================= ===================== ========================

The partition has the same views under ``build/sort_partition/``. Its LEF
and Liberty are the views that the top's flow reads, written by
``make views-partition`` one corner per session. The partition's GDS is
merged into the top's GDS, where the partition's own cells carry its name as
a prefix. The derivative has the same views as the base top under
``build/voxel_sorter_w/``, with ``voxel_sorter_w`` in place of
``voxel_sorter`` in every file name, and is built on the partition's views
as they are.

============ ============================ ======= ===========================
corner       Liberty                      voltage temperature
============ ============================ ======= ===========================
slow         ASAP7 SS                     0.63 V  100 C
typical      ASAP7 TT                     0.70 V  25 C
fast         ASAP7 FF                     0.77 V  0 C
============ ============================ ======= ===========================

The SPEF of every level is extracted as sign-off extracts it, in OpenROAD
from the routed DEF with the kit's and the partition's LEFs, the platform's
extraction rules (``rcx_patterns.rules``) and the via resistances of the
platform's RC settings (17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on
V6 and V7 and 6.3 on V8). The kit has one set of extraction rules, so the
three SPEF files of a level are the same parasitics. On run 29's layouts the
files of both levels are sign-off's parasitics byte for byte, but for the
date in the header. The tops' timing models and the check of the hand-off
constraints read them. The own flat timing check reads sign-off's own SPEF
files, which hold the same parasitics.

The router's own extraction, which the final stage writes first under the
same names, is kept only as ``router.spef`` in the level's build folder. The LEFs and the partition's Liberty are written from
it, so that the views that both tops are built and signed off with never
follow the hand-off extraction. On run 29's layout the partition's Liberty
written from the hand-off SPEF was the same byte for byte at every corner.
The SRAM views (``fakeram_256x64`` in each partition, ``fakeram_256x128`` in
the base top and ``fakeram7_256x256`` in the derivative) are abstracts with
typical-only Liberty, so every timing and power figure that includes an SRAM
is an estimate.

The timing models are written without driving cells, since a driver on the
clock port would be counted into every arc. They are written from the
functional constraints with ``scan_enable`` left free, so they also hold the
scan arcs. The top's models hold a setup arc at ``rst_n``, its budget to the
reset synchronizer, and no arc from it to an output, since ``test_mode = 0``
cuts the reset bypass cell in the functional mode. Because the models are now
timed on sign-off's extraction, the base top's models differ from those
shipped with release 1.4, which were timed on the router's. On run 29's
layout the arcs moved by up to 12.7 ps against the chip (the hold
requirement of ``frame_release`` at the slow corner), and the ``clk`` insertion
in the models grew by 4 to 6 ps. A chip closed on release 1.4's models must
be timed again with these. The worst move of each class and corner is in
``runs/port_arcs_base_against_1_4.txt`` (run 39's models).

Release references
~~~~~~~~~~~~~~~~~~

The base top's LEF, timing models and func hand-off constraints of release
1.5 are committed under ``release/1.5/`` as generated files
(``release/README.rst``), so that later builds are checked against them
without that release's build folder. ``make port-arcs-against-release``
compares the base top's models of the current build with them
(``RELEASE_MODEL`` names other models) and writes
``build/voxel_sorter/reports/port_arcs_against_release.rpt``. For each class
and corner it gives the largest cost and the largest gain on the setup and
the hold side, counted as ``make check-port-arcs`` counts a cost, and the
move of each clock tree path. These changes are reported and not judged.

It then judges every arc of the current models against the budget of its
port in the func mode's hand-off constraints of the same corner (Port
budgets). The budget counts from the arrival of the reference register that
the file states, early or late as the timer takes it for a port delay with
a reference pin. The arc fails when its slack is negative:

============ ====================================================================
arc          slack
============ ====================================================================
input setup  period - setup uncertainty - (late arrival + max budget + setup
             requirement)
input hold   early arrival + min budget - hold requirement - hold uncertainty
output setup period + early arrival - max budget - setup uncertainty - late
             clock-to-output
output hold  early clock-to-output - (late arrival - min budget) - hold
             uncertainty
============ ====================================================================

Each arc is read at the constraints' output load (10 fF) and at the worst
point over the transitions that its table spans. The models hold no common
clock path, so no credit is taken for the clock path that a port register
shares with the reference register. The slacks are therefore below the flat
slacks of the hand-off constraints' check. On run 39's base models they were
below at every port, by up to 31.5 ps on the setup side and 65.1 ps on the
hold side, except the setup side of ``ahb_hrdata[11]`` at slow, which read
14.4 ps above with more than 1.1 ns of slack. Arcs of a port that has no
budget on the arc's clock or that case analysis holds in the func mode are
listed and not judged. In run 39's models these are the arcs of
``hresetn`` to ``clk``, whose path is a crossing bounded by its own maximum
delay, the setup arc of ``rst_n``, and every arc of ``scan_enable``, which
sign-off holds constant in both modes.

Run 39's base models pass against their own constraints at every corner.
The smallest slacks, every one at slow on the setup side and at fast on the
hold side, are the release 1.5 figures:

========== =================================== ===================================
class      setup (ps)                          hold (ps)
========== =================================== ===================================
scatter    +12.81 (``scatter1_ready``)         +16.11 (``scatter1_valid``)
interval   +57.20 (``interval_valid``)         +27.60 (``interval_address[7]``)
frame      +14.14 (``frame_start``)            +26.56 (``frame_release``)
ahb        +742.87 (``ahb_haddr[5]``)          +2.83 (``ahb_hwdata[5]``)
scan       +15.95 (``scan_in[19]``)            +6.69 (``scan_in[39]``)
========== =================================== ===================================

``make test-port-arcs-against-release`` runs the comparison on copies of
release 1.5's models against themselves. It passes the copy and one with the
setup requirement of ``frame_start`` 10 ps larger at slow, and fails one
with that requirement 20 ps larger, one with the hold requirement of
``ahb_hwdata[5]`` 6 ps larger at fast, and constraints that state no
arrival of ``clk``.

In run 39 ``make views`` passed the check of all eighteen hand-off
constraint files, six at each level, and each check read sign-off's worst
func setup at the slow corner: +17.927 ps in the partition, +26.014 ps at
the base top and +2.298 ps at the derivative. On release 1.4's layouts
(run 29) it had passed the check of all twelve files. The other checks below were made on run
20's layouts (release 1.1) and not repeated for releases 1.2 to 1.4.
Release 1.0's views were checked the same way on the layouts of runs 9 and
10 and of run 17, and their figures differ.

=================== =====================================================================
view                check
=================== =====================================================================
partition LEF and   written again from the same layout and compared byte for byte with
Liberty             the views that run 20's top was built with, and equal
top LEF             written again and compared byte for byte with run 20's, and equal
Liberty             read back at each corner, with the 516 signal pins of the
                    partition's LEF and the 478 of the top's
netlists            instances counted against the DEF, 257,076 and 170,930 with every
                    cell and 27,268 and 38,477 without fill, decap and tap cells
                    (308,654, 199,515, 49,096 and 39,267 in release 1.0)
SDC                 read in a clean session and compared with the project's constraints
                    (below)
=================== =====================================================================

The netlists hold the same cells as the DEF, master by master. The top
counts each partition as one instance, and the counts include the SRAMs.

Derivative as a drop-in
-----------------------

``voxel_sorter_w`` is the product for a chip whose memory set has no 256x128
SRAM. It holds the interval table in four ``fakeram7_256x256`` instead of
eight ``fakeram_256x128``, and takes the place of ``voxel_sorter`` in a chip
that was floorplanned and closed with the base top's views. Its figures
come from run 39, the ``make signoff`` of release 1.5 that built and signed
off both products (``runs/README.rst``).

====================== =======================================================
stays as in the base   outline (414.288 x 276.48 um), every pin's layer, shape
                       and place, bump sites, M8 and M9 mesh and supply pins,
                       partition places, port budgets, clocks and their
                       periods, register map, ID 0x0002_0000 and software,
                       and the mean ``clk`` arrival at the registers (409.4,
                       304.0 and 247.2 ps at SS, TT and FF, against 410.0,
                       304.2 and 247.2 ps)
differs                the four interval SRAMs and their places in the north
                       strip (two mirrored pairs with 20 um pin channels,
                       209 um long against 258 um), the strip's logic, the
                       clock trees, the SRAMs' and the block's power, the
                       drop, the mean ``hclk`` arrival (130.7 ps at SS
                       against 82.6 ps) and every port arc
====================== =======================================================

The SRAMs' analysis power is 10 mW for each 256x256 SRAM, twice the 5 mW
of a 256x128, because each one serves the traffic of two and the kit gives
both macros the same energy for each access. The four draw 40 mW in
analysis, as the base's eight do. Sign-off adds each SRAM's Liberty power
(3.0 mW on the workload) to that figure, so the derivative's interval SRAMs
count 52.0 mW against 64.0 mW in the base, and the block draws 150.8 mW
against 163.0 mW. The static drop at the top is 1.349% on ``VSS`` in both
products, within the 2% share.

The chip's timing is not yet a drop-in. Each port arc follows its own port
register, its buffers and its clock branch, which the derivative's
placement puts elsewhere than the base's, so the arcs differ from the base's
by far more than 5 ps: up to +279.9 ps on the setup side (``ahb_hreadyout``)
and +142.7 ps on the hold side (``interval_data``) at SS in run 39. A chip
that uses the derivative must be timed again with its own views. In release
1.6 (run 59) the mean arrivals are matched (``clk`` 457.9 ps against 460.5
ps at SS, ``hclk`` 86.2 against 89.7 ps) and the ``hclk`` tree paths lie
within 3.6 ps of the base's, but the ``clk`` tree paths are up to 16.9 ps
later and the port arcs still differ by up to +212.1 ps on the setup side
(``interval_data[51]``) and +105.6 ps on the hold side (``scatter1_data[34]``)
at SS. The worst of each class and corner in run 59 is in
``runs/port_arcs_voxel_sorter_w.txt``.

``make views`` checks the derivative's views against the base top's views
built from the same commit, whose layout is release 1.4's, and the LEF of
both products against release 1.5's:

* ``make check-dropin-lef`` holds the base's and the derivative's LEF to
  release 1.5's (``release/1.5/voxel_sorter.lef``, generated from run 39's
  LEF of the base), and the derivative's also to the base's of the same
  build. Each must have the same size and the same pins, each with the same
  direction, use, layers, shapes and places, so no pin can move. The
  obstructions are listed and not judged. Run 39's LEFs of both products
  pass against the reference with all 480 pins compared.
* ``make check-port-arcs`` compares the timing models corner by corner. Each
  port arc may cost the chip at most 5 ps: a later clock-to-output or a
  larger setup requirement on the setup side, an earlier clock-to-output or a
  larger hold requirement on the hold side. Every point of each base table is
  compared with the derivative's table read at the same slew and load, and
  an arc that one model has and the other lacks fails. The report
  (``build/voxel_sorter_w/reports/port_arcs.rpt``) gives each port's worst
  cost by corner and the worst of each class (``scatter``, ``interval``,
  ``frame``, ``ahb`` with ``hresetn``, ``scan`` with ``test_mode``, and
  ``other`` for ``rst_n``). Each clock pin (``clk`` and ``hclk``) carries
  a min and a max clock tree path (``min_clock_tree_path`` and
  ``max_clock_tree_path`` arcs, a rise and a fall table over the transition
  at the pin), and each must lie within 5 ps of the base's either way. The
  chip balances its own clock tree against these paths, so a move in either
  direction shifts the block's registers against the chip's. On the max path
  a later tree costs setup at the outputs and an earlier one setup at the
  inputs. On the min path an earlier tree costs hold at the outputs and a
  later one hold at the inputs. The clock pins' pulse width and minimum
  period are listed and not judged.

Both models must be timed on the same extraction, so the base is the base
top's model from the same commit and not the models shipped with release
1.4 (see Hand-off views). ``PORT_ARC_BASE`` names other models (the path
without ``_<corner>.lib``), such as a release's reference.
``make test-dropin-lef`` and ``make test-port-arcs`` show each check failing
on bad copies of the views, the first on copies of release 1.5's LEF and
the second on the base's models: a pin of the derivative moved by one track,
on another layer, missing or turned around, another size, and a pin of the
base moved by one track, and one arc made 6 ps
worse on each side or removed, and one clock tree path moved 6 ps later
(``clk``, max path, slow) or earlier (``hclk``, min path, fast) or removed.

The clock tree paths of run 39's models, compared again with the tree paths
judged, are given below as the range over each path's rise and fall tables.
The mean ``clk`` arrival at the registers (410.0 ps at SS in the base) lies
between the min and the max path, so neither path gives the mean arrival.

=========== ====== ========== ================== ================== ================
corner      clock  path       base (ps)          derivative (ps)    worst move (ps)
=========== ====== ========== ================== ================== ================
slow        clk    max        425.89 to 467.92   418.21 to 457.95   10.80 earlier
slow        clk    min        358.02 to 393.67   352.42 to 388.43   8.71 earlier
slow        hclk   max        76.71 to 95.75     126.44 to 149.88   53.85 later
slow        hclk   min        62.84 to 81.71     112.21 to 133.12   51.13 later
typical     clk    max        327.75 to 355.35   324.19 to 351.38   5.97 earlier
typical     clk    min        275.10 to 299.50   272.73 to 297.43   4.78 earlier
typical     hclk   max        57.54 to 71.74     96.03 to 112.81    40.83 later
typical     hclk   min        47.10 to 61.41     85.29 to 101.25    39.59 later
fast        clk    max        274.00 to 295.52   273.24 to 295.42   2.15 earlier
fast        clk    min        226.39 to 244.82   228.38 to 247.05   2.92 later
fast        hclk   max        46.89 to 57.65     78.87 to 91.63     33.75 later
fast        hclk   min        38.13 to 49.08     70.06 to 82.56     33.25 later
=========== ====== ========== ================== ================== ================

Nine of the twelve paths fail, every ``hclk`` path at every corner and
``clk`` at slow and on the max path at typical.

Hand-off constraints
--------------------

The project's constraints (``constraints/<level>_<mode>.sdc``) count the
port budgets from the mean clock arrival at the registers, through a helper
of the sign-off installation that picks the register clock pin nearest the
mean as a reference pin. The hand-off files stand alone. Each one is
generated for one mode and one corner by ``flow/views/handoff_sdc.tcl``,
which loads the routed level as sign-off loads it (the kit's and the SRAMs'
LEFs, the partition's LEF at the top, the routed DEF, the corner's Liberty
with the partition's timing view at the top, and the level's SPEF of that
corner), reads the project's constraints and writes every constraint again
with the comment that stands above it in the project's file. Every
exception keeps its reason, and the grade's derates are written as the
values of that corner. Each port delay keeps its budget and is set against
the reference pin that the helper picked, named as in the level's netlist,
so the budget keeps the clock path that it shares with the launching or
capturing register, as in sign-off. The file states the pin's early and late
arrival. The clocks are propagated.

Note that a timer built on OpenSTA can fail after an input delay that has a
reference pin is replaced or unset. Chip-level delays must therefore be
added with ``-add_delay``, or the line edited, and never overridden.

``make views`` checks every hand-off file against the project's constraints
in the same timer and on the same loaded layout. The project's constraints
are read with the mode and corner that sign-off names. The hand-off file is
read in a session that has sourced no file of the sign-off installation and
in which the file may source nothing. The worst setup and hold slack through
every data port and of the level, over the paths that a clock launches, and
the paths from ``rst_n`` to registers and to outputs must agree within
0.01 ps, with the common clock path credit on and again with it off.
``make test-handoff-sdc`` shows the check failing on a budget moved by 5 ps,
on a file that sources the helper, on a file whose clocks stay ideal, on an
output budget written as a number, and on a reference pin on another
register.

On run 29's layouts, with the hand-off SPEF, every file passed, with every
compared slack equal to 0.0000 ps with the credit on and off:

==================== ===== ========= ======== =========================== ===========================
level                mode  slacks a  failures worst setup and hold at     worst setup and hold at
                           file               slow, both files            fast, both files
==================== ===== ========= ======== =========================== ===========================
``sort_partition``   func  2,064     0        +17.9 and +26.9 ps          +155.5 and +9.6 ps
``sort_partition``   shift 2,064     0        +4,671.0 and +26.9 ps       +4,824.4 and +9.6 ps
``voxel_sorter``     func  1,912     0        +26.0 and +23.7 ps          +196.2 and +7.7 ps
``voxel_sorter``     shift 1,912     0        +6,365.4 and +23.7 ps       +6,682.7 and +7.7 ps
==================== ===== ========= ======== =========================== ===========================

These are sign-off's figures of run 29 to 0.001 ps, at the typical corner
too. In the top's shift mode sign-off's worst setup, +6,353.3 ps at slow and
+6,670.0 ps at fast, is the path from ``rst_n`` to an output, which the check
lists apart with the same slack. Until this release the views' SPEF was the
router's own extraction, and the check read the partition's func setup at
slow as +12.9 ps and the top's as +27.0 ps.

Until release 1.3 the files held the budgets as numbers moved by the
reference register's arrival, and the check ran in the router's timer. A
number shares no clock path with the launching register, so with the credit
on the files lost up to 84.4 ps at the top's outputs in release 1.2, and the
router's timer counted an output budget from the reference pin's early
arrival and added the effect of inputs that switch together to each arc. The
check of release 1.2's top read its worst setup 5.0 ps short where sign-off
read +31.9 ps (``runs/handoff_views.rst``).

Outline and pins
----------------

The top is 414.288 um wide and 276.48 um high (1.5:1), with a core of
412.128 by 274.32 um. The partitions are 193.104 by 78.84 um and sit at
(8.016, 8.0), (213.048, 8.0), (8.016, 98.792) and (213.048, 98.792) um in
the orientations N, FN, FS and S, which leaves a vertical channel of
11.928 um and a horizontal channel of 11.952 um. These outlines are those of
release 1.2, whose partition core also holds the spare cells. Release 1.1's
top was 411.696 by 274.86 um with partitions of 191.808 by 78.30 um, and
release 1.0's top 438.48 by 292.68 um with partitions of 205.2 by 83.7 um,
so a chip floorplan made for an earlier release must be redone. Release
1.4 keeps release 1.2's outlines, and the pin ranges below are run 29's.
Signals use M1 to M7, and M8 and M9 carry the supply mesh. The top's LEF
obstructs M1 to M9 over the whole die, so the chip routes no wire across the
block and meets it only at its edge pins and its M9 supply straps.

======================== ===== ========================= =============================================
edge                     layer position (um)             ports
======================== ===== ========================= =============================================
west, southwest corner   M6    y = 4.0                   ``clk``
west                     M4    y = 141.7 to 274.4        ``ahb_*``, ``hclk``, ``hresetn``,
                                                         ``frame_*``, ``scan_in[39]``,
                                                         ``scan_out[39]``
north                    M5    x = 202.8 to 247.7        ``interval_*``
north                    M5    x = 8.1 to 349.5          ``scan_in[38:32]``, ``scan_out[38:32]``
south                    M5    x = 199.6 to 214.6        ``rst_n``, ``scan_enable``, ``test_mode``,
                                                         ``scan_in[31:0]``, ``scan_out[31:0]``
east                     M4    y = 85.5 to 100.0         ``scatterN_*``
======================== ===== ========================= =============================================

The south pins sit under the vertical channel and the east pins at the
horizontal channel. The partition's own pins face the crossing of the
channels. In its N orientation ``clk``, ``egress_*``, ``ingress_*`` and
``scatter_*`` are on its north edge on M5, and the configuration, pixel,
table, reset, status and test pins on its east edge on M6. The partition's
LEF obstructs M1 to M6, and the top routes over it on M7.

Port budgets
------------

Every input is timed with a ``BUFx4_ASAP7_75t_L`` driver and every output
with a 10 fF load. A budget is the part of the cycle that the chip may use
outside the block. An input budget of B ps means that the input must be
stable B ps after the clock edge reaches the block's registers, and an
output budget of B ps means that the chip needs the output B ps before the
next such edge. The edge is taken at the mean clock arrival at the
registers, which is given under Clocks. Every ``-min`` budget is 0 ps, so the
chip must hold each input until the clock edge has reached the registers.

=================================================== ======= ============== ==============
ports                                               clock   func (ps)      shift (ps)
=================================================== ======= ============== ==============
``frame_start``, ``frame_release`` (in)             clk     400            3,000
``frame_busy``, ``frame_done``, ``frame_parity``    clk     400            3,000
``scatterN_ready`` (in)                             clk     500            3,000
``scatterN_valid``, ``scatterN_data``               clk     500            3,000
``interval_valid``, ``interval_address`` (in)       clk     400            3,000
``interval_ready``, ``interval_data_valid``,        clk     400            3,000
``interval_data``
``scan_in[38:0]`` (in), ``scan_out[38:0]``          clk     500            3,000
``scan_enable``, ``test_mode`` (in)                 clk and 500            3,000 (clk)
                                                    hclk
``ahb_*`` inputs and outputs                        hclk    1,100          3,000
``hresetn``, ``scan_in[39]`` (in), ``scan_out[39]`` hclk    500            3,000
``rst_n`` (in)                                      none    937.5 to the   10,000 to the
                                                            synchronizer   synchronizer
=================================================== ======= ============== ==============

``rst_n`` is asynchronous. Its delay to the first stages of the reset
synchronizer is bounded by one ``clk`` period in the func mode and by one
shift period in the shift mode, and it has no hold check.

The budgets are release 1.3's in ps: the faster clock of release 1.4 leaves
the chip the same time outside the block, and the block the rest.

Inside the block every partition port is registered at its pin and takes a
562.5 ps budget (three fifths of the period) against the partition's own
``clk`` in the func mode, its scan ports 630 ps, and 5,000 ps in the shift
mode. These budgets are met within the top and need nothing from the chip.

Clocks
------

``clk`` runs at up to 1.0667 GHz (937.5 ps) from release 1.4, and at up to
1.0 GHz in release 1.3, and ``hclk`` at up to 400 MHz. Both enter at
the west edge, ``clk`` at the southwest corner, and each has its own tree in
the block. The chip must deliver each clock to its pin with a transition of
at most 40 ps, which is the limit on every clock path, and the block is
timed with a ``BUFx4_ASAP7_75t_L`` driving each clock pin. Clocks are
propagated, with 30 ps setup and 8 ps hold uncertainty on each.

====================================== ========= ========= ========= ==================================
figure                                 slow      typical   fast      source
====================================== ========= ========= ========= ==================================
mean ``clk`` arrival, partition alone  225.3 ps  164.9 ps  132.2 ps  sign-off, run 29
mean ``clk`` arrival, top registers    410.0 ps  304.2 ps  247.2 ps  sign-off, run 29
mean ``hclk`` arrival                  82.6 ps   59.3 ps   46.6 ps   sign-off, run 29
latest ``clk`` arrival, flat           484.1 ps  not       292.3 ps  own clock check, run 29
                                                 measured
``clk`` skew, flat over both levels    63.3 ps   not       38.7 ps   own clock check, run 29
                                                 measured
``hclk`` skew                          10.2 ps   not       6.6 ps    own clock check, run 29
                                                 measured
``clk`` skew, partition alone          20.5 ps   not       15.1 ps   own clock check, run 29
                                                 measured
port registers from the mean, ``clk``  18.4 ps   not       not       sign-off, run 29, the
                                                 measured  measured  worst over the corners
====================================== ========= ========= ========= ==================================

The limits are 595 ps of insertion and 100 ps of skew. The top's timing
models carry the tree's delay in their arcs. Every pin of both trees reads
at most 34.2 ps of transition at the slow corner in flat timing (own clock
check, run 29), against the 40 ps limit. The flow builds and repairs the
trees 5 ps under the limit, a margin that its constraints set and that
sign-off's parasitics did not use up. The inferred clock gates of release
1.1 add a level to part of each tree, so the flat skew is larger than
release 1.0's 45.6 ps. The spare flops are sinks of the trees (on ``hclk``
at the west end).

``clk`` and ``hclk`` are asynchronous to each other, and the block assumes
no phase or frequency relation between them. They meet only in the register
handshake between the AHB slave and the register file, and in the reset
states that each domain passes to the other. Either clock may stop while the
other runs. A register file access then waits until ``clk`` runs, and the
core runs frames while ``hresetn`` is low, whether or not ``hclk`` runs.

========================= ============= ==================================================
crossing                  direction     scheme
========================= ============= ==================================================
register request          hclk to clk   ``bit_synchronizer``, two flops
register acknowledge      clk to hclk   ``bit_synchronizer``, two flops
address and write data    hclk to clk   capture registers, held from before the request
                                        until after the synchronized acknowledge
read data and error flag  clk to hclk   capture registers, held from before the
                                        acknowledge and taken under the synchronized one
core reset state          clk to hclk   ``bit_synchronizer``
AHB reset state           hclk to clk   ``bit_synchronizer``
========================= ============= ==================================================

Each crossing path is bounded by the capturing clock's period
with ``set_max_delay -ignore_clock_latency``, 937.5 ps from ``hclk`` to
``clk`` and 2,500 ps from ``clk`` to ``hclk``, and has no hold check. The
capture registers stay steady across their handshake only while each reset
is held low for at least its minimum length in cycles of both clocks (see
Resets), and the sign-off configurations' waiver of these crossings rests on
the same condition.

Resets
------

============ ============================ ============================= ==========================================
reset        asserted                     minimum length                released
============ ============================ ============================= ==========================================
``rst_n``    low, asynchronously          16 ns, 4 ``hclk`` cycles and  through two ``clk`` flops and one register
                                          8 ``clk`` cycles, with
                                          ``clk`` running
``hresetn``  low, in step with ``hclk``   4 ``hclk`` cycles and 4       in step with ``hclk``
                                          ``clk`` cycles
============ ============================ ============================= ==========================================

The two resets may be applied in any order, alone or together. A reset of
one domain alone leaves the other running, and each domain's reset state
reaches the other through a ``bit_synchronizer``.

After ``rst_n`` falls, a transfer at the first ``clk`` edge completes as
usual. From then on ``scatterN_valid``, ``interval_ready``,
``interval_data_valid`` and ``frame_done`` are low and ``frame_busy`` is high.
A read accepted before the core logic resets is not returned, a frame in
progress is abandoned, and every register file access ends with an ERROR
response while AHB local registers still answer. After ``rst_n`` rises,
``clk`` edges are counted from the first at which the synchronizer samples it
high. The top leaves reset after edge 3 and the partitions after edge 6. The
SRAMs are cleared up to edge 262, ``frame_busy`` falls and ``interval_ready``
rises at edge 273, and a ``frame_start`` at edge 274 is the first that is
accepted.

``hresetn`` clears the AHB side only. An access in the first ``hclk`` cycle
after its release is served. A register write in flight when ``hresetn``
asserts is done in full or not at all, and the core is not disturbed.

Test
----

The shift mode holds ``scan_enable`` and ``test_mode`` high and runs both
clocks at 100 MHz. ``test_mode`` bypasses the reset synchronizers, so
``rst_n`` reaches the logic directly. In the func mode both test inputs are
low.

================== ================== ======== ======== =========================
``scan_in`` bits   owner              clock    chains   flops a chain
================== ================== ======== ======== =========================
8j to 8j + 7       ``u_partitionj``   clk      8 each   779, the last 776
32 to 38           top                clk      7        867
39                 top                hclk     1        84
================== ================== ======== ======== =========================

The 40 chains were traced and shifted in simulation by the own scan check
in run 29. In a partition each chain runs out from the east edge and back
along a horizontal band, so both its ends stand next to its scan ports.
ASAP7 scan flops have an inverting output, so a chain may invert the data
that it shifts. The flops of the reset synchronizers and
the unused spare flops are on no chain. No ATPG patterns are delivered and
no fault coverage is measured.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with no power domains.
The grid is built as follows.

================ ======================================================================
level            grid
================ ======================================================================
partition        M1 and M2 rails, M5 straps 0.12 um wide at a 2.16 um pitch, M6 straps
                 0.288 um wide at a 4.32 um pitch; supply pins on M6
top              M1 and M2 rails, M7 straps 0.288 um wide at a 4.32 um pitch, M8 straps
                 1.6 um wide at a 6.25 um pitch, M9 straps 1.8 um wide at a 6.25 um pitch;
                 supply pins on M9
================ ======================================================================

The M9 straps of each net are 6.25 um apart and run over the full height of
the block, the two nets alternating. Sign-off feeds the top at bump sites
laid out as a checkerboard (``signoff/voxel_sorter_bumps.toml``, written by
``signoff/bump_sites.py``). The sites of each net are 50 um apart in both
directions, the ``VSS`` sites sit 25 um from the ``VDD`` sites in each
direction, and there are 35 ``VDD`` and 40 ``VSS`` sites in release 1.2's
outline. Each site feeds every M9 strap of its
net under a 16 um pad, at three points along it. The chip's bumps must feed
the M9 straps at least that densely.

The static drop limit of 3% a rail is shared as 1% in each partition and 2%
at the top, since their drops add.

======================== ============= ============= ======================================
drop                     VDD           VSS           source
======================== ============= ============= ======================================
partition                0.130%        0.116%        sign-off, run 29, fed at its M6 pins
top                      0.894%        1.349%        sign-off, run 29, fed at the bump sites
sum                      1.024%        1.465%        own drop sum, run 29
======================== ============= ============= ======================================

The drops rest on the SRAM powers below and are estimates.

On the two-camera workload at the typical corner, with ``clk`` at 937.5 ps,
the block draws an estimated 163.0 mW, with each partition at 22.7 mW
(sign-off power, run 29), against 158.7 mW and 22.0 mW at 1,000 ps in
releases 1.2 and 1.3, 156.5 mW and 21.6 mW in release 1.1 and 182.7 mW and
27.6 mW in release 1.0. The figures are
estimates, because the SRAMs count with the specification's 3 mW for each
256x64 macro and 5 mW for each 256x128 macro, and the activity comes from a
run without cell delays, so glitch power is left out.

Interval port and frame control
-------------------------------

A read is taken only at a ``clk`` edge at which ``interval_valid`` and
``interval_ready`` are both high, one read per cycle, and ``interval_valid``
and ``interval_address`` need not be held. A read accepted at edge n returns
its word on ``interval_data`` with ``interval_data_valid`` high at edge
n + 3, so the latency is exactly three cycles. ``interval_ready`` is low
while the copy of a frame writes the table and during the clear after reset,
and a read is not accepted then. It is high while the copy phase waits for
``frame_release``.

The interval table holds the end offsets of one frame from its
``frame_done`` pulse until the pooling engine pulses ``frame_release``. The
copy of the next frame waits for that release, so the next frame's
``frame_done`` cannot come before it. After reset the table counts as
released, and a ``frame_release`` while it is released has no effect. A
``frame_start`` is accepted only in a cycle in which ``frame_busy`` is low,
and ``frame_parity`` toggles at each accepted one.
