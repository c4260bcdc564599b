Releases
========

Release 1.6
-----------

Release 1.6 is built from commit 5912893, which also makes its views. A
clean checkout of that commit, with its ``build/`` folder empty and linked
by hand, was rebuilt by ``make signoff SIGNOFF_ARGS=--record THREADS=6``
(run 59). The flow built the partition again, equal to release 1.5's layout
byte for byte (DEF and GDS), and both tops from the current RTL. Sign-off
passed at the three levels in turn, and ``make views`` made and checked the
hand-off views of every level. The derivative's port arc comparison failed
(``port_arcs`` in ``signoff/pending``), and of the own checks the base's flat
timing (``flat_setup_margin``) and the spare check of both tops
(``spare_groups``), so ``make signoff`` ended with status 2 after 2 h 55 min.
The record wrote the new figures of both tops to ``runs/signoff.csv``; the
partition's equal release 1.5's. The release runs were made on run 59's
build, each into a folder of its own at four jobs: the partition's beside
the base top's sign-off of run 59, the base top's beside the derivative's,
and the derivative's beside the views and own checks of run 59, with the
pending list of commit 5912893 in the checkout, whose rows are all the
project's own and so take no part in sign-off's verdict:

    signoff run signoff/sort_partition.toml --release
    signoff run signoff/voxel_sorter.toml --release
    signoff run signoff/voxel_sorter_w.toml --release

=================== ========================================================= ===========
level               verdict                                                   time
=================== ========================================================= ===========
``sort_partition``  SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, 31 min
                    rebuilt, levels, faults
``voxel_sorter``    SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, 38 min
                    rebuilt, faults
``voxel_sorter_w``  SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, 40 min
                    rebuilt, faults
=================== ========================================================= ===========

The checkout stood beside the locked copies of the specification's files, so
the lock check ran at every level and passed. The record check compared each
level's figures with run 59's, and every one agreed. The ``levels`` check of
each top found the partition's sign-off of run 59 on the same GDS and RTL.
Not applicable, with the command's reasons: ASAP7 has no antenna rules, no
view is listed as rebuilt, no fault run is listed, nothing is frozen, and
the partition holds no hardened block.

Release 1.5
-----------

Release 1.5 is built from commit afbea86, which also makes its views. A
clean checkout of that commit, with its ``build/`` folder empty and linked
by hand, was rebuilt by ``make signoff SIGNOFF_ARGS=--record THREADS=8``
(run 39). The flow built the partition and the base top again, equal to run
29's layouts, and the derivative, equal to run 32's. Sign-off passed at the
three levels in turn, ``make views`` made and checked the hand-off views of
every level, and the own checks ran. Every own check passed at the three
levels. Of the checks that ``make views`` runs, only the derivative's port
arc comparison failed (``port_arcs`` in ``signoff/pending``), so ``make
signoff`` ended with status 2 after 3 h 7 min. The record wrote the same
figures that ``runs/signoff.csv`` already held. The release runs were made on
run 39's build, each into a folder of its own at four jobs: the partition's
beside the base top's sign-off of run 39, the base top's beside the
derivative's, and the derivative's beside the views and own checks of run
39, with the pending list's row on the derivative's port arcs (``port_arcs``,
an own check) in the checkout:

    signoff run signoff/sort_partition.toml --release
    signoff run signoff/voxel_sorter.toml --release
    signoff run signoff/voxel_sorter_w.toml --release

=================== ========================================================= ===========
level               verdict                                                   time
=================== ========================================================= ===========
``sort_partition``  SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, 31 min
                    rebuilt, levels, faults
``voxel_sorter``    SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, 39 min
                    rebuilt, faults
``voxel_sorter_w``  SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, 41 min
                    rebuilt, faults
=================== ========================================================= ===========

The checkout stood beside the locked copies of the specification's files, so
the lock check ran at every level and passed. The record check compared each
level's figures with run 39's, and every one agreed. The ``levels`` check
of each top found the partition's sign-off of run 39 on the same GDS and
RTL. Not applicable, with the command's reasons: ASAP7 has no antenna rules,
no view is listed as rebuilt, no fault run is listed, nothing is frozen, and
the partition holds no hardened block.

