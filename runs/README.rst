Runs
====

Each row is a run that decided something. Slack is in ps at SS (setup) and FF
(hold) with the grade, from sign-off where the row says so and from the
flow's own report otherwise (the flow times both corners together with both
derates, so it reads a little worse). The records beside this file give the
paths, the causes and the fixes.

=== ============== ============= ======== === ======== ======== ===== ================= =========================
run level          stage         setup    TNS hold     overflow DRC   cells, die (um)   record
=== ============== ============= ======== === ======== ======== ===== ================= =========================
1   sort_partition placement     +32.3    0   not rep. 0              49,769, 208 x 84  partition_first_placement
2   voxel_sorter   placement     +46.3    0            1 edge         37,608, 448 x 299 top_route
3   sort_partition route         +27.9 so 0   +10.5 so 0        0     208 x 84          partition_route
4   voxel_sorter   route         +6.3     0   +5.1     0        0     448 x 299         top_route
5   voxel_sorter   route, fixed  +20 so   0   +7.5 so  0        0                       top_route
6   sort_partition route, QD 4   +27.0 so 0   +9.9 so  0        0     49,092, 205 x 84  queue_depth
7   voxel_sorter   route, QD 4   +23.8 so 0   +9.0 so  0        0     39,255, 438 x 293 top_route (drop 2.19%)
8   voxel_sorter   route, bypass                                1,865                   top_route (taken back)
9   sort_partition sign-off      +27.0 so 0   +9.9 so  0        0     49,092, 205 x 84  SIGNOFF PASS
10  voxel_sorter   sign-off      +23.6 so 0   +9.0 so  0        0     39,255, 438 x 293 SIGNOFF OPEN
11  voxel_sorter   route, AOI22  +13.9    0   +6.8     0        0     38,631, 438 x 293 top_closure
12  voxel_sorter   route, band   +13.8 so 0   +8.5 so  0        0     39,313            top_closure
13  voxel_sorter   ECO, bumps    +13.2 so 0   +8.5 so  0        0                       top_closure (drop 4.36%)
14  voxel_sorter   ECO, M8 6.25  +35.0 so 0   +8.0 so  0        0     39,612            top_closure (drop 1.71%)
15  voxel_sorter   trunk 0.16 um +7.0     0   +8.3     0        0     39,110            top_closure (taken back)
16  voxel_sorter   ECO rounds    +39.2 so 0   +8.0 so  0        0     39,613, 438 x 293 top_closure
17  both levels    make signoff  +27.0 so 0   +9.9 so  0        0     as runs 9 and 16  release (own checks failed)
18  both levels    make signoff  +39.2 so 0   +8.0 so  0        0     as runs 9 and 16  SIGNOFF PASS, release
19  both levels    make signoff  +22.0 so 0   +7.1 so  0        0     27,270, 192 x 78  area_recovery (2 own
                                                                      37,495, 412 x 275 checks failed)
20  both levels    make signoff  +21.9 so 0   +7.7 so  0        0     27,264, 192 x 78  SIGNOFF PASS, release
                                                                      38,465, 412 x 275 1.1
21  both levels    make signoff  +26.2 so 0   +9.7 so  0        0     28,048, 193 x 79  SIGNOFF PASS, release
                                                                      39,970, 414 x 276 1.2 (spare_cells)
22  both levels    make signoff  +26.2 so 0   +9.7 so  0        0     as run 21         SIGNOFF PASS, 1 own
                                                                                        check failed
23  both levels    make signoff  +26.2 so 0   +9.7 so  0        0     as run 21         SIGNOFF PASS, release
                                                                                        1.3 (metal_change)
24  both levels    global route  +10.6    0   +6.6     0              39,080 top        speed_grade (937.5 ps)
25  both levels    route         -7.4 so  0   +10.8 so 0        0                       speed_grade
26  both levels    route         -30.5 so 0   +9.3 so  0        0                       speed_grade
27  both levels    route         +17.9 so 0   +7.7 so  0        0     27,029, 37,225    speed_grade
28  voxel_sorter   global route  +1.3     0   +5.2     1 place        36,875            speed_grade (taken back)
29  both levels    make signoff  +17.9 so 0   +7.7 so  0        0     27,029, 193 x 79  SIGNOFF PASS, release
                                                                      37,225, 414 x 276 1.4 (speed_grade)
