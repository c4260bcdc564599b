Release 1.0
===========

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