Release 1.4
-----------

Release 1.4 is built from commit fca837d. A clean checkout of that commit,
with its ``build/`` folder empty and linked by hand, was rebuilt by
``make signoff SIGNOFF_ARGS=--record`` (run 29). The flow built every layer
of both levels from the current RTL, with the core clock at 937.5 ps in the
functional constraints. Run 29 ended with SIGNOFF PASS at both levels and
every own check passing, and renewed ``runs/signoff.csv``. The release runs
were made on run 29's build, each into a folder of its own, with the
command's release bars, at four jobs, the partition's beside the top's
sign-off and own checks of run 29, and the top's beside its own checks and
CI's rehearsal:

    signoff run signoff/sort_partition.toml --release
    signoff run signoff/voxel_sorter.toml --release

=================== ========================================================= ===========
level               verdict                                                   time
=================== ========================================================= ===========
``sort_partition``  SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, 30 min
                    rebuilt, levels, faults
``voxel_sorter``    SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, 38 min
                    rebuilt, faults
=================== ========================================================= ===========

The checkout stood beside the locked copies of the specification's files, so
the lock check ran, and the locked testbench passed it. The record check
compared each level's figures with those that run 29 wrote, and every one
agreed. Not applicable, with the command's reasons: ASAP7 has no antenna
rules, no view is listed as rebuilt, no fault run is listed, nothing is
frozen, and the partition holds no hardened block. The pending list is
empty. The layouts are new in every layer, so no ``frozen`` check applies
to release 1.4 as it did to release 1.3.

Release 1.3
-----------

Release 1.3 is built from commit 09af3ee. A clean checkout of that commit,
with its ``build/`` folder empty and linked by hand, was rebuilt by
``make signoff SIGNOFF_ARGS=--record`` (run 23). The flow rebuilt release
1.2's base of both levels from ``rtl/base/``, and the own record check found
its final DEFs equal to ``runs/release_1_2.sha256``. The change stage then
made the change of block version 2.0 in metal on the top. Run 23 ended with
SIGNOFF PASS at both levels and every own check passing, and renewed
``runs/signoff.csv``. Run 22, from commit 96b8cc3, had built the same
layouts (the DEF byte for byte) and failed one own check (``runs/README.rst``).
The release runs were made on run 22's build, each into a folder of its
own, with the command's release bars, at four jobs, beside the own checks of
run 22 and the sign-off of run 23:

    signoff run signoff/sort_partition.toml --release
    signoff run signoff/voxel_sorter.toml --release

=================== ========================================================= ===========
level               verdict                                                   time
=================== ========================================================= ===========
``sort_partition``  SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, 29 min
                    rebuilt, levels, faults
``voxel_sorter``    SIGNOFF PASS: 31 passed; not applicable: antenna,         37 min
                    rebuilt, faults
=================== ========================================================= ===========

The checkout stood beside the locked copies of the specification's files, so
the lock check ran. At the top the ``frozen`` check compared the changed
top with the base's final DEF and found no change of placement, base
layers, pins, pin order, outline or ports. The record check compared each
level's figures with those that run 22 wrote, and every one agreed. Not applicable, with the
command's reasons: ASAP7 has no antenna rules, no view is listed as rebuilt,
no fault run is listed, nothing is frozen in the partition, and the
partition holds no hardened block. The pending list is empty.

Release 1.2
-----------

Release 1.2 is built from commit b580a30, which adds the spare cells. A
clean checkout of that commit, with its ``build/`` folder empty and linked by
hand, was rebuilt by ``make signoff SIGNOFF_ARGS=--record`` (run 21). It
ended with SIGNOFF PASS at both levels and every own check passing, and
renewed ``runs/signoff.csv``, which is committed after it. Its final DEFs
are recorded in ``runs/release_1_2.sha256``. The release runs were made on
run 21's build, each into a folder of its own, with the command's release
bars, at four jobs, beside the own checks of run 21 and the sign-off of the
next release's build:

    signoff run signoff/sort_partition.toml --release
    signoff run signoff/voxel_sorter.toml --release