30  voxel_sorter_w route, ECO    -2.1 so  3.2 +8.1 so  0        0     36,326, 414 x 276 derivative
31  voxel_sorter_w ECO budgets   -1.1 so  1.1 +8.1 so  0        0                       derivative
32  voxel_sorter_w ECO latency   +2.3 so  0   +8.1 so  0        0     36,324, 414 x 276 derivative
33  voxel_sorter_w sign-off      +2.3 so  0   +8.1 so  0        0     36,324, 414 x 276 SIGNOFF FAIL (levels,
                                                                                        record), derivative
34  voxel_sorter_w ECO, region   -21.5        +2.6     0                                derivative (taken back)
35  voxel_sorter_w sign-off      +2.3 so  0   +8.1 so  0        0     36,324, 414 x 276 SIGNOFF FAIL (levels),
                                                                                        derivative
36  voxel_sorter_w ECO, wide gap -10.0        +3.0     0                                derivative (not taken)
37  sort_partition sign-off      +17.9 so 0   +9.6 so  0        0     as run 29         SIGNOFF PASS, partition
                                                                                        on the current RTL
38  voxel_sorter_w sign-off                                                             levels passed (``--only``),
                                                                                        derivative
39  three levels   make signoff  +2.3 so  0   +8.1 so  0        0     as runs 29 and 32 SIGNOFF PASS, release
                                                                                        1.5 (port arcs open)
40  voxel_sorter_w ECO, ports    +17.9 so 0   +7.1 so  0        0     35,281            derivative (trial, not
                                                                                        taken)
41  voxel_sorter   route         -14.1    -   +4.3     0        1,458 38,087            port boundary: regions
                                                                                        and clock groups, old
                                                                                        stage; route stopped
42  voxel_sorter   route         +4.9 grt 0   +5.2     0        5,882 -                 port boundary: regions
                                                                                        alone; route stopped
43  both tops      final         +9.5     0   -1.9     0        0     -                 port boundary: clock
                                                                                        groups alone
44  voxel_sorter   final         -50.9    -   +0.3     0        0     -                 port boundary: frame and
                                                                                        AHB regions
45  voxel_sorter   route         +11.0    0   +5.0     0        0     -                 port boundary: interval
                                                                                        region, two-entry stage
                                                                                        (setup at grt)
46  voxel_sorter   grt           -82.6    -   +5.1     0        -     -                 port boundary: all
                                                                                        regions, chain ends
47  voxel_sorter   final         -113.3   -   +5.1     0        0     -                 port boundary: group
                                                                                        feeds in the ECO; not
                                                                                        taken
48  both tops      final         -20.6    -   -14.1    0        0     -                 port boundary: release
                                                                                        1.5 pins, no groups
49  both tops      slack,clocks  +22.1 so 0   +7.3 so  0        0     -                 port boundary: scatter
                                                                                        stage without gates
50  voxel_sorter_w final         -93.3    -   +1.2     0        0     -                 port boundary:
                                                                                        interval_ready in the
                                                                                        north band; not taken
51  both tops      slack,clocks  +20.7 so 0   +6.2 so  0        0     -                 port boundary: the
                                                                                        release's layout
52  voxel_sorter   ECO           -        -   -        0        654   -                 port boundary: narrower
                                                                                        scatter region; stopped
53  three levels   make signoff  -        -   -        0        -     as run 51         record of b5c621f:
                                                                                        partition SIGNOFF PASS;
                                                                                        base top failed
                                                                                        placement; stopped
54  both tops      sign-off      +20.7 so 0   +6.2 so  0        0     as run 51         fix of run 53: base fails
                                                                                        record only, derivative
                                                                                        electrical and record
55  voxel_sorter_w electrical    -        -   -        0        0     -                 ECO slew margin 6 ps; not
                                                                                        taken
56  both tops      slack         -12.5 so -   +6.2 so  0        0     -                 port boundary:
                                                                                        interval_ready RTL, port
                                                                                        register swap, free test
                                                                                        controls in the ECO
57  both tops      slack,clocks  +2.6 so  0   +6.2 so  0        0     -                 port boundary: ECO driver
                                                                                        buffers and hold buffer
                                                                                        trim
58  both tops      ECO           -19.5    -   -        0        0     -                 hold trim to 2 ps; not
                                                                                        taken
59  three levels   make signoff  +2.6 so  0   +6.2 so  0        0     142,506           record of 5912893:
                                                                                        SIGNOFF PASS at three
                                                                                        levels, release 1.6
60  voxel_sorter   ECO           -16.9    -   -        0        -     -                 hold buffers moved to
                                                                                        their ends; stopped, not
                                                                                        taken
61  three levels   make signoff  +2.6 so  0   +6.2 so  0        0     as run 59         rebuild of release 1.6
                                                                                        at 149d1d1: SIGNOFF
                                                                                        PASS, figures as run 59
62  three levels   clock check   -        -   -        -        -     as run 61         own clock check at SS,
                                                                                        TT and FF: PASS, 33.7 ps
                                                                                        worst slew
=== ============== ============= ======== === ======== ======== ===== ================= =========================

"so" marks a sign-off figure. QD is the bank queue depth. Runs 9 and 10 are
the whole sign-off of the final layouts, at a queue depth of 4 with the top's
M9 at a 6.25 um pitch and 1.8 um wide. Run 10 is open only on the reset
crossing, and its static drop is 1.64% (0.20% in the partition). Their short report excerpts are in
``signoff_sort_partition.txt`` and ``signoff_voxel_sorter.txt``, and their
main figures are recorded in ``signoff.csv``, which sign-off's ``record``
check compares against.

Runs 17 and 18 are ``make signoff`` from a clean checkout, of commits 4477fc5
and f928efc. Their setup and hold columns give the partition's figures in
run 17 and the top's in run 18; both levels' figures are equal in the two
runs, whose layouts are equal (the DEF byte for byte, the GDS but for the
dates in its headers). Run 18 ended with SIGNOFF PASS
at both levels and every own check passing. Its report excerpts are
``signoff_sort_partition.txt``, ``signoff_voxel_sorter.txt``,
``own_checks.txt`` and ``trunk_layers.txt``, and ``signoff.csv`` holds the
figures that sign-off's ``record`` check compares against. The release runs
on run 17's build are in ``release.rst``.

Runs 19 and 20 are release 1.1 (``area_recovery.rst``), whose tries at
placement and global routing are listed there. Run 19 is ``make signoff`` of
commit 73a5bc2 with the record renewed, and two own checks failed. Run 20 is
``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
50ab4a8, and ended with SIGNOFF PASS at both levels and every own check
passing. Its setup column gives the partition's figure and its hold column
the top's (the top's setup is +31.4 ps and the partition's hold +10.3 ps).
Its report excerpts are ``signoff_sort_partition.txt``,
``signoff_voxel_sorter.txt``, ``own_checks.txt`` and ``trunk_layers.txt``,
and ``signoff.csv`` holds its figures. The release runs on its build are in
``release.rst``.

Run 21 is release 1.2, ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of commit b580a30, which adds the spare cells (``spare_cells.rst``).
It ended with SIGNOFF PASS at both levels and every own check passing. Its
setup column gives the partition's figure and its hold column the top's (the
top's setup is +31.9 ps and the partition's hold +11.1 ps), and its cell
counts hold the spares (832 and 880). Its report excerpts replace run 20's in
``signoff_sort_partition.txt``, ``signoff_voxel_sorter.txt``,
``own_checks.txt`` and ``trunk_layers.txt``, and ``signoff.csv`` holds its
figures. Its final DEFs were equal, byte for byte, to those of the trial
builds that the spare stage was developed on, and their hashes are in
``release_1_2.sha256``.

Runs 22 and 23 are release 1.3, ``make signoff SIGNOFF_ARGS=--record`` from
clean checkouts of commits 96b8cc3 and 09af3ee. Each rebuilt release 1.2's
base of both levels, whose final DEFs equal run 21's, made the change of
block version 2.0 in metal on the top (``metal_change.rst``), and ended with
SIGNOFF PASS at both levels, with sign-off's ``frozen`` check on the top. In
run 22 the own reset check on the netlist failed: it ran the release 1.3
testbench on the base's synthesized netlist, which holds release 1.2's RTL,
and two runs read ID 0x0001_0000 where 0x0002_0000 was expected. The check
now reads the current RTL synthesized again, and run 23, which changed only
that, passed every own check. The two runs' layouts are equal (the DEF byte
for byte), and their figures equal run 21's to the digits of the table. Run
23's report excerpts replace run 21's in ``signoff_sort_partition.txt``,
``signoff_voxel_sorter.txt``, ``own_checks.txt`` and ``trunk_layers.txt``,
and ``signoff.csv`` holds its figures.