=================== ========================================================= ===========
level               verdict                                                   time
=================== ========================================================= ===========
``sort_partition``  SIGNOFF PASS: 28 passed; not applicable: lock, frozen,    29 min
                    antenna, rebuilt, levels, faults
``voxel_sorter``    SIGNOFF PASS: 29 passed; not applicable: lock, frozen,    36 min
                    antenna, rebuilt, faults
=================== ========================================================= ===========

The checkout stood where the locked copies of the specification's files
were not beside it, so the lock check was not applicable in run 21 and in
the release runs. It was run alone on the same checkout with them beside it
(``signoff run ... --only lock``), and passed at both levels. The record
check compared each level's figures with those that run 21 wrote, and every
one agreed. Not applicable, with the command's reasons: nothing is frozen,
ASAP7 has no antenna rules, no view is listed as rebuilt, no fault run is
listed, and the partition holds no hardened block. The pending list is
empty.

Release 1.1
-----------

Release 1.1 is built from commit 50ab4a8. A clean checkout of that commit,
with its ``build/`` folder empty and linked by hand, was rebuilt by
``make signoff SIGNOFF_ARGS=--record`` (run 20). It ended with SIGNOFF PASS at
both levels and every own check passing, and renewed ``runs/signoff.csv``,
which is committed after it. The release runs were made on run 20's build,
each into a folder of its own, with the command's release bars, at four jobs
and beside the own checks of run 20:

    signoff run signoff/sort_partition.toml --release
    signoff run signoff/voxel_sorter.toml --release

=================== ========================================================= ===========
level               verdict                                                   time
=================== ========================================================= ===========
``sort_partition``  SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, 62 min
                    rebuilt, levels, faults
``voxel_sorter``    SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, 37 min
                    rebuilt, faults
=================== ========================================================= ===========

The record check compared each level's figures with those that run 20 wrote,
and every one agreed. Not applicable, with the command's reasons: nothing is
frozen, ASAP7 has no antenna rules, no view is listed as rebuilt, no fault
run is listed, and the partition holds no hardened block. The pending list
is empty.

Run 20's layouts equal those of the build on which the flow's last changes
were judged (the DEF byte for byte) and those that ``make views`` built for
the hand-off views record. The release 1.0 record below is unchanged.

Release 1.0
-----------

Release 1.0 is built from commit 4477fc5. A clean checkout of that commit
was rebuilt by ``make signoff`` (run 17), which ended with SIGNOFF PASS at
both levels. Two of its own checks (the top's trunk and utilization) then
failed, because they read the partition's placed abstract, which a clean
build does not write. The checks now read the routed view, and run 18 is the
same ``make signoff`` from a clean checkout of commit f928efc, which changed
only that path and documents. Run 18 rebuilt both levels' layouts equal to
run 17's (the DEF byte for byte, the GDS but for the dates that the GDS
writer stamps in its headers), and ended with SIGNOFF PASS at both levels and every
own check passing.

The release runs were made on run 17's build, with the command's release
bars, at four jobs (partition) and six jobs (top):

    signoff run signoff/sort_partition.toml --release
    signoff run signoff/voxel_sorter.toml --release

=================== ========================================================= ===========
level               verdict                                                   time
=================== ========================================================= ===========
``sort_partition``  SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, 28 min
                    rebuilt, levels, faults
``voxel_sorter``    SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, 33 min
                    rebuilt, faults
=================== ========================================================= ===========

Not applicable, with the command's reasons: nothing is frozen (no ECO of a
frozen design), ASAP7 has no antenna rules, no view is listed as rebuilt, no
fault run is listed, and the partition holds no hardened block. The pending
list is empty. At a release, coverage binds on the design's own testbench
alone: 100% of lines and 98.8% of branches in the partition, 99.6% and 98.9%
at the top.

The hand-off views of the release are built by ``make views`` from the same
layouts. On run 17's layouts the check of all twelve hand-off constraint
files passed.