Runs 24 to 29 are release 1.4 at 937.5 ps (``speed_grade.rst``). Run 24
took release 1.3's design with only the period and the budgets derived from
it to global routing, and its setup column gives the partition's figure and
its hold column the top's (the top's setup is -7.7 ps, on the test controls'
paths). Runs 25 to 27 were routed and timed by sign-off's ``slack`` and
``clocks`` checks: their setup column gives the worse level's figure and
their hold column the top's. Run 28 is run 27's top without its kept
placement repairs. Run 29 is ``make signoff SIGNOFF_ARGS=--record`` from a
clean checkout of commit fca837d, whose stage inputs are run 27's; its
slacks, cell counts and SLVT shares equal run 27's to the digits given.
It ended with SIGNOFF PASS at both levels and every own check passing. Its
setup column gives the partition's figure and its hold column the top's (the
top's setup is +26.0 ps and the partition's hold +9.6 ps), and its cell
counts hold the spares (720 and 864). Two attempts came before it. The
first, at commit bc8d2ac, was stopped after the partition's sign-off failed
its ``power`` check and could not run ``ir``: the design descriptions still
clocked the testbench's workload at 1 ns against the func mode's 0.9375 ns,
which commit fca837d corrected. The second, at fca837d, passed the
partition's sign-off and stopped at the top's placement on a full disk. Its report excerpts replace run 23's in
``signoff_sort_partition.txt``, ``signoff_voxel_sorter.txt``,
``own_checks.txt`` and ``trunk_layers.txt``, and ``signoff.csv`` holds its
figures. The layout pictures and the spare pictures are now run 29's.

Runs 30 to 38 and 40 are the derivative's (``derivative.rst``). Run 39 is
release 1.5: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit afbea86 with an empty build, at ``THREADS=8``. It rebuilt the
partition and the base top byte for byte as run 29's (final DEF outside its
header lines, the partition's GDS byte for byte) and the derivative as run
32's, signed off the three levels in turn, made the hand-off views of every
level with their checks, and ran the own checks. It ended with SIGNOFF PASS
at the three levels and every own check passing, and with status 2 after
3 h 7 min, because the derivative's port arc comparison failed
(``port_arcs`` in ``signoff/pending``). Its setup
and hold columns give the derivative's figures; the partition's and the
base top's are run 29's. Its report excerpts replace run 29's in
``signoff_sort_partition.txt``, ``signoff_voxel_sorter.txt`` and
``own_checks.txt``, the derivative's are ``signoff_voxel_sorter_w.txt``, and
``signoff.csv`` holds its figures. Run 59's replace them in turn (below);
run 39's stay in its commit.

Runs 41 to 58 and 60 are the port boundary's trials (``port_boundary.rst``).
Run 59 is release 1.6: ``make signoff SIGNOFF_ARGS=--record THREADS=6`` from
a clean checkout of commit 5912893 with an empty build. It rebuilt the
partition byte for byte as release 1.5's (DEF and GDS) and both tops from
the current RTL, signed off the three levels in turn with SIGNOFF PASS, made
the hand-off views of every level with their checks, and ran the own
checks, and ended with status 2 after 2 h 55 min. The derivative's port arc
comparison, the base's flat timing and the spare check of both tops failed
(``signoff/pending``). Its setup and hold columns give the base top's setup
and the derivative's hold, the worst of the two tops. Its report excerpts
are ``signoff_sort_partition.txt``, ``signoff_voxel_sorter.txt``,
``signoff_voxel_sorter_w.txt``, ``own_checks.txt``, ``trunk_layers.txt`` and
``port_arcs_voxel_sorter_w.txt``, ``port_arcs_base_against_1_5.txt`` holds
the base's models against release 1.5's on its build, and ``signoff.csv``
its figures.

Run 61 rebuilt release 1.6: ``make signoff THREADS=6`` from a clean checkout
of commit 149d1d1, whose flow inputs are 5912893's, with an empty build. It
signed off the three levels with SIGNOFF PASS (29, 30 and 30 checks passed),
and sign-off's record check found every figure of run 59's rows in
``signoff.csv``. Every line of its own checks, of its port arc comparison
and of its trunk check equals the line in ``own_checks.txt``,
``port_arcs_voxel_sorter_w.txt`` and ``trunk_layers.txt``, except the paths
of the parasitics files and the sign-off verdict lines, which count the
record check that a run with ``--record`` leaves out. Run 59's excerpts
therefore stand for it. It ended with status
2 after 4 h 29 min, on the same three failing checks as run 59, with the
mutant runs and CI sharing the machine.

Run 62 is the own clock check of commit a1ae49c, which reads the typical
corner as well as the slow and fast ones, on run 61's build
(``make check-clock-tree-partition check-clock-tree-top-voxel_sorter
check-clock-tree-top-voxel_sorter_w`` with ``BUILD`` at that build). Every
session passed, and the slow and fast lines equal run 59's. The partition
took 4 min 33 s and each top about 17 min. The sessions' lines are in
``clock_tree_corners.txt``.

``port_boundary.rst`` measures run 39's layouts against the port boundary of
release 1.6 (the distance from every port to its registers, the cones, and
the port registers' clock arrivals by interface and side), with the full
tables in ``port_boundary_voxel_sorter.txt`` and
``port_boundary_voxel_sorter_w.txt``. It also finds why run 40's
``scan_enable`` tree grew to 53 levels, on a rebuild of run 40 that equals
its final DEF.

The layout pictures are ``sort_partition.png``, from the layout of run 29
(equal to runs 39's and 59's), ``voxel_sorter.png`` and
``voxel_sorter_w.png``, from run 59's tops (``make final-top final-w`` on its
build, scaled to 1,200 pixels), and ``spares_sort_partition.png`` and
``spares_voxel_sorter.png`` show the spare groups.
``congestion_voxel_sorter.png`` and ``congestion_voxel_sorter_w.png`` are
the global-route congestion maps of both tops, which ``make congestion-map``
wrote in the rehearsal build of main at commit afbea86 (the derivative's
record, section 'The strip').

CI (``.ci/run`` on a clean clone with an empty HOME) passed its 9 steps in
12 min 51 s at commit 3780073, with two sign-off runs on the same machine, and
in 16 min 9 s at commit 4b90a2b. On release 1.1 it passed its 9 steps in
11 min 46 s at commit 22673e0, beside the top's release run. On release 1.2
it first failed two of its 9 steps at commit 12e36c9: the floorplan checks
of both levels counted the unused spare flops as scan flops off the chains.
With that fixed it passed all 9 steps in 12 min 4 s at commit b7e70e1,
beside the sign-off of run 22 and a release run. On release 1.3 it passed all 9 steps
in 12 min 53 s at commit 041a51f, beside the sign-off of run 23 and a
release run. On release 1.4 it passed all 9 steps in 11 min 53 s at commit
bc8d2ac, beside the first attempt of run 29, and in 13 min 12 s at commit
6cb01f2, after the design descriptions took the 937.5 ps clock, beside the
top's release run.

Release 1.5 adds a tenth step, the function checks of the derivative
``voxel_sorter_w``. It was measured twice with every process of CI held to
three cores and sign-off's ``-j 8``. On a clean clone of commit c5568fb merged
with fd27ecc, which adds the derivative's configuration, the nine steps of
release 1.4 passed in 22 min 30 s, of which the base top's function step took
10 min 6 s, and the new step of commit e66b450 alone then took 13 min 34 s, of
which 13 min 32 s were mutants. Its design check failed there because the
derivative's flow settings were not yet in the clone, and passed once they
were. On a clean clone of commit 4ebfbac merged with a2f116c, f632e96 and
b14566c, with the derivative's flow and testbench in place, all 10 steps
passed in 36 min 49 s, the base top's function step in 11 min 5 s and the new
one in 10 min 46 s. Scaled by the base top's step, which took 4 min 52 s on
the whole machine, the new step adds between 4 min 45 s and 6 min 30 s, so CI
comes to about 18 to 19 min 40 s. In that run the partition's lock check found
no lock folder beside the clone and judged nothing. The derivative's
placement, floorplan check and early run, which took the base top 1 min 49 s
together, would bring CI to between 19 min 45 s and 21 min 30 s, so they are
not in CI.

At commit afbea86, the release's, CI passed all 10 steps in 20 min 18 s on
a clean clone with an empty HOME, beside the partition's sign-off of run 39,
and at commit 084d197 in 22 min 19 s on an otherwise idle machine, of which
the three function steps took 284, 341 and 343 s. The function steps then
took 14 jobs instead of 8 (``CI_FUNCTION_JOBS``), which brought the
derivative's step from 343 s to 298 s in the same clone. At commit a491953,
which made that change, CI passed all 10 steps in 20 min 33 s on a clean
clone with an empty HOME and an otherwise idle machine, the three function
steps taking 307, 281 and 309 s.

At commits 7da5fbe and 09acd93, release 1.6's documents after its record,
CI passed all 10 steps in 18 min 16 s and 18 min 18 s on clean clones with
an empty HOME, on an otherwise idle machine.
At commit a271fd9, with the reset lengths in the documents and the clock
check at three corners, CI passed all 10 steps in 25 min 4 s on a clean clone
with an empty HOME, beside the own checks of run 61.

The hand-off views written from the layouts of runs 9 and 10 (release 1.0)
and of run 20 (release 1.1), and the check of their constraints, are
recorded in ``handoff_views.rst``.

The runs of the partition's equivalence proof, which change no layout, are
in ``equivalence.rst``.
